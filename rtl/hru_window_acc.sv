// ---------------------------------------------------------------
// hru_window_acc.sv    Masked 5x5 window sums and mode select
// ---------------------------------------------------------------

module hru_window_acc
  import hru_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk_dp,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [1:0]            adv,
  input  cfg_t                  cfg,

  // window rows from the line store
  input  logic                  valid_s04,
  input  logic                  line_start_s04,
  input  logic                  center_s04,
  input  logic [4:0]            slot_mask_s04,
  input  logic [1279:0]         slot_data_s04,
  input  logic [255:0]          center_row_s04,

  // per-lane sums for the solver, lane 0 low
  output logic                  valid_s08,
  output logic [LANES-1:0]      mode_s08,
  output logic [5*LANES-1:0]    n_s08,
  output logic [17*LANES-1:0]   sum_l_s08,
  output logic [17*LANES-1:0]   sum_w_s08,
  output logic [17*LANES-1:0]   sum_r_s08,
  output logic [17*LANES-1:0]   sum_g_s08,
  output logic [17*LANES-1:0]   sum_b_s08,
  output logic [29*LANES-1:0]   sum_ll_s08,
  output logic [29*LANES-1:0]   sum_lw_s08,
  output logic [60*LANES-1:0]   center_s08
);

  // ---------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------

  // one pixel of the window, zero unless clean and in a usable row
  typedef struct packed {
    logic        n;
    logic [11:0] l;
    logic [11:0] w;
    logic [11:0] r;
    logic [11:0] g;
    logic [11:0] b;
    logic [23:0] ll;
    logic [23:0] lw;
  } pixel_t;

  // sums over the five rows of one column
  typedef struct packed {
    logic [2:0]  n;
    logic [14:0] l;
    logic [14:0] w;
    logic [14:0] r;
    logic [14:0] g;
    logic [14:0] b;
    logic [26:0] ll;
    logic [26:0] lw;
  } column_t;

  // sums over the five columns of one window
  typedef struct packed {
    logic [4:0]  n;
    logic [16:0] l;
    logic [16:0] w;
    logic [16:0] r;
    logic [16:0] g;
    logic [16:0] b;
    logic [28:0] ll;
    logic [28:0] lw;
  } window_t;

  function automatic pixel_t pixel(input logic [111:0] record, input logic usable);
    logic keep;
    keep     = usable & (record[111:108] == 4'd0);
    pixel.n  = keep;
    pixel.r  = keep ? record[11:0] : '0;
    pixel.g  = keep ? record[23:12] : '0;
    pixel.b  = keep ? record[35:24] : '0;
    pixel.w  = keep ? record[47:36] : '0;
    pixel.l  = keep ? record[59:48] : '0;
    pixel.ll = keep ? record[83:60] : '0;
    pixel.lw = keep ? record[107:84] : '0;
  endfunction

  function automatic column_t column_sum(input pixel_t p [5]);
    column_sum = '0;
    for (int k = 0; k < 5; k++) begin
      column_sum.n  = column_sum.n + 3'(p[k].n);
      column_sum.l  = column_sum.l + 15'(p[k].l);
      column_sum.w  = column_sum.w + 15'(p[k].w);
      column_sum.r  = column_sum.r + 15'(p[k].r);
      column_sum.g  = column_sum.g + 15'(p[k].g);
      column_sum.b  = column_sum.b + 15'(p[k].b);
      column_sum.ll = column_sum.ll + 27'(p[k].ll);
      column_sum.lw = column_sum.lw + 27'(p[k].lw);
    end
  endfunction

  function automatic window_t widen(input column_t a);
    widen.n  = 5'(a.n);
    widen.l  = 17'(a.l);
    widen.w  = 17'(a.w);
    widen.r  = 17'(a.r);
    widen.g  = 17'(a.g);
    widen.b  = 17'(a.b);
    widen.ll = 29'(a.ll);
    widen.lw = 29'(a.lw);
  endfunction

  function automatic window_t window_add(input window_t a, input window_t b, input window_t c);
    window_add.n  = a.n + b.n + c.n;
    window_add.l  = a.l + b.l + c.l;
    window_add.w  = a.w + b.w + c.w;
    window_add.r  = a.r + b.r + c.r;
    window_add.g  = a.g + b.g + c.g;
    window_add.b  = a.b + b.b + c.b;
    window_add.ll = a.ll + b.ll + c.ll;
    window_add.lw = a.lw + b.lw + c.lw;
  endfunction

  // ---------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------

  logic          clk_ctrl;
  logic          clk_s05;
  logic          clk_s06;
  logic          clk_s07;
  logic          clk_s08;

  logic          valid_s05;
  logic          line_start_s05;
  logic          complete_s05;
  pixel_t        pixel_s05 [2][5];
  logic [119:0]  center_next_s05;
  logic [119:0]  center_s05;

  logic          complete_s06;
  column_t       column_s06 [2];
  column_t       previous_s06 [2];
  column_t       earlier_s06 [2];
  logic [119:0]  center_s06;

  logic          complete_s07;
  window_t       left_s07 [2];
  window_t       right_s07 [2];
  logic [119:0]  center_s07;

  window_t       window_s08 [2];

  // ---------------------------------------------------------------
  // Stage clocks
  // ---------------------------------------------------------------

  hru_clock_gate u_gate_ctrl (
    .clk         (clk_dp),
    .enable      (adv[1] | rst),
    .test_enable (scan_en),
    .clk_gated   (clk_ctrl)
  );

  hru_clock_gate u_gate_s05 (
    .clk         (clk_dp),
    .enable      ((adv[0] & valid_s04) | rst),
    .test_enable (scan_en),
    .clk_gated   (clk_s05)
  );

  hru_clock_gate u_gate_s06 (
    .clk         (clk_dp),
    .enable      ((adv[0] & valid_s05) | rst),
    .test_enable (scan_en),
    .clk_gated   (clk_s06)
  );

  hru_clock_gate u_gate_s07 (
    .clk         (clk_dp),
    .enable      ((adv[1] & complete_s06) | rst),
    .test_enable (scan_en),
    .clk_gated   (clk_s07)
  );

  hru_clock_gate u_gate_s08 (
    .clk         (clk_dp),
    .enable      ((adv[1] & complete_s07) | rst),
    .test_enable (scan_en),
    .clk_gated   (clk_s08)
  );

  // ---------------------------------------------------------------
  // Valid and mode
  // ---------------------------------------------------------------

  always_ff @(posedge clk_ctrl) begin
    if (rst) begin
      valid_s05      <= 1'b0;
      line_start_s05 <= 1'b0;
      complete_s05   <= 1'b0;
      complete_s06   <= 1'b0;
      complete_s07   <= 1'b0;
      valid_s08      <= 1'b0;
    end else begin
      valid_s05      <= valid_s04;
      line_start_s05 <= valid_s04 & line_start_s04;
      complete_s05   <= valid_s04 & center_s04;
      complete_s06   <= complete_s05;
      complete_s07   <= complete_s06;
      valid_s08      <= complete_s07;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_mode

    logic [11:0] red;
    logic [11:0] green;
    logic [11:0] blue;
    logic [11:0] white;
    logic        bright;

    assign red    = center_s07[60*lane +: 12];
    assign green  = center_s07[60*lane + 12 +: 12];
    assign blue   = center_s07[60*lane + 24 +: 12];
    assign white  = center_s07[60*lane + 36 +: 12];
    assign bright = (red >= cfg.knee_start) | (green >= cfg.knee_start) |
                    (blue >= cfg.knee_start) | (white >= cfg.knee_start);

    always_ff @(posedge clk_ctrl) begin
      if (rst) begin
        mode_s08[lane] <= 1'b0;
      end else begin
        mode_s08[lane] <= complete_s07 & cfg.recover & bright;
      end
    end

  end

  // ---------------------------------------------------------------
  // Clean pixels (s05)
  // ---------------------------------------------------------------

  // The slot words come from registers beside the macros, so this stage
  // only selects and masks, which leaves time for the wires.
  always_ff @(posedge clk_s05) begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 5; k++) begin
        pixel_s05[c][k] <= pixel(slot_data_s04[256*k + 128*c +: 112], slot_mask_s04[k]);
      end
    end
  end

  // The center of a token is the middle row of the pair before it, so the
  // middle row is held for one token.
  always_ff @(posedge clk_s05) begin
    center_next_s05 <= {center_row_s04[187:128], center_row_s04[59:0]};
    center_s05      <= center_next_s05;
  end

  // ---------------------------------------------------------------
  // Column sums and history (s06)
  // ---------------------------------------------------------------

  always_ff @(posedge clk_s06) begin
    for (int c = 0; c < 2; c++) begin
      column_s06[c]   <= column_sum(pixel_s05[c]);
      previous_s06[c] <= line_start_s05 ? '0 : column_s06[c];
      earlier_s06[c]  <= line_start_s05 ? '0 : previous_s06[c];
    end
    center_s06 <= center_s05;
  end

  // ---------------------------------------------------------------
  // Row sums (s07, s08)
  // ---------------------------------------------------------------

  // lane 0 spans columns 2p-4 .. 2p, lane 1 spans 2p-3 .. 2p+1
  always_ff @(posedge clk_s07) begin
    left_s07[0]  <= window_add(widen(earlier_s06[0]), widen(earlier_s06[1]), widen(previous_s06[0]));
    right_s07[0] <= window_add(widen(previous_s06[1]), widen(column_s06[0]), '0);
    left_s07[1]  <= window_add(widen(earlier_s06[1]), widen(previous_s06[0]), widen(previous_s06[1]));
    right_s07[1] <= window_add(widen(column_s06[0]), widen(column_s06[1]), '0);
    center_s07   <= center_s06;
  end

  always_ff @(posedge clk_s08) begin
    for (int lane = 0; lane < 2; lane++) begin
      window_s08[lane] <= window_add(left_s07[lane], right_s07[lane], '0);
    end
    center_s08 <= center_s07;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_out
    assign n_s08[5*lane +: 5]        = window_s08[lane].n;
    assign sum_l_s08[17*lane +: 17]  = window_s08[lane].l;
    assign sum_w_s08[17*lane +: 17]  = window_s08[lane].w;
    assign sum_r_s08[17*lane +: 17]  = window_s08[lane].r;
    assign sum_g_s08[17*lane +: 17]  = window_s08[lane].g;
    assign sum_b_s08[17*lane +: 17]  = window_s08[lane].b;
    assign sum_ll_s08[29*lane +: 29] = window_s08[lane].ll;
    assign sum_lw_s08[29*lane +: 29] = window_s08[lane].lw;
  end

endmodule
