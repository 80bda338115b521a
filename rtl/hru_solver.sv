// ---------------------------------------------------------------
// hru_solver.sv    Least-squares fit and shared reciprocal
// ---------------------------------------------------------------

module hru_solver (
  input  logic               clk_dp, rst, scan_en,
  input  logic [3:0]         adv,
  input  logic               valid_s08, mode_s08,
  input  logic [4:0]         n_s08,
  input  logic [16:0]        sum_l_s08, sum_w_s08, sum_r_s08, sum_g_s08, sum_b_s08,
  input  logic [28:0]        sum_ll_s08, sum_lw_s08,
  input  logic [59:0]        center_s08,
  output logic               valid_s26, mode_s26,
  output logic signed [19:0] wq_s26,
  output logic [17:0]        k_r_s26, k_g_s26, k_b_s26,
  output logic               fit_ok_s26, ratio_ok_s26,
  output logic [59:0]        center_s26
);

  // Quotient slots from s13 on: 0 is wq, 1 to 3 are kR, kG, kB.
  // Mantissas keep only their fraction, the leading one is implied.

  localparam int QUOTIENTS = 4;
  localparam int LIMIT_BITS [QUOTIENTS] = '{19, 18, 18, 18};

  // ---------------------------------------------------------------
  // Functions
  // ---------------------------------------------------------------

  // Zero gives the same count as one, which is the substitute that the
  // arithmetic asks for when D or SW is zero.
  function automatic logic [5:0] lead_zeros(input logic [63:0] value, input int width);
    lead_zeros = 6'(width - 1);
    for (int i = 0; i < 64; i++)
      if (i < width && value[i])
        lead_zeros = 6'(width - 1 - i);
  endfunction

  // ---------------------------------------------------------------
  // Stage control
  // ---------------------------------------------------------------

  logic [26:9] valid_pipe;
  logic [26:9] mode_pipe;
  logic [25:8] valid_prev;
  logic [25:8] mode_prev;
  logic [26:9] clk_math;
  logic [26:9] clk_hold;
  logic        clk_ctrl;

  assign valid_prev = {valid_pipe[25:9], valid_s08};
  assign mode_prev = {mode_pipe[25:9], mode_s08};

  hru_clock_gate u_gate_ctrl (.clk(clk_dp), .enable(adv[0] | rst), .test_enable(scan_en), .clk_gated(clk_ctrl));

  always_ff @(posedge clk_ctrl) begin
    if (rst) begin
      valid_pipe <= '0;
      mode_pipe <= '0;
    end else begin
      valid_pipe <= valid_prev;
      mode_pipe <= mode_prev;
    end
  end

  // math registers open for valid recover pixels, the center for every valid pixel
  for (genvar stage = 9; stage <= 26; stage++) begin : g_gate
    hru_clock_gate u_gate_math (
      .clk(clk_dp),
      .enable(adv[stage % 4] & valid_prev[stage-1] & mode_prev[stage-1] | rst),
      .test_enable(scan_en),
      .clk_gated(clk_math[stage]));
    hru_clock_gate u_gate_hold (
      .clk(clk_dp),
      .enable(adv[stage % 4] & valid_prev[stage-1] | rst),
      .test_enable(scan_en),
      .clk_gated(clk_hold[stage]));
  end

  assign valid_s26 = valid_pipe[26];
  assign mode_s26 = mode_pipe[26];

  // ---------------------------------------------------------------
  // Center pixel
  // ---------------------------------------------------------------

  logic [59:0] center_s09, center_s10, center_s11, center_s12, center_s13, center_s14;
  logic [59:0] center_s15, center_s16, center_s17, center_s18, center_s19, center_s20;
  logic [59:0] center_s21, center_s22, center_s23, center_s24, center_s25;

  always_ff @(posedge clk_hold[9])  center_s09 <= center_s08;
  always_ff @(posedge clk_hold[10]) center_s10 <= center_s09;
  always_ff @(posedge clk_hold[11]) center_s11 <= center_s10;
  always_ff @(posedge clk_hold[12]) center_s12 <= center_s11;
  always_ff @(posedge clk_hold[13]) center_s13 <= center_s12;
  always_ff @(posedge clk_hold[14]) center_s14 <= center_s13;
  always_ff @(posedge clk_hold[15]) center_s15 <= center_s14;
  always_ff @(posedge clk_hold[16]) center_s16 <= center_s15;
  always_ff @(posedge clk_hold[17]) center_s17 <= center_s16;
  always_ff @(posedge clk_hold[18]) center_s18 <= center_s17;
  always_ff @(posedge clk_hold[19]) center_s19 <= center_s18;
  always_ff @(posedge clk_hold[20]) center_s20 <= center_s19;
  always_ff @(posedge clk_hold[21]) center_s21 <= center_s20;
  always_ff @(posedge clk_hold[22]) center_s22 <= center_s21;
  always_ff @(posedge clk_hold[23]) center_s23 <= center_s22;
  always_ff @(posedge clk_hold[24]) center_s24 <= center_s23;
  always_ff @(posedge clk_hold[25]) center_s25 <= center_s24;
  always_ff @(posedge clk_hold[26]) center_s26 <= center_s25;

  // ---------------------------------------------------------------
  // s09 factors of D and Nw
  // ---------------------------------------------------------------

  // Nw = Nb + Na*Lc is formed as SW*(SLL - Lc*SL) - SLW*(SL - n*Lc), the
  // same integer, so that Na and Nb are never needed on their own. The two
  // factors are the sums of L*(L - Lc) and of (L - Lc), and they fit their
  // widths for any sums: |SLL - Lc*SL| < 2^29 and |SL - n*Lc| < 2^17.

  logic signed [29:0] shifted_ll_s09;
  logic signed [17:0] shifted_l_s09;
  logic [33:0]        n_ll_s09;
  logic [33:0]        sl_sl_s09;
  logic [16:0]        sum_w_s09;
  logic [28:0]        sum_lw_s09;
  logic [15:0]        mant_s_s09;
  logic [4:0]         lz_s_s09;
  logic               ratio_ok_s09;
  logic [16:0]        sum_r_s09;
  logic [16:0]        sum_g_s09;
  logic [16:0]        sum_b_s09;

  logic [11:0]        luma_s08;
  logic [4:0]         lz_s_s08;
  logic [16:0]        norm_s_s08;

  assign luma_s08 = center_s08[59:48];
  assign lz_s_s08 = 5'(lead_zeros(64'(sum_w_s08), 17));
  assign norm_s_s08 = sum_w_s08 << lz_s_s08;

  always_ff @(posedge clk_math[9]) begin
    shifted_ll_s09 <= 30'(sum_ll_s08) - 30'(luma_s08) * 30'(sum_l_s08);
    shifted_l_s09 <= 18'(sum_l_s08) - 18'(n_s08) * 18'(luma_s08);
    n_ll_s09 <= 34'(n_s08) * 34'(sum_ll_s08);
    sl_sl_s09 <= 34'(sum_l_s08) * 34'(sum_l_s08);
    sum_w_s09 <= sum_w_s08;
    sum_lw_s09 <= sum_lw_s08;
    mant_s_s09 <= norm_s_s08[15:0];
    lz_s_s09 <= lz_s_s08;
    ratio_ok_s09 <= |sum_w_s08;
    sum_r_s09 <= sum_r_s08;
    sum_g_s09 <= sum_g_s08;
    sum_b_s09 <= sum_b_s08;
  end

  // ---------------------------------------------------------------
  // s10 D, products of Nw split on their second factor
  // ---------------------------------------------------------------

  logic [31:0]        det_s10;
  logic signed [38:0] prod_w_low_s10;
  logic signed [37:0] prod_w_high_s10;
  logic [37:0]        prod_l_low_s10;
  logic signed [37:0] prod_l_high_s10;
  logic [15:0]        mant_s_s10;
  logic [4:0]         lz_s_s10;
  logic               ratio_ok_s10;
  logic [16:0]        sum_r_s10;
  logic [16:0]        sum_g_s10;
  logic [16:0]        sum_b_s10;

  logic [33:0]        det_s09;

  // D fits 32 bits, so the top bits are dropped
  assign det_s09 = n_ll_s09 - sl_sl_s09;

  always_ff @(posedge clk_math[10]) begin
    det_s10 <= det_s09[31:0];
    prod_w_low_s10 <= shifted_ll_s09 * $signed({1'b0, sum_w_s09[8:0]});
    prod_w_high_s10 <= shifted_ll_s09 * $signed({1'b0, sum_w_s09[16:9]});
    prod_l_low_s10 <= 38'(sum_lw_s09) * 38'(shifted_l_s09[8:0]);
    prod_l_high_s10 <= $signed({1'b0, sum_lw_s09}) * $signed(shifted_l_s09[17:9]);
    mant_s_s10 <= mant_s_s09;
    lz_s_s10 <= lz_s_s09;
    ratio_ok_s10 <= ratio_ok_s09;
    sum_r_s10 <= sum_r_s09;
    sum_g_s10 <= sum_g_s09;
    sum_b_s10 <= sum_b_s09;
  end
  // ---------------------------------------------------------------
  // s11 Nw
  // ---------------------------------------------------------------

  logic [31:0]        det_s11;
  logic               fit_ok_s11;
  logic signed [47:0] num_w_s11;
  logic [15:0]        mant_s_s11;
  logic [4:0]         lz_s_s11;
  logic               ratio_ok_s11;
  logic [16:0]        sum_r_s11;
  logic [16:0]        sum_g_s11;
  logic [16:0]        sum_b_s11;

  always_ff @(posedge clk_math[11]) begin
    det_s11 <= det_s10;
    fit_ok_s11 <= |det_s10;
    num_w_s11 <= 48'(prod_w_low_s10) + (48'(prod_w_high_s10) <<< 9)
               - $signed({10'd0, prod_l_low_s10}) - (48'(prod_l_high_s10) <<< 9);
    mant_s_s11 <= mant_s_s10;
    lz_s_s11 <= lz_s_s10;
    ratio_ok_s11 <= ratio_ok_s10;
    sum_r_s11 <= sum_r_s10;
    sum_g_s11 <= sum_g_s10;
    sum_b_s11 <= sum_b_s10;
  end

  // ---------------------------------------------------------------
  // s12 magnitude of Nw, leading zeros of D and the color sums
  // ---------------------------------------------------------------

  logic [31:0]      det_s12;
  logic [4:0]       lz_d_s12;
  logic             fit_ok_s12;
  logic [46:0]      mag_w_s12;
  logic             neg_w_s12;
  logic             zero_w_s12;
  logic [2:0][16:0] sum_c_s12;
  logic [2:0][4:0]  lz_c_s12;
  logic [15:0]      mant_s_s12;
  logic [4:0]       lz_s_s12;
  logic             ratio_ok_s12;

  logic [47:0]      minus_w_s11;
  logic [2:0][16:0] sum_c_s11;

  assign minus_w_s11 = -num_w_s11;
  assign sum_c_s11 = {sum_b_s11, sum_g_s11, sum_r_s11};

  always_ff @(posedge clk_math[12]) begin
    det_s12 <= det_s11;
    lz_d_s12 <= 5'(lead_zeros(64'(det_s11), 32));
    fit_ok_s12 <= fit_ok_s11;
    mag_w_s12 <= num_w_s11[47] ? minus_w_s11[46:0] : num_w_s11[46:0];
    neg_w_s12 <= num_w_s11[47];
    zero_w_s12 <= ~|num_w_s11;
    sum_c_s12 <= sum_c_s11;
    for (int c = 0; c < 3; c++)
      lz_c_s12[c] <= 5'(lead_zeros(64'(sum_c_s11[c]), 17));
    mant_s_s12 <= mant_s_s11;
    lz_s_s12 <= lz_s_s11;
    ratio_ok_s12 <= ratio_ok_s11;
  end

  // ---------------------------------------------------------------
  // s13 normalized mantissas
  // ---------------------------------------------------------------

  logic [16:0]                mant_d_s13;
  logic [4:0]                 lz_d_s13;
  logic [QUOTIENTS-1:0][16:0] mant_n_s13;
  logic [QUOTIENTS-1:0][5:0]  lz_n_s13;
  logic [QUOTIENTS-1:0]       neg_s13;
  logic [QUOTIENTS-1:0]       zero_s13;
  logic [15:0]                mant_s_s13;
  logic [4:0]                 lz_s_s13;
  logic                       fit_ok_s13;
  logic                       ratio_ok_s13;

  logic [31:0]                norm_d_s12;
  logic [5:0]                 lz_w_s12;
  logic [46:0]                norm_w_s12;
  logic [2:0][16:0]           norm_c_s12;

  assign norm_d_s12 = det_s12 << lz_d_s12;
  assign lz_w_s12 = lead_zeros(64'(mag_w_s12), 47);
  assign norm_w_s12 = mag_w_s12 << lz_w_s12;

  always_comb begin
    for (int c = 0; c < 3; c++)
      norm_c_s12[c] = sum_c_s12[c] << lz_c_s12[c];
  end

  always_ff @(posedge clk_math[13]) begin
    mant_d_s13 <= norm_d_s12[30:14];
    lz_d_s13 <= lz_d_s12;
    mant_n_s13[0] <= norm_w_s12[45:29];
    lz_n_s13[0] <= lz_w_s12;
    for (int c = 0; c < 3; c++) begin
      mant_n_s13[1+c] <= {norm_c_s12[c][15:0], 1'b0};
      lz_n_s13[1+c] <= 6'(lz_c_s12[c]);
    end
    neg_s13 <= {3'b000, neg_w_s12};
    zero_s13 <= {~|sum_c_s12[2], ~|sum_c_s12[1], ~|sum_c_s12[0], zero_w_s12};
    mant_s_s13 <= mant_s_s12;
    lz_s_s13 <= lz_s_s12;
    fit_ok_s13 <= fit_ok_s12;
    ratio_ok_s13 <= ratio_ok_s12;
  end

  // ---------------------------------------------------------------
  // s14 to s16 mantissa products, six bits of the first factor a stage
  // ---------------------------------------------------------------

  // P = mD * mS, wq takes mN * mS, the colors take mN * mD. The
  // cofactors are shared, so the split is on the other factor and the
  // cofactors travel once.

  logic [15:0]                mant_s_s14;
  logic [16:0]                mant_d_s14;
  logic [23:0]                prod_p_s14;
  logic [QUOTIENTS-1:0][23:0] prod_x_s14;
  logic [QUOTIENTS-1:0][10:0] mant_n_high_s14;
  logic [QUOTIENTS-1:0][7:0]  shift_s14;
  logic [QUOTIENTS-1:0]       neg_s14;
  logic [QUOTIENTS-1:0]       zero_s14;
  logic                       fit_ok_s14;
  logic                       ratio_ok_s14;

  logic [17:0]                mant_d_full_s13;
  logic [17:0]                mant_s_full_s13;
  logic [QUOTIENTS-1:0][17:0] cofactor_s13;
  logic [QUOTIENTS-1:0][7:0]  shift_s13;

  assign mant_d_full_s13 = {1'b1, mant_d_s13};
  assign mant_s_full_s13 = {1'b1, mant_s_s13, 1'b0};

  // right shift of the final product, before the renormalization bits
  always_comb begin
    cofactor_s13[0] = mant_s_full_s13;
    shift_s13[0] = 8'(lz_n_s13[0]) - 8'(lz_d_s13) + 8'd18;
    for (int c = 1; c < QUOTIENTS; c++) begin
      cofactor_s13[c] = mant_d_full_s13;
      shift_s13[c] = 8'(lz_n_s13[c]) - 8'(lz_s_s13) + 8'd21;
    end
  end

  always_ff @(posedge clk_math[14]) begin
    mant_s_s14 <= mant_s_s13;
    mant_d_s14 <= mant_d_s13;
    prod_p_s14 <= 24'(mant_s_full_s13) * 24'(mant_d_s13[5:0]);
    for (int q = 0; q < QUOTIENTS; q++) begin
      prod_x_s14[q] <= 24'(cofactor_s13[q]) * 24'(mant_n_s13[q][5:0]);
      mant_n_high_s14[q] <= mant_n_s13[q][16:6];
    end
    shift_s14 <= shift_s13;
    neg_s14 <= neg_s13;
    zero_s14 <= zero_s13;
    fit_ok_s14 <= fit_ok_s13;
    ratio_ok_s14 <= ratio_ok_s13;
  end

  logic [15:0]                mant_s_s15;
  logic [16:0]                mant_d_s15;
  logic [29:0]                prod_p_s15;
  logic [QUOTIENTS-1:0][29:0] prod_x_s15;
  logic [QUOTIENTS-1:0][4:0]  mant_n_high_s15;
  logic [QUOTIENTS-1:0][7:0]  shift_s15;
  logic [QUOTIENTS-1:0]       neg_s15;
  logic [QUOTIENTS-1:0]       zero_s15;
  logic                       fit_ok_s15;
  logic                       ratio_ok_s15;

  logic [17:0]                mant_d_full_s14;
  logic [17:0]                mant_s_full_s14;
  logic [QUOTIENTS-1:0][17:0] cofactor_s14;

  assign mant_d_full_s14 = {1'b1, mant_d_s14};
  assign mant_s_full_s14 = {1'b1, mant_s_s14, 1'b0};
  assign cofactor_s14 = {mant_d_full_s14, mant_d_full_s14, mant_d_full_s14, mant_s_full_s14};

  always_ff @(posedge clk_math[15]) begin
    mant_s_s15 <= mant_s_s14;
    mant_d_s15 <= mant_d_s14;
    prod_p_s15 <= {24'(mant_s_full_s14) * 24'(mant_d_s14[11:6]), 6'd0} + 30'(prod_p_s14);
    for (int q = 0; q < QUOTIENTS; q++) begin
      prod_x_s15[q] <= {24'(cofactor_s14[q]) * 24'(mant_n_high_s14[q][5:0]), 6'd0} + 30'(prod_x_s14[q]);
      mant_n_high_s15[q] <= mant_n_high_s14[q][10:6];
    end
    shift_s15 <= shift_s14;
    neg_s15 <= neg_s14;
    zero_s15 <= zero_s14;
    fit_ok_s15 <= fit_ok_s14;
    ratio_ok_s15 <= ratio_ok_s14;
  end

  // only bits 35:17 of each 36-bit product are kept, the rest is truncated
  logic [18:0]                prod_p_s16;
  logic [QUOTIENTS-1:0][18:0] prod_x_s16;
  logic [QUOTIENTS-1:0][7:0]  shift_s16;
  logic [QUOTIENTS-1:0]       neg_s16;
  logic [QUOTIENTS-1:0]       zero_s16;
  logic                       fit_ok_s16;
  logic                       ratio_ok_s16;

  logic [17:0]                mant_d_full_s15;
  logic [17:0]                mant_s_full_s15;
  logic [QUOTIENTS-1:0][17:0] cofactor_s15;
  logic [35:0]                prod_p_full_s15;
  logic [QUOTIENTS-1:0][35:0] prod_x_full_s15;

  assign mant_d_full_s15 = {1'b1, mant_d_s15};
  assign mant_s_full_s15 = {1'b1, mant_s_s15, 1'b0};
  assign cofactor_s15 = {mant_d_full_s15, mant_d_full_s15, mant_d_full_s15, mant_s_full_s15};

  always_comb begin
    prod_p_full_s15 = {24'(mant_s_full_s15) * 24'({1'b1, mant_d_s15[16:12]}), 12'd0} + 36'(prod_p_s15);
    for (int q = 0; q < QUOTIENTS; q++)
      prod_x_full_s15[q] = {24'(cofactor_s15[q]) * 24'({1'b1, mant_n_high_s15[q]}), 12'd0} + 36'(prod_x_s15[q]);
  end

  always_ff @(posedge clk_math[16]) begin
    prod_p_s16 <= prod_p_full_s15[35:17];
    for (int q = 0; q < QUOTIENTS; q++)
      prod_x_s16[q] <= prod_x_full_s15[q][35:17];
    shift_s16 <= shift_s15;
    neg_s16 <= neg_s15;
    zero_s16 <= zero_s15;
    fit_ok_s16 <= fit_ok_s15;
    ratio_ok_s16 <= ratio_ok_s15;
  end

  // ---------------------------------------------------------------
  // s17 renormalization to 18 bits, final shift count
  // ---------------------------------------------------------------

  logic [QUOTIENTS-1:0][16:0] mant_x_s17;
  logic [QUOTIENTS-1:0][7:0]  shift_s17;
  logic [QUOTIENTS-1:0]       neg_s17;
  logic [QUOTIENTS-1:0]       zero_s17;
  logic                       fit_ok_s17;
  logic                       ratio_ok_s17;

  logic [16:0]                mant_p_s16;

  assign mant_p_s16 = prod_p_s16[18] ? prod_p_s16[17:1] : prod_p_s16[16:0];

  // s = eX - eP - 35 + F becomes a right shift once both top bits are known
  always_ff @(posedge clk_math[17]) begin
    for (int q = 0; q < QUOTIENTS; q++) begin
      mant_x_s17[q] <= prod_x_s16[q][18] ? prod_x_s16[q][17:1] : prod_x_s16[q][16:0];
      shift_s17[q] <= shift_s16[q] + 8'(prod_p_s16[18]) - 8'(prod_x_s16[q][18]);
    end
    neg_s17 <= neg_s16;
    zero_s17 <= zero_s16;
    fit_ok_s17 <= fit_ok_s16;
    ratio_ok_s17 <= ratio_ok_s16;
  end

  // ---------------------------------------------------------------
  // s17 to s21 reciprocal, quotient terms wait
  // ---------------------------------------------------------------

  logic [17:0] recip_s21;

  hru_recip u_recip (
    .clk_s17(clk_math[17]),
    .clk_s18(clk_math[18]),
    .clk_s19(clk_math[19]),
    .clk_s20(clk_math[20]),
    .clk_s21(clk_math[21]),
    .mant_s16(mant_p_s16),
    .recip_s21(recip_s21));

  logic [QUOTIENTS-1:0][16:0] mant_x_s18, mant_x_s19, mant_x_s20, mant_x_s21;
  logic [QUOTIENTS-1:0][7:0]  shift_s18, shift_s19, shift_s20, shift_s21;
  logic [QUOTIENTS-1:0]       neg_s18, neg_s19, neg_s20, neg_s21;
  logic [QUOTIENTS-1:0]       zero_s18, zero_s19, zero_s20, zero_s21;
  logic                       fit_ok_s18, fit_ok_s19, fit_ok_s20, fit_ok_s21;
  logic                       ratio_ok_s18, ratio_ok_s19, ratio_ok_s20, ratio_ok_s21;

  always_ff @(posedge clk_math[18]) begin
    mant_x_s18 <= mant_x_s17;
    shift_s18 <= shift_s17;
    neg_s18 <= neg_s17;
    zero_s18 <= zero_s17;
    fit_ok_s18 <= fit_ok_s17;
    ratio_ok_s18 <= ratio_ok_s17;
  end

  always_ff @(posedge clk_math[19]) begin
    mant_x_s19 <= mant_x_s18;
    shift_s19 <= shift_s18;
    neg_s19 <= neg_s18;
    zero_s19 <= zero_s18;
    fit_ok_s19 <= fit_ok_s18;
    ratio_ok_s19 <= ratio_ok_s18;
  end

  always_ff @(posedge clk_math[20]) begin
    mant_x_s20 <= mant_x_s19;
    shift_s20 <= shift_s19;
    neg_s20 <= neg_s19;
    zero_s20 <= zero_s19;
    fit_ok_s20 <= fit_ok_s19;
    ratio_ok_s20 <= ratio_ok_s19;
  end

  always_ff @(posedge clk_math[21]) begin
    mant_x_s21 <= mant_x_s20;
    shift_s21 <= shift_s20;
    neg_s21 <= neg_s20;
    zero_s21 <= zero_s20;
    fit_ok_s21 <= fit_ok_s20;
    ratio_ok_s21 <= ratio_ok_s20;
  end

  // ---------------------------------------------------------------
  // s22 to s24 u = mX * y, six bits of mX a stage
  // ---------------------------------------------------------------

  logic [17:0]                recip_s22;
  logic [QUOTIENTS-1:0][23:0] prod_u_s22;
  logic [QUOTIENTS-1:0][10:0] mant_x_high_s22;
  logic [QUOTIENTS-1:0][7:0]  shift_s22;
  logic [QUOTIENTS-1:0]       neg_s22;
  logic [QUOTIENTS-1:0]       zero_s22;
  logic                       fit_ok_s22;
  logic                       ratio_ok_s22;

  always_ff @(posedge clk_math[22]) begin
    recip_s22 <= recip_s21;
    for (int q = 0; q < QUOTIENTS; q++) begin
      prod_u_s22[q] <= 24'(recip_s21) * 24'(mant_x_s21[q][5:0]);
      mant_x_high_s22[q] <= mant_x_s21[q][16:6];
    end
    shift_s22 <= shift_s21;
    neg_s22 <= neg_s21;
    zero_s22 <= zero_s21;
    fit_ok_s22 <= fit_ok_s21;
    ratio_ok_s22 <= ratio_ok_s21;
  end

  logic [17:0]                recip_s23;
  logic [QUOTIENTS-1:0][29:0] prod_u_s23;
  logic [QUOTIENTS-1:0][4:0]  mant_x_high_s23;
  logic [QUOTIENTS-1:0][7:0]  shift_s23;
  logic [QUOTIENTS-1:0]       neg_s23;
  logic [QUOTIENTS-1:0]       zero_s23;
  logic                       fit_ok_s23;
  logic                       ratio_ok_s23;

  always_ff @(posedge clk_math[23]) begin
    recip_s23 <= recip_s22;
    for (int q = 0; q < QUOTIENTS; q++) begin
      prod_u_s23[q] <= {24'(recip_s22) * 24'(mant_x_high_s22[q][5:0]), 6'd0} + 30'(prod_u_s22[q]);
      mant_x_high_s23[q] <= mant_x_high_s22[q][10:6];
    end
    shift_s23 <= shift_s22;
    neg_s23 <= neg_s22;
    zero_s23 <= zero_s22;
    fit_ok_s23 <= fit_ok_s22;
    ratio_ok_s23 <= ratio_ok_s22;
  end

  logic [QUOTIENTS-1:0][35:0] prod_u_s24;
  logic [QUOTIENTS-1:0][7:0]  shift_s24;
  logic [QUOTIENTS-1:0]       neg_s24;
  logic [QUOTIENTS-1:0]       zero_s24;
  logic                       fit_ok_s24;
  logic                       ratio_ok_s24;

  always_ff @(posedge clk_math[24]) begin
    for (int q = 0; q < QUOTIENTS; q++)
      prod_u_s24[q] <= {24'(recip_s23) * 24'({1'b1, mant_x_high_s23[q]}), 12'd0} + 36'(prod_u_s23[q]);
    shift_s24 <= shift_s23;
    neg_s24 <= neg_s23;
    zero_s24 <= zero_s23;
    fit_ok_s24 <= fit_ok_s23;
    ratio_ok_s24 <= ratio_ok_s23;
  end

  // ---------------------------------------------------------------
  // s25 final shift and saturation of the magnitude
  // ---------------------------------------------------------------

  // u lies in [2^34 - 2^17, 2^36) for every reciprocal, so a shift to the
  // left always saturates and is not built. A shift of zero saturates
  // through the bits above the limit.

  logic [QUOTIENTS-1:0][18:0] mag_s25;
  logic [QUOTIENTS-1:0]       neg_s25;
  logic [QUOTIENTS-1:0]       zero_s25;
  logic                       fit_ok_s25;
  logic                       ratio_ok_s25;

  logic [QUOTIENTS-1:0][5:0]  amount_s24;
  logic [QUOTIENTS-1:0][35:0] shifted_s24;
  logic [QUOTIENTS-1:0]       over_s24;
  logic [QUOTIENTS-1:0][18:0] mag_s24;

  always_comb begin
    for (int q = 0; q < QUOTIENTS; q++) begin
      amount_s24[q] = shift_s24[q][7:6] == 2'b00 ? shift_s24[q][5:0] : 6'd63;
      shifted_s24[q] = prod_u_s24[q] >> amount_s24[q];
      over_s24[q] = shift_s24[q][7] || (shifted_s24[q] >> LIMIT_BITS[q]) != 36'd0;
      mag_s24[q] = over_s24[q] ? 19'((36'd1 << LIMIT_BITS[q]) - 36'd1) : 19'(shifted_s24[q]);
    end
  end

  always_ff @(posedge clk_math[25]) begin
    mag_s25 <= mag_s24;
    neg_s25 <= neg_s24;
    zero_s25 <= zero_s24;
    fit_ok_s25 <= fit_ok_s24;
    ratio_ok_s25 <= ratio_ok_s24;
  end

  // ---------------------------------------------------------------
  // s26 sign and zero numerator
  // ---------------------------------------------------------------

  logic [QUOTIENTS-1:0][19:0] quot_s25;

  always_comb begin
    for (int q = 0; q < QUOTIENTS; q++) begin
      if (zero_s25[q])
        quot_s25[q] = '0;
      else if (neg_s25[q])
        quot_s25[q] = -20'(mag_s25[q]);
      else
        quot_s25[q] = 20'(mag_s25[q]);
    end
  end

  always_ff @(posedge clk_math[26]) begin
    wq_s26 <= quot_s25[0];
    k_r_s26 <= quot_s25[1][17:0];
    k_g_s26 <= quot_s25[2][17:0];
    k_b_s26 <= quot_s25[3][17:0];
    fit_ok_s26 <= fit_ok_s25;
    ratio_ok_s26 <= ratio_ok_s25;
  end

endmodule
