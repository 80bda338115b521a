// ---------------------------------------------------------------
// hru_reconstruct.sv    White fit, color rebuild and knee blend
// ---------------------------------------------------------------

module hru_reconstruct (
  input  logic               clk_dp, rst, scan_en,
  input  logic [1:0]         adv,
  input  logic [11:0]        knee_start,
  input  logic [3:0]         knee_shift,
  input  logic               valid_s26, mode_s26,
  input  logic signed [19:0] wq_s26,
  input  logic [17:0]        k_r_s26, k_g_s26, k_b_s26,
  input  logic               fit_ok_s26, ratio_ok_s26,
  input  logic [59:0]        center_s26,
  output logic               valid_s35,
  output logic [13:0]        out_r_s35, out_g_s35, out_b_s35, out_w_s35
);

  // Color slots: 0 is R, 1 is G, 2 is B. The raw pixel travels as
  // {W, B, G, R}, 12 bits each, from s27 on.

  localparam logic [13:0] MAX14 = 14'd16383;

  // ---------------------------------------------------------------
  // Functions
  // ---------------------------------------------------------------

  function automatic logic [8:0] knee(input logic [11:0] value, input logic [11:0] start, input logic [3:0] shift);
    logic [12:0] excess;
    logic [19:0] scaled;
    excess = {1'b0, value} - {1'b0, start};
    scaled = excess[12] ? 20'd0 : {excess[11:0], 8'd0} >> shift;
    knee = |scaled[19:8] ? 9'd256 : {1'b0, scaled[7:0]};
  endfunction

  // ---------------------------------------------------------------
  // Stage control
  // ---------------------------------------------------------------

  logic [35:27] valid_pipe;
  logic [33:27] mode_pipe;
  logic [34:26] valid_prev;
  logic [33:26] mode_prev;
  logic [34:27] clk_math;
  logic [35:27] clk_hold;
  logic         clk_ctrl;
  logic [7:0]   mode_out_s34;

  assign valid_prev = {valid_pipe[34:27], valid_s26};
  assign mode_prev = {mode_pipe[33:27], mode_s26};

  hru_clock_gate u_gate_ctrl (.clk(clk_dp), .enable(adv[0] | rst), .test_enable(scan_en), .clk_gated(clk_ctrl));

  always_ff @(posedge clk_ctrl) begin
    if (rst) begin
      valid_pipe <= '0;
      mode_pipe <= '0;
      mode_out_s34 <= '0;
    end else begin
      valid_pipe <= valid_prev;
      mode_pipe <= mode_prev[32:26];
      mode_out_s34 <= {8{mode_prev[33]}};
    end
  end

  // math registers open for valid recover pixels, the raw pixel and the
  // output register for every valid pixel
  for (genvar stage = 27; stage <= 35; stage++) begin : g_gate
    if (stage < 35) begin : g_math
      hru_clock_gate u_gate_math (
        .clk(clk_dp),
        .enable(adv[stage % 2] & valid_prev[stage-1] & mode_prev[stage-1] | rst),
        .test_enable(scan_en),
        .clk_gated(clk_math[stage]));
    end
    hru_clock_gate u_gate_hold (
      .clk(clk_dp),
      .enable(adv[stage % 2] & valid_prev[stage-1] | rst),
      .test_enable(scan_en),
      .clk_gated(clk_hold[stage]));
  end

  assign valid_s35 = valid_pipe[35];

  // ---------------------------------------------------------------
  // Raw pixel
  // ---------------------------------------------------------------

  logic [47:0] raw_s27, raw_s28, raw_s29, raw_s30, raw_s31, raw_s32, raw_s33, raw_s34;

  always_ff @(posedge clk_hold[27]) raw_s27 <= center_s26[47:0];
  always_ff @(posedge clk_hold[28]) raw_s28 <= raw_s27;
  always_ff @(posedge clk_hold[29]) raw_s29 <= raw_s28;
  always_ff @(posedge clk_hold[30]) raw_s30 <= raw_s29;
  always_ff @(posedge clk_hold[31]) raw_s31 <= raw_s30;
  always_ff @(posedge clk_hold[32]) raw_s32 <= raw_s31;
  always_ff @(posedge clk_hold[33]) raw_s33 <= raw_s32;
  always_ff @(posedge clk_hold[34]) raw_s34 <= raw_s33;

  // ---------------------------------------------------------------
  // s27 Wfit and knee(W)
  // ---------------------------------------------------------------

  // A fallback to the raw value blends the raw value with itself, which
  // returns it unchanged.

  logic [13:0]      rebuilt_w_s27;
  logic [8:0]       knee_w_s27;
  logic [2:0][17:0] k_s27;
  logic             ratio_ok_s27;

  logic signed [20:0] fit_round_s26;
  logic [13:0]        fit_clamp_s26;

  assign fit_round_s26 = (21'(wq_s26) + 21'sd2) >>> 2;
  assign fit_clamp_s26 = fit_round_s26[20] ? 14'd0 : (|fit_round_s26[17:14] ? MAX14 : fit_round_s26[13:0]);

  always_ff @(posedge clk_math[27]) begin
    rebuilt_w_s27 <= fit_ok_s26 ? fit_clamp_s26 : {2'b00, center_s26[47:36]};
    knee_w_s27 <= knee(center_s26[47:36], knee_start, knee_shift);
    k_s27 <= {k_b_s26, k_g_s26, k_r_s26};
    ratio_ok_s27 <= ratio_ok_s26;
  end

  // ---------------------------------------------------------------
  // s28 (256 - knee(W)) * W
  // ---------------------------------------------------------------

  // A blend is formed as (t * rec + (256 - t) * raw + 128) >> 8, which
  // equals raw + ((t * (rec - raw) + 128) >> 8) and keeps the subtraction
  // off the path through the rebuilt value.

  logic [13:0]      rebuilt_w_s28;
  logic [19:0]      keep_w_s28;
  logic [8:0]       knee_w_s28;
  logic [2:0][17:0] k_s28;
  logic             ratio_ok_s28;

  always_ff @(posedge clk_math[28]) begin
    rebuilt_w_s28 <= rebuilt_w_s27;
    keep_w_s28 <= 20'(9'd256 - knee_w_s27) * 20'(raw_s27[47:36]);
    knee_w_s28 <= knee_w_s27;
    k_s28 <= k_s27;
    ratio_ok_s28 <= ratio_ok_s27;
  end

  // ---------------------------------------------------------------
  // s29 and s30 Wout, three and six bits of knee(W)
  // ---------------------------------------------------------------

  logic [13:0]      rebuilt_w_s29;
  logic [20:0]      blend_w_s29;
  logic [5:0]       knee_w_high_s29;
  logic [2:0][17:0] k_s29;
  logic             ratio_ok_s29;

  always_ff @(posedge clk_math[29]) begin
    rebuilt_w_s29 <= rebuilt_w_s28;
    blend_w_s29 <= 21'(knee_w_s28[2:0]) * 21'(rebuilt_w_s28) + 21'(keep_w_s28) + 21'd128;
    knee_w_high_s29 <= knee_w_s28[8:3];
    k_s29 <= k_s28;
    ratio_ok_s29 <= ratio_ok_s28;
  end

  logic [13:0]      out_w_s30;
  logic [2:0][17:0] k_s30;
  logic             ratio_ok_s30;

  logic [23:0]      blend_w_full_s29;

  assign blend_w_full_s29 = {21'(knee_w_high_s29) * 21'(rebuilt_w_s29), 3'd0} + 24'(blend_w_s29);

  always_ff @(posedge clk_math[30]) begin
    out_w_s30 <= blend_w_full_s29[21:8];
    k_s30 <= k_s29;
    ratio_ok_s30 <= ratio_ok_s29;
  end

  // ---------------------------------------------------------------
  // s31 to s33 Wout * kC, six bits of kC a stage, color knee weights
  // ---------------------------------------------------------------

  logic [13:0]      out_w_s31;
  logic [2:0][19:0] color_s31;
  logic [2:0][11:0] k_high_s31;
  logic             ratio_ok_s31;

  always_ff @(posedge clk_math[31]) begin
    out_w_s31 <= out_w_s30;
    for (int c = 0; c < 3; c++) begin
      color_s31[c] <= 20'(out_w_s30) * 20'(k_s30[c][5:0]);
      k_high_s31[c] <= k_s30[c][17:6];
    end
    ratio_ok_s31 <= ratio_ok_s30;
  end

  logic [13:0]      out_w_s32;
  logic [2:0][25:0] color_s32;
  logic [2:0][5:0]  k_high_s32;
  logic [2:0][8:0]  knee_c_s32;
  logic [2:0][8:0]  weight_c_s32;
  logic             ratio_ok_s32;

  logic [2:0][8:0]  knee_c_s31;

  always_comb begin
    for (int c = 0; c < 3; c++)
      knee_c_s31[c] = knee(raw_s31[12*c +: 12], knee_start, knee_shift);
  end

  always_ff @(posedge clk_math[32]) begin
    out_w_s32 <= out_w_s31;
    for (int c = 0; c < 3; c++) begin
      color_s32[c] <= {20'(out_w_s31) * 20'(k_high_s31[c][5:0]), 6'd0} + 26'(color_s31[c]);
      k_high_s32[c] <= k_high_s31[c][11:6];
      knee_c_s32[c] <= knee_c_s31[c];
      weight_c_s32[c] <= 9'd256 - knee_c_s31[c];
    end
    ratio_ok_s32 <= ratio_ok_s31;
  end

  logic [13:0]      out_w_s33;
  logic [2:0][17:0] color_round_s33;
  logic [2:0][8:0]  knee_c_s33;
  logic [2:0][19:0] keep_c_s33;
  logic             ratio_ok_s33;

  logic [2:0][31:0] color_sum_s32;

  always_comb begin
    for (int c = 0; c < 3; c++)
      color_sum_s32[c] = {20'(out_w_s32) * 20'(k_high_s32[c]), 12'd0} + 32'(color_s32[c]) + 32'd8192;
  end

  always_ff @(posedge clk_math[33]) begin
    out_w_s33 <= out_w_s32;
    for (int c = 0; c < 3; c++) begin
      color_round_s33[c] <= color_sum_s32[c][31:14];
      keep_c_s33[c] <= 20'(weight_c_s32[c]) * 20'(raw_s32[12*c +: 12]);
    end
    knee_c_s33 <= knee_c_s32;
    ratio_ok_s33 <= ratio_ok_s32;
  end

  // ---------------------------------------------------------------
  // s34 Crec, blend of C with the low four bits of knee(C)
  // ---------------------------------------------------------------

  logic [13:0]      out_w_s34;
  logic [2:0][13:0] rebuilt_s34;
  logic [2:0][20:0] blend_c_s34;
  logic [2:0][4:0]  knee_c_high_s34;

  logic [2:0][13:0] rebuilt_s33;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      if (!ratio_ok_s33)
        rebuilt_s33[c] = {2'b00, raw_s33[12*c +: 12]};
      else if (|color_round_s33[c][17:14])
        rebuilt_s33[c] = MAX14;
      else
        rebuilt_s33[c] = color_round_s33[c][13:0];
    end
  end

  always_ff @(posedge clk_math[34]) begin
    out_w_s34 <= out_w_s33;
    for (int c = 0; c < 3; c++) begin
      rebuilt_s34[c] <= rebuilt_s33[c];
      blend_c_s34[c] <= 21'(knee_c_s33[c][3:0]) * 21'(rebuilt_s33[c]) + 21'(keep_c_s33[c]) + 21'd128;
      knee_c_high_s34[c] <= knee_c_s33[c][8:4];
    end
  end

  // ---------------------------------------------------------------
  // s35 Cout, raw values in pass mode
  // ---------------------------------------------------------------

  logic [2:0][23:0] blend_c_full_s34;

  always_comb begin
    for (int c = 0; c < 3; c++)
      blend_c_full_s34[c] = {20'(knee_c_high_s34[c]) * 20'(rebuilt_s34[c]), 4'd0} + 24'(blend_c_s34[c]);
  end

  // Eight copies of the s34 mode bit share the 56 output selects, one for
  // each half of a channel, to keep each copy within the fanout limit of
  // mode registers.
  logic [3:0][13:0] rebuilt_out_s34;
  logic [3:0][13:0] raw_out_s34;
  logic [3:0][13:0] out_s35;

  assign rebuilt_out_s34[0] = blend_c_full_s34[0][21:8];
  assign rebuilt_out_s34[1] = blend_c_full_s34[1][21:8];
  assign rebuilt_out_s34[2] = blend_c_full_s34[2][21:8];
  assign rebuilt_out_s34[3] = out_w_s34;

  for (genvar channel = 0; channel < 4; channel++) begin : g_out
    assign raw_out_s34[channel] = {2'b00, raw_s34[12*channel +: 12]};

    for (genvar half = 0; half < 2; half++) begin : g_half
      always_ff @(posedge clk_hold[35]) begin
        if (mode_out_s34[2*channel + half]) begin
          out_s35[channel][7*half +: 7] <= rebuilt_out_s34[channel][7*half +: 7];
        end else begin
          out_s35[channel][7*half +: 7] <= raw_out_s34[channel][7*half +: 7];
        end
      end
    end
  end

  assign out_r_s35 = out_s35[0];
  assign out_g_s35 = out_s35[1];
  assign out_b_s35 = out_s35[2];
  assign out_w_s35 = out_s35[3];

endmodule
