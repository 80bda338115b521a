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

  // carry-save form, index 0 the sum word and 1 the carry word
  typedef column_t [1:0] column_pair_t;
  typedef window_t [1:0] window_pair_t;

  // carries out of the low bits of each field, added in s08
  typedef struct packed {
    logic l;
    logic w;
    logic r;
    logic g;
    logic b;
    logic ll;
    logic lw;
  } carry_in_t;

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

  // lowest bit of every field, cleared in a shifted carry word
  localparam column_t COLUMN_LOW = '{n: 3'd1, l: 15'd1, w: 15'd1, r: 15'd1, g: 15'd1, b: 15'd1, ll: 27'd1, lw: 27'd1};
  localparam window_t WINDOW_LOW = '{n: 5'd1, l: 17'd1, w: 17'd1, r: 17'd1, g: 17'd1, b: 17'd1, ll: 29'd1, lw: 29'd1};

  function automatic column_t extend(input pixel_t p);
    extend.n  = 3'(p.n);
    extend.l  = 15'(p.l);
    extend.w  = 15'(p.w);
    extend.r  = 15'(p.r);
    extend.g  = 15'(p.g);
    extend.b  = 15'(p.b);
    extend.ll = 27'(p.ll);
    extend.lw = 27'(p.lw);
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

  // Carry-save words hold every field in two parts whose true sum is below
  // the field's range, so a carry shifted out of a field is always zero and
  // the parts never need a wider field.
  function automatic column_t column_carry(input column_t a, input column_t b, input column_t c);
    column_carry = column_t'((((a & b) | (a & c) | (b & c)) << 1) & ~COLUMN_LOW);
  endfunction

  function automatic window_t window_carry(input window_t a, input window_t b, input window_t c);
    window_carry = window_t'((((a & b) | (a & c) | (b & c)) << 1) & ~WINDOW_LOW);
  endfunction

  // five rows of one column to a sum and a carry word
  function automatic column_pair_t column_reduce(input pixel_t p [5]);
    column_t first_sum;
    column_t first_carry;
    column_t second_sum;
    column_t second_carry;

    first_sum        = extend(p[0]) ^ extend(p[1]) ^ extend(p[2]);
    first_carry      = column_carry(extend(p[0]), extend(p[1]), extend(p[2]));
    second_sum       = first_sum ^ first_carry ^ extend(p[3]);
    second_carry     = column_carry(first_sum, first_carry, extend(p[3]));
    column_reduce[0] = second_sum ^ second_carry ^ extend(p[4]);
    column_reduce[1] = column_carry(second_sum, second_carry, extend(p[4]));
  endfunction

  function automatic window_pair_t window_reduce(input window_t a, input window_t b, input window_t c);
    window_reduce[0] = a ^ b ^ c;
    window_reduce[1] = window_carry(a, b, c);
  endfunction

  // four carry-save words to two
  function automatic window_pair_t reduce_four(input window_pair_t x, input window_pair_t y);
    window_pair_t first;

    first       = window_reduce(x[0], x[1], y[0]);
    reduce_four = window_reduce(first[0], first[1], y[1]);
  endfunction

  // six carry-save words to two
  function automatic window_pair_t reduce_six(input window_pair_t x, input window_pair_t y, input window_pair_t z);
    window_pair_t first;
    window_pair_t second;

    first      = window_reduce(x[0], x[1], y[0]);
    second     = window_reduce(y[1], z[0], z[1]);
    reduce_six = reduce_four(first, second);
  endfunction

  function automatic window_pair_t widen_pair(input column_pair_t a);
    widen_pair[0] = widen(a[0]);
    widen_pair[1] = widen(a[1]);
  endfunction

  // The low bits of every field are added up in s07, where the stage has
  // time to spare, and s08 adds the rest with the carry out of them.
  localparam int LOW_BITS = 3;

  function automatic logic carry_out(input logic [LOW_BITS-1:0] a, input logic [LOW_BITS-1:0] b);
    logic [LOW_BITS:0] sum;
    sum       = (LOW_BITS+1)'(a) + (LOW_BITS+1)'(b);
    carry_out = sum[LOW_BITS];
  endfunction

  // the sum word with the count and the low bits of every field added up
  function automatic window_t partial_sum(input window_pair_t x);
    partial_sum                  = x[0];
    partial_sum.n                = x[0].n + x[1].n;
    partial_sum.l[LOW_BITS-1:0]  = x[0].l[LOW_BITS-1:0] + x[1].l[LOW_BITS-1:0];
    partial_sum.w[LOW_BITS-1:0]  = x[0].w[LOW_BITS-1:0] + x[1].w[LOW_BITS-1:0];
    partial_sum.r[LOW_BITS-1:0]  = x[0].r[LOW_BITS-1:0] + x[1].r[LOW_BITS-1:0];
    partial_sum.g[LOW_BITS-1:0]  = x[0].g[LOW_BITS-1:0] + x[1].g[LOW_BITS-1:0];
    partial_sum.b[LOW_BITS-1:0]  = x[0].b[LOW_BITS-1:0] + x[1].b[LOW_BITS-1:0];
    partial_sum.ll[LOW_BITS-1:0] = x[0].ll[LOW_BITS-1:0] + x[1].ll[LOW_BITS-1:0];
    partial_sum.lw[LOW_BITS-1:0] = x[0].lw[LOW_BITS-1:0] + x[1].lw[LOW_BITS-1:0];
  endfunction

  function automatic carry_in_t low_carries(input window_pair_t x);
    low_carries.l  = carry_out(x[0].l[LOW_BITS-1:0], x[1].l[LOW_BITS-1:0]);
    low_carries.w  = carry_out(x[0].w[LOW_BITS-1:0], x[1].w[LOW_BITS-1:0]);
    low_carries.r  = carry_out(x[0].r[LOW_BITS-1:0], x[1].r[LOW_BITS-1:0]);
    low_carries.g  = carry_out(x[0].g[LOW_BITS-1:0], x[1].g[LOW_BITS-1:0]);
    low_carries.b  = carry_out(x[0].b[LOW_BITS-1:0], x[1].b[LOW_BITS-1:0]);
    low_carries.ll = carry_out(x[0].ll[LOW_BITS-1:0], x[1].ll[LOW_BITS-1:0]);
    low_carries.lw = carry_out(x[0].lw[LOW_BITS-1:0], x[1].lw[LOW_BITS-1:0]);
  endfunction

  function automatic window_t window_add(input window_t a, input window_t b, input carry_in_t carry);
    window_add.n  = a.n;
    window_add.l  = {a.l[16:LOW_BITS] + b.l[16:LOW_BITS] + (17-LOW_BITS)'(carry.l), a.l[LOW_BITS-1:0]};
    window_add.w  = {a.w[16:LOW_BITS] + b.w[16:LOW_BITS] + (17-LOW_BITS)'(carry.w), a.w[LOW_BITS-1:0]};
    window_add.r  = {a.r[16:LOW_BITS] + b.r[16:LOW_BITS] + (17-LOW_BITS)'(carry.r), a.r[LOW_BITS-1:0]};
    window_add.g  = {a.g[16:LOW_BITS] + b.g[16:LOW_BITS] + (17-LOW_BITS)'(carry.g), a.g[LOW_BITS-1:0]};
    window_add.b  = {a.b[16:LOW_BITS] + b.b[16:LOW_BITS] + (17-LOW_BITS)'(carry.b), a.b[LOW_BITS-1:0]};
    window_add.ll = {a.ll[28:LOW_BITS] + b.ll[28:LOW_BITS] + (29-LOW_BITS)'(carry.ll), a.ll[LOW_BITS-1:0]};
    window_add.lw = {a.lw[28:LOW_BITS] + b.lw[28:LOW_BITS] + (29-LOW_BITS)'(carry.lw), a.lw[LOW_BITS-1:0]};
  endfunction

  // ---------------------------------------------------------------
  // Bits that can be set
  // ---------------------------------------------------------------

  // Zero-extended fields leave bits of a carry-save word that are zero by
  // construction, the top bits of a sum word and the low bits of a carry
  // word. The reductions run once more on masks, where a sum bit can be set
  // if any of its inputs can and a carry bit if two can, and the s06 and
  // s07 registers keep only the bits that can be set.

  localparam int WIDE = $bits(window_pair_t);

  function automatic column_pair_t column_reach();
    column_t row;
    column_t first_sum;
    column_t first_carry;
    column_t second_sum;
    column_t second_carry;

    row             = extend('1);
    first_sum       = row;
    first_carry     = column_carry(row, row, row);
    second_sum      = first_sum | first_carry | row;
    second_carry    = column_carry(first_sum, first_carry, row);
    column_reach[0] = second_sum | second_carry | row;
    column_reach[1] = column_carry(second_sum, second_carry, row);
  endfunction

  function automatic window_pair_t window_reach(input window_t a, input window_t b, input window_t c);
    window_reach[0] = a | b | c;
    window_reach[1] = window_carry(a, b, c);
  endfunction

  function automatic window_pair_t reach_four(input window_pair_t x, input window_pair_t y);
    window_pair_t first;

    first      = window_reach(x[0], x[1], y[0]);
    reach_four = window_reach(first[0], first[1], y[1]);
  endfunction

  function automatic window_pair_t reach_six(input window_pair_t x, input window_pair_t y, input window_pair_t z);
    window_pair_t first;
    window_pair_t second;

    first     = window_reach(x[0], x[1], y[0]);
    second    = window_reach(y[1], z[0], z[1]);
    reach_six = reach_four(first, second);
  endfunction

  function automatic int count(input logic [WIDE-1:0] reach);
    count = 0;
    for (int i = 0; i < WIDE; i++)
      count += int'(reach[i]);
  endfunction

  // the bits that reach marks, packed from bit 0 up, and back in place
  function automatic logic [WIDE-1:0] gather(input logic [WIDE-1:0] value, input logic [WIDE-1:0] reach);
    int kept;

    gather = '0;
    kept   = 0;
    for (int i = 0; i < WIDE; i++) begin
      if (reach[i]) begin
        gather[kept] = value[i];
        kept++;
      end
    end
  endfunction

  function automatic logic [WIDE-1:0] scatter(input logic [WIDE-1:0] bits, input logic [WIDE-1:0] reach);
    int kept;

    scatter = '0;
    kept    = 0;
    for (int i = 0; i < WIDE; i++) begin
      if (reach[i]) begin
        scatter[i] = bits[kept];
        kept++;
      end
    end
  endfunction

  // the carry word after s07, which has no count field and no low bits
  function automatic window_t unfinished(input window_t a);
    unfinished                  = a;
    unfinished.n                = '0;
    unfinished.l[LOW_BITS-1:0]  = '0;
    unfinished.w[LOW_BITS-1:0]  = '0;
    unfinished.r[LOW_BITS-1:0]  = '0;
    unfinished.g[LOW_BITS-1:0]  = '0;
    unfinished.b[LOW_BITS-1:0]  = '0;
    unfinished.ll[LOW_BITS-1:0] = '0;
    unfinished.lw[LOW_BITS-1:0] = '0;
  endfunction

  localparam column_pair_t COLUMN_REACH   = column_reach();
  localparam window_pair_t WIDE_REACH     = widen_pair(COLUMN_REACH);
  localparam window_pair_t PAIR_REACH     = reach_four(WIDE_REACH, WIDE_REACH);
  localparam window_pair_t OLDER_REACH_0  = reach_six(PAIR_REACH, WIDE_REACH, WIDE_REACH);
  localparam window_pair_t OLDER_REACH_1  = reach_six(WIDE_REACH, WIDE_REACH, WIDE_REACH);
  localparam window_pair_t SUM_REACH_0    = reach_four(OLDER_REACH_0, WIDE_REACH);
  localparam window_pair_t SUM_REACH_1    = reach_six(OLDER_REACH_1, WIDE_REACH, WIDE_REACH);
  localparam window_t      CARRY_REACH_0  = unfinished(SUM_REACH_0[1]);
  localparam window_t      CARRY_REACH_1  = unfinished(SUM_REACH_1[1]);

  localparam int COLUMN_KEPT  = count(WIDE'(COLUMN_REACH));
  localparam int PAIR_KEPT    = count(PAIR_REACH);
  localparam int OLDER_KEPT_0 = count(OLDER_REACH_0);
  localparam int OLDER_KEPT_1 = count(OLDER_REACH_1);
  localparam int CARRY_KEPT_0 = count(WIDE'(CARRY_REACH_0));
  localparam int CARRY_KEPT_1 = count(WIDE'(CARRY_REACH_1));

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
  logic [COLUMN_KEPT-1:0]  column_kept_s06 [2];
  logic [PAIR_KEPT-1:0]    pair_kept_s06;
  logic [COLUMN_KEPT-1:0]  odd_kept_s06;
  logic [OLDER_KEPT_0-1:0] older_kept_0_s06;
  logic [OLDER_KEPT_1-1:0] older_kept_1_s06;
  logic [119:0]  center_s06;

  column_pair_t  column_s06 [2];
  window_pair_t  pair_sum_s06;
  column_pair_t  odd_s06;
  window_pair_t  older_s06 [2];

  logic          complete_s07;
  window_t       partial_s07 [2];
  carry_in_t     into_s07 [2];
  logic [CARRY_KEPT_0-1:0] carry_0_s07;
  logic [CARRY_KEPT_1-1:0] carry_1_s07;
  logic [119:0]  center_s07;

  window_t       carry_s07 [2];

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

  // Columns stay in carry-save form. The older columns of each window
  // (2p-4 .. 2p-1 for lane 0, 2p-3 .. 2p-1 for lane 1) are summed here,
  // one token ahead, which leaves s07 only the newest columns to add.
  always_ff @(posedge clk_s06) begin
    for (int c = 0; c < 2; c++) begin
      column_kept_s06[c] <= COLUMN_KEPT'(gather(WIDE'(column_reduce(pixel_s05[c])), WIDE'(COLUMN_REACH)));
    end

    if (line_start_s05) begin
      pair_kept_s06    <= '0;
      odd_kept_s06     <= '0;
      older_kept_0_s06 <= '0;
      older_kept_1_s06 <= '0;
    end else begin
      pair_kept_s06    <= PAIR_KEPT'(gather(reduce_four(widen_pair(column_s06[0]), widen_pair(column_s06[1])), PAIR_REACH));
      odd_kept_s06     <= column_kept_s06[1];
      older_kept_0_s06 <= OLDER_KEPT_0'(gather(reduce_six(pair_sum_s06, widen_pair(column_s06[0]), widen_pair(column_s06[1])),
                                               OLDER_REACH_0));
      older_kept_1_s06 <= OLDER_KEPT_1'(gather(reduce_six(widen_pair(odd_s06), widen_pair(column_s06[0]), widen_pair(column_s06[1])),
                                               OLDER_REACH_1));
    end

    center_s06 <= center_s05;
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      column_s06[c] = column_pair_t'(scatter(WIDE'(column_kept_s06[c]), WIDE'(COLUMN_REACH)));
    end
    pair_sum_s06 = scatter(WIDE'(pair_kept_s06), PAIR_REACH);
    odd_s06      = column_pair_t'(scatter(WIDE'(odd_kept_s06), WIDE'(COLUMN_REACH)));
    older_s06[0] = scatter(WIDE'(older_kept_0_s06), OLDER_REACH_0);
    older_s06[1] = scatter(WIDE'(older_kept_1_s06), OLDER_REACH_1);
  end

  // ---------------------------------------------------------------
  // Window sums (s07, s08)
  // ---------------------------------------------------------------

  // lane 0 spans columns 2p-4 .. 2p, lane 1 spans 2p-3 .. 2p+1
  window_pair_t  reduced_s06 [2];

  assign reduced_s06[0] = reduce_four(older_s06[0], widen_pair(column_s06[0]));
  assign reduced_s06[1] = reduce_six(older_s06[1], widen_pair(column_s06[0]), widen_pair(column_s06[1]));

  // The pixel count and the low bits of the other fields are added up
  // here, so the carry word is kept without them.
  always_ff @(posedge clk_s07) begin
    for (int lane = 0; lane < 2; lane++) begin
      partial_s07[lane] <= partial_sum(reduced_s06[lane]);
      into_s07[lane]    <= low_carries(reduced_s06[lane]);
    end
    carry_0_s07 <= CARRY_KEPT_0'(gather(WIDE'(reduced_s06[0][1]), WIDE'(CARRY_REACH_0)));
    carry_1_s07 <= CARRY_KEPT_1'(gather(WIDE'(reduced_s06[1][1]), WIDE'(CARRY_REACH_1)));
    center_s07 <= center_s06;
  end

  assign carry_s07[0] = window_t'(scatter(WIDE'(carry_0_s07), WIDE'(CARRY_REACH_0)));
  assign carry_s07[1] = window_t'(scatter(WIDE'(carry_1_s07), WIDE'(CARRY_REACH_1)));

  always_ff @(posedge clk_s08) begin
    for (int lane = 0; lane < 2; lane++) begin
      window_s08[lane] <= window_add(partial_s07[lane], carry_s07[lane], into_s07[lane]);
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
