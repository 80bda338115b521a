// ---------------------------------------------------------------
// hru_input_stage.sv    Luma, moments and clip flags per lane
// ---------------------------------------------------------------

module hru_input_stage
  import hru_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk_dp,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  adv,
  input  cfg_t                  cfg,

  // s01 token
  input  logic                  pix_s01,
  input  logic [12*LANES-1:0]   r_s01,
  input  logic [12*LANES-1:0]   g_s01,
  input  logic [12*LANES-1:0]   b_s01,
  input  logic [12*LANES-1:0]   w_s01,

  // line-store records, lane 0 low
  output logic [128*LANES-1:0]  record_s04
);

  // ---------------------------------------------------------------
  // Stage clocks
  // ---------------------------------------------------------------

  logic clk_ctrl;
  logic clk_s02;
  logic clk_s03;
  logic clk_s04;
  logic pix_s02;
  logic pix_s03;

  hru_clock_gate u_gate_ctrl (
    .clk         (clk_dp),
    .enable      (adv | rst),
    .test_enable (scan_en),
    .clk_gated   (clk_ctrl)
  );

  hru_clock_gate u_gate_s02 (
    .clk         (clk_dp),
    .enable      ((adv & pix_s01) | rst),
    .test_enable (scan_en),
    .clk_gated   (clk_s02)
  );

  hru_clock_gate u_gate_s03 (
    .clk         (clk_dp),
    .enable      ((adv & pix_s02) | rst),
    .test_enable (scan_en),
    .clk_gated   (clk_s03)
  );

  hru_clock_gate u_gate_s04 (
    .clk         (clk_dp),
    .enable      ((adv & pix_s03) | rst),
    .test_enable (scan_en),
    .clk_gated   (clk_s04)
  );

  // Only real pixels are computed, since pad and flush records are never
  // written or summed.
  always_ff @(posedge clk_ctrl) begin
    if (rst) begin
      pix_s02 <= 1'b0;
      pix_s03 <= 1'b0;
    end else begin
      pix_s02 <= pix_s01;
      pix_s03 <= pix_s02;
    end
  end

  // ---------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    logic [11:0] red;
    logic [11:0] green;
    logic [11:0] blue;
    logic [11:0] white;
    logic [23:0] luma_sum;

    logic [21:0] prod_r_s02;
    logic [21:0] prod_g_s02;
    logic [21:0] prod_b_s02;
    logic [47:0] raw_s02;
    logic [3:0]  clip_s02;

    logic [11:0] luma_s03;
    logic [47:0] raw_s03;
    logic [3:0]  clip_s03;

    logic [11:0] luma_s04;
    logic [22:0] luma_sq_s04;
    logic [23:0] luma_sq_s03;
    logic [23:0] luma_w_s04;
    logic [47:0] raw_s04;
    logic [3:0]  clip_s04;

    assign red   = r_s01[12*lane +: 12];
    assign green = g_s01[12*lane +: 12];
    assign blue  = b_s01[12*lane +: 12];
    assign white = w_s01[12*lane +: 12];

    // weighted channels and clip flags
    always_ff @(posedge clk_s02) begin
      prod_r_s02 <= cfg.weight_r * red;
      prod_g_s02 <= cfg.weight_g * green;
      prod_b_s02 <= cfg.weight_b * blue;
      raw_s02    <= {white, blue, green, red};
      clip_s02   <= {white >= cfg.thr_w, blue >= cfg.thr_b, green >= cfg.thr_g, red >= cfg.thr_r};
    end

    // luma
    assign luma_sum = {2'b00, prod_r_s02} + {2'b00, prod_g_s02} + {2'b00, prod_b_s02} + 24'd512;

    always_ff @(posedge clk_s03) begin
      luma_s03 <= (luma_sum[23:22] != 2'b00) ? 12'hfff : luma_sum[21:10];
      raw_s03  <= raw_s02;
      clip_s03 <= clip_s02;
    end

    // Bit 1 of a square is always zero, so it is not registered.
    assign luma_sq_s03 = luma_s03 * luma_s03;

    // moments
    always_ff @(posedge clk_s04) begin
      luma_s04    <= luma_s03;
      luma_sq_s04 <= {luma_sq_s03[23:2], luma_sq_s03[0]};
      luma_w_s04  <= luma_s03 * raw_s03[47:36];
      raw_s04     <= raw_s03;
      clip_s04    <= clip_s03;
    end

    assign record_s04[128*lane +: 128] = {16'd0, clip_s04, luma_w_s04, luma_sq_s04[22:1], 1'b0, luma_sq_s04[0], luma_s04, raw_s04};

  end

endmodule
