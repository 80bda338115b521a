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

  // Quotient slots from s16 on: 0 is wq, 1 to 3 are kR, kG, kB.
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
  // s09 products of the window sums
  // ---------------------------------------------------------------

  // Nw = Nb + Na*Lc is formed as SW*(SLL - Lc*SL) - SLW*(SL - n*Lc), the
  // same integer, so that Na and Nb are never needed on their own. The two
  // factors are the sums of L*(L - Lc) and of (L - Lc), and they fit their
  // widths for any sums: |SLL - Lc*SL| < 2^29 and |SL - n*Lc| < 2^17.

  logic [20:0] luma_l_low_s09;
  logic [19:0] luma_l_high_s09;
  logic [16:0] n_luma_s09;
  logic [33:0] n_ll_s09;
  logic [24:0] sl_sl_low_s09;
  logic [24:0] sl_sl_high_s09;
  logic [28:0] sum_ll_s09;
  logic [16:0] sum_l_s09;
  logic [16:0] sum_w_s09;
  logic [28:0] sum_lw_s09;
  logic [15:0] mant_s_s09;
  logic [4:0]  lz_s_s09;
  logic        ratio_ok_s09;
  logic [16:0] sum_r_s09;
  logic [16:0] sum_g_s09;
  logic [16:0] sum_b_s09;

  logic [11:0] luma_s08;
  logic [4:0]  lz_s_s08;
  logic [16:0] norm_s_s08;
  logic [25:0] sl_sl_low_s08;

  assign luma_s08 = center_s08[59:48];
  assign lz_s_s08 = 5'(lead_zeros(64'(sum_w_s08), 17));
  assign norm_s_s08 = sum_w_s08 << lz_s_s08;

  // SL * SL[8:0] agrees with SL * SL in its low nine bits, and bit 1 of a
  // square is always zero, so that bit is not registered.
  assign sl_sl_low_s08 = 26'(sum_l_s08) * 26'(sum_l_s08[8:0]);

  always_ff @(posedge clk_math[9]) begin
    luma_l_low_s09 <= 21'(luma_s08) * 21'(sum_l_s08[8:0]);
    luma_l_high_s09 <= 20'(luma_s08) * 20'(sum_l_s08[16:9]);
    n_luma_s09 <= 17'(n_s08) * 17'(luma_s08);
    n_ll_s09 <= 34'(n_s08) * 34'(sum_ll_s08);
    sl_sl_low_s09 <= {sl_sl_low_s08[25:2], sl_sl_low_s08[0]};
    sl_sl_high_s09 <= 25'(sum_l_s08) * 25'(sum_l_s08[16:9]);
    sum_ll_s09 <= sum_ll_s08;
    sum_l_s09 <= sum_l_s08;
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
  // s10 D, factors of Nw
  // ---------------------------------------------------------------

  logic [31:0]        det_s10;
  logic signed [29:0] shifted_ll_s10;
  logic signed [17:0] shifted_l_s10;
  logic [16:0]        sum_w_s10;
  logic [28:0]        sum_lw_s10;
  logic [15:0]        mant_s_s10;
  logic [4:0]         lz_s_s10;
  logic               ratio_ok_s10;
  logic [2:0][16:0]   sum_c_s10;

  logic [33:0]        det_s09;

  // D fits 32 bits, so the top bits are dropped
  assign det_s09 = n_ll_s09 - {sl_sl_high_s09, 9'd0} - 34'({sl_sl_low_s09[24:1], 1'b0, sl_sl_low_s09[0]});

  always_ff @(posedge clk_math[10]) begin
    det_s10 <= det_s09[31:0];
    shifted_ll_s10 <= 30'(sum_ll_s09) - 30'(luma_l_low_s09) - {luma_l_high_s09, 9'd0};
    shifted_l_s10 <= 18'(sum_l_s09) - 18'(n_luma_s09);
    sum_w_s10 <= sum_w_s09;
    sum_lw_s10 <= sum_lw_s09;
    mant_s_s10 <= mant_s_s09;
    lz_s_s10 <= lz_s_s09;
    ratio_ok_s10 <= ratio_ok_s09;
    sum_c_s10 <= {sum_b_s09, sum_g_s09, sum_r_s09};
  end

  // ---------------------------------------------------------------
  // s11 leading zeros of D, products of Nw split on their second factor
  // ---------------------------------------------------------------

  logic [31:0]        det_s11;
  logic [4:0]         lz_d_s11;
  logic               fit_ok_s11;
  logic signed [38:0] prod_w_low_s11;
  logic signed [37:0] prod_w_high_s11;
  logic [37:0]        prod_l_low_s11;
  logic signed [37:0] prod_l_high_s11;
  logic [15:0]        mant_s_s11;
  logic [4:0]         lz_s_s11;
  logic               ratio_ok_s11;
  logic [2:0][16:0]   sum_c_s11;

  always_ff @(posedge clk_math[11]) begin
    det_s11 <= det_s10;
    lz_d_s11 <= 5'(lead_zeros(64'(det_s10), 32));
    fit_ok_s11 <= |det_s10;
    prod_w_low_s11 <= shifted_ll_s10 * $signed({1'b0, sum_w_s10[8:0]});
    prod_w_high_s11 <= shifted_ll_s10 * $signed({1'b0, sum_w_s10[16:9]});
    prod_l_low_s11 <= 38'(sum_lw_s10) * 38'(shifted_l_s10[8:0]);
    prod_l_high_s11 <= $signed({1'b0, sum_lw_s10}) * $signed(shifted_l_s10[17:9]);
    mant_s_s11 <= mant_s_s10;
    lz_s_s11 <= lz_s_s10;
    ratio_ok_s11 <= ratio_ok_s10;
    sum_c_s11 <= sum_c_s10;
  end

  // ---------------------------------------------------------------
  // s12 mantissa of D, the two terms of Nw
  // ---------------------------------------------------------------

  logic [16:0]        mant_d_s12;
  logic [4:0]         lz_d_s12;
  logic               fit_ok_s12;
  logic signed [46:0] term_w_s12;
  logic signed [46:0] term_l_s12;
  logic [15:0]        mant_s_s12;
  logic [4:0]         lz_s_s12;
  logic               ratio_ok_s12;
  logic [2:0][16:0]   sum_c_s12;

  logic [31:0]        norm_d_s11;

  assign norm_d_s11 = det_s11 << lz_d_s11;

  always_ff @(posedge clk_math[12]) begin
    mant_d_s12 <= norm_d_s11[30:14];
    lz_d_s12 <= lz_d_s11;
    fit_ok_s12 <= fit_ok_s11;
    term_w_s12 <= 47'(prod_w_low_s11) + (47'(prod_w_high_s11) <<< 9);
    term_l_s12 <= $signed({9'd0, prod_l_low_s11}) + (47'(prod_l_high_s11) <<< 9);
    mant_s_s12 <= mant_s_s11;
    lz_s_s12 <= lz_s_s11;
    ratio_ok_s12 <= ratio_ok_s11;
    sum_c_s12 <= sum_c_s11;
  end

  // ---------------------------------------------------------------
  // s13 Nw, partial products of P = mD * mS
  // ---------------------------------------------------------------

  // Both multiplies of the mantissas, here and from s17 on, split their
  // second factor into a low and a high half of nine bits. Here mS, the
  // mantissa of a 17-bit sum, ends in a zero, so it enters without that bit
  // and the product is doubled where the halves are added.

  logic signed [47:0] num_w_s13;
  logic [25:0]        part_p_low_s13;
  logic [25:0]        part_p_high_s13;
  logic [16:0]        mant_d_s13;
  logic [4:0]         lz_d_s13;
  logic               fit_ok_s13;
  logic [15:0]        mant_s_s13;
  logic [4:0]         lz_s_s13;
  logic               ratio_ok_s13;
  logic [2:0][16:0]   sum_c_s13;

  logic [17:0]        mant_d_full_s12;
  logic [16:0]        mant_s_half_s12;

  assign mant_d_full_s12 = {1'b1, mant_d_s12};
  assign mant_s_half_s12 = {1'b1, mant_s_s12};

  always_ff @(posedge clk_math[13]) begin
    num_w_s13 <= 48'(term_w_s12) - 48'(term_l_s12);
    part_p_low_s13 <= 26'(mant_s_half_s12) * 26'(mant_d_full_s12[8:0]);
    part_p_high_s13 <= 26'(mant_s_half_s12) * 26'(mant_d_full_s12[17:9]);
    mant_d_s13 <= mant_d_s12;
    lz_d_s13 <= lz_d_s12;
    fit_ok_s13 <= fit_ok_s12;
    mant_s_s13 <= mant_s_s12;
    lz_s_s13 <= lz_s_s12;
    ratio_ok_s13 <= ratio_ok_s12;
    sum_c_s13 <= sum_c_s12;
  end

  // ---------------------------------------------------------------
  // s14 magnitude of Nw, P
  // ---------------------------------------------------------------

  // only bits 35:17 of each 36-bit mantissa product are kept, the rest is
  // truncated
  logic [46:0]        mag_w_s14;
  logic               neg_w_s14;
  logic               zero_w_s14;
  logic [18:0]        prod_p_s14;
  logic [16:0]        mant_d_s14;
  logic [4:0]         lz_d_s14;
  logic               fit_ok_s14;
  logic [15:0]        mant_s_s14;
  logic [4:0]         lz_s_s14;
  logic               ratio_ok_s14;
  logic [2:0][16:0]   sum_c_s14;

  logic [47:0]        minus_w_s13;
  logic [35:0]        prod_p_full_s13;

  assign minus_w_s13 = -num_w_s13;
  assign prod_p_full_s13 = {35'(part_p_low_s13) + {part_p_high_s13, 9'd0}, 1'b0};

  always_ff @(posedge clk_math[14]) begin
    mag_w_s14 <= num_w_s13[47] ? minus_w_s13[46:0] : num_w_s13[46:0];
    neg_w_s14 <= num_w_s13[47];
    zero_w_s14 <= ~|num_w_s13;
    prod_p_s14 <= prod_p_full_s13[35:17];
    mant_d_s14 <= mant_d_s13;
    lz_d_s14 <= lz_d_s13;
    fit_ok_s14 <= fit_ok_s13;
    mant_s_s14 <= mant_s_s13;
    lz_s_s14 <= lz_s_s13;
    ratio_ok_s14 <= ratio_ok_s13;
    sum_c_s14 <= sum_c_s13;
  end

  // ---------------------------------------------------------------
  // s15 leading zeros and shift count of Nw, renormalization of P
  // ---------------------------------------------------------------

  logic [46:0]        mag_w_s15;
  logic [5:0]         lz_w_s15;
  logic [7:0]         shift_w_s15;
  logic               neg_w_s15;
  logic               zero_w_s15;
  logic [16:0]        mant_p_s15;
  logic               top_p_s15;
  logic [16:0]        mant_d_s15;
  logic               fit_ok_s15;
  logic [15:0]        mant_s_s15;
  logic [4:0]         lz_s_s15;
  logic               ratio_ok_s15;
  logic [2:0][16:0]   sum_c_s15;

  logic [5:0]         lz_w_s14;

  assign lz_w_s14 = lead_zeros(64'(mag_w_s14), 47);

  always_ff @(posedge clk_math[15]) begin
    mag_w_s15 <= mag_w_s14;
    lz_w_s15 <= lz_w_s14;
    shift_w_s15 <= 8'(lz_w_s14) - 8'(lz_d_s14) + 8'd18;
    neg_w_s15 <= neg_w_s14;
    zero_w_s15 <= zero_w_s14;
    mant_p_s15 <= prod_p_s14[18] ? prod_p_s14[17:1] : prod_p_s14[16:0];
    top_p_s15 <= prod_p_s14[18];
    mant_d_s15 <= mant_d_s14;
    fit_ok_s15 <= fit_ok_s14;
    mant_s_s15 <= mant_s_s14;
    lz_s_s15 <= lz_s_s14;
    ratio_ok_s15 <= ratio_ok_s14;
    sum_c_s15 <= sum_c_s14;
  end

  // ---------------------------------------------------------------
  // s16 numerator mantissas, shift counts
  // ---------------------------------------------------------------

  logic [16:0]                mant_p_s16;
  logic [16:0]                mant_d_s16;
  logic [15:0]                mant_s_s16;
  logic [16:0]                mant_w_s16;
  logic [2:0][15:0]           mant_c_s16;
  logic [QUOTIENTS-1:0][7:0]  shift_s16;
  logic                       top_p_s16;
  logic                       neg_s16;
  logic [QUOTIENTS-1:0]       zero_s16;
  logic                       fit_ok_s16;
  logic                       ratio_ok_s16;

  logic [46:0]                norm_w_s15;
  logic [2:0][4:0]            lz_c_s15;
  logic [2:0][16:0]           norm_c_s15;

  assign norm_w_s15 = mag_w_s15 << lz_w_s15;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      lz_c_s15[c] = 5'(lead_zeros(64'(sum_c_s15[c]), 17));
      norm_c_s15[c] = sum_c_s15[c] << lz_c_s15[c];
    end
  end

  // right shift of the final product, before the renormalization of mX
  always_ff @(posedge clk_math[16]) begin
    mant_p_s16 <= mant_p_s15;
    mant_d_s16 <= mant_d_s15;
    mant_s_s16 <= mant_s_s15;
    mant_w_s16 <= norm_w_s15[45:29];
    shift_s16[0] <= shift_w_s15;
    top_p_s16 <= top_p_s15;
    for (int c = 0; c < 3; c++) begin
      mant_c_s16[c] <= norm_c_s15[c][15:0];
      shift_s16[1+c] <= 8'(lz_c_s15[c]) - 8'(lz_s_s15) + 8'd21;
    end
    neg_s16 <= neg_w_s15;
    zero_s16 <= {~|sum_c_s15[2], ~|sum_c_s15[1], ~|sum_c_s15[0], zero_w_s15};
    fit_ok_s16 <= fit_ok_s15;
    ratio_ok_s16 <= ratio_ok_s15;
  end

  // ---------------------------------------------------------------
  // s17 to s21 reciprocal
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

  // ---------------------------------------------------------------
  // s17 partial products of mX = mN * mC
  // ---------------------------------------------------------------

  // wq takes mN * mS, the colors take mN * mD. The cofactor of wq ends in
  // a zero, so its partial products are formed from the half and doubled.

  logic [25:0]                part_w_low_s17;
  logic [25:0]                part_w_high_s17;
  logic [QUOTIENTS-1:1][26:0] part_x_low_s17;
  logic [QUOTIENTS-1:1][26:0] part_x_high_s17;
  logic [QUOTIENTS-1:0][7:0]  shift_s17;
  logic                       top_p_s17;
  logic                       neg_s17;
  logic [QUOTIENTS-1:0]       zero_s17;
  logic                       fit_ok_s17;
  logic                       ratio_ok_s17;

  logic [QUOTIENTS-1:0][16:0] mant_n_s16;
  logic [QUOTIENTS-1:1][17:0] cofactor_s16;
  logic [QUOTIENTS-1:0][17:0] mant_n_full_s16;

  assign mant_n_s16 = {{mant_c_s16[2], 1'b0}, {mant_c_s16[1], 1'b0}, {mant_c_s16[0], 1'b0}, mant_w_s16};

  logic [16:0]                cofactor_half_s16;

  assign cofactor_half_s16 = {1'b1, mant_s_s16};

  always_comb begin
    for (int c = 1; c < QUOTIENTS; c++)
      cofactor_s16[c] = {1'b1, mant_d_s16};
    for (int q = 0; q < QUOTIENTS; q++)
      mant_n_full_s16[q] = {1'b1, mant_n_s16[q]};
  end

  always_ff @(posedge clk_math[17]) begin
    part_w_low_s17 <= 26'(cofactor_half_s16) * 26'(mant_n_full_s16[0][8:0]);
    part_w_high_s17 <= 26'(cofactor_half_s16) * 26'(mant_n_full_s16[0][17:9]);
    for (int q = 1; q < QUOTIENTS; q++) begin
      part_x_low_s17[q] <= 27'(cofactor_s16[q]) * 27'(mant_n_full_s16[q][8:0]);
      part_x_high_s17[q] <= 27'(cofactor_s16[q]) * 27'(mant_n_full_s16[q][17:9]);
    end
    shift_s17 <= shift_s16;
    top_p_s17 <= top_p_s16;
    neg_s17 <= neg_s16;
    zero_s17 <= zero_s16;
    fit_ok_s17 <= fit_ok_s16;
    ratio_ok_s17 <= ratio_ok_s16;
  end

  // ---------------------------------------------------------------
  // s18 mX
  // ---------------------------------------------------------------

  logic [QUOTIENTS-1:0][18:0] prod_x_s18;
  logic [QUOTIENTS-1:0][7:0]  shift_s18;
  logic                       top_p_s18;
  logic                       neg_s18;
  logic [QUOTIENTS-1:0]       zero_s18;
  logic                       fit_ok_s18;
  logic                       ratio_ok_s18;

  logic [QUOTIENTS-1:0][35:0] prod_x_full_s17;

  always_comb begin
    prod_x_full_s17[0] = {35'(part_w_low_s17) + {part_w_high_s17, 9'd0}, 1'b0};
    for (int q = 1; q < QUOTIENTS; q++)
      prod_x_full_s17[q] = 36'(part_x_low_s17[q]) + {part_x_high_s17[q], 9'd0};
  end

  always_ff @(posedge clk_math[18]) begin
    for (int q = 0; q < QUOTIENTS; q++)
      prod_x_s18[q] <= prod_x_full_s17[q][35:17];
    shift_s18 <= shift_s17;
    top_p_s18 <= top_p_s17;
    neg_s18 <= neg_s17;
    zero_s18 <= zero_s17;
    fit_ok_s18 <= fit_ok_s17;
    ratio_ok_s18 <= ratio_ok_s17;
  end

  // ---------------------------------------------------------------
  // s19 renormalization of mX, final shift count
  // ---------------------------------------------------------------

  logic [QUOTIENTS-1:0][16:0] mant_x_s19;
  logic [QUOTIENTS-1:0][7:0]  shift_s19;
  logic                       top_p_s19;
  logic [QUOTIENTS-1:0]       top_x_s19;
  logic                       neg_s19;
  logic [QUOTIENTS-1:0]       zero_s19;
  logic                       fit_ok_s19;
  logic                       ratio_ok_s19;

  always_ff @(posedge clk_math[19]) begin
    for (int q = 0; q < QUOTIENTS; q++) begin
      mant_x_s19[q] <= prod_x_s18[q][18] ? prod_x_s18[q][17:1] : prod_x_s18[q][16:0];
      top_x_s19[q] <= prod_x_s18[q][18];
    end
    shift_s19 <= shift_s18;
    top_p_s19 <= top_p_s18;
    neg_s19 <= neg_s18;
    zero_s19 <= zero_s18;
    fit_ok_s19 <= fit_ok_s18;
    ratio_ok_s19 <= ratio_ok_s18;
  end

  // ---------------------------------------------------------------
  // s20 and s21 quotient terms wait for the reciprocal
  // ---------------------------------------------------------------

  logic [QUOTIENTS-1:0][16:0] mant_x_s20, mant_x_s21;
  logic [QUOTIENTS-1:0][7:0]  shift_s20, shift_s21;
  logic                       top_p_s20, top_p_s21;
  logic [QUOTIENTS-1:0]       top_x_s20, top_x_s21;
  logic                       neg_s20, neg_s21;
  logic [QUOTIENTS-1:0]       zero_s20, zero_s21;
  logic                       fit_ok_s20, fit_ok_s21;
  logic                       ratio_ok_s20, ratio_ok_s21;

  always_ff @(posedge clk_math[20]) begin
    mant_x_s20 <= mant_x_s19;
    shift_s20 <= shift_s19;
    top_p_s20 <= top_p_s19;
    top_x_s20 <= top_x_s19;
    neg_s20 <= neg_s19;
    zero_s20 <= zero_s19;
    fit_ok_s20 <= fit_ok_s19;
    ratio_ok_s20 <= ratio_ok_s19;
  end

  always_ff @(posedge clk_math[21]) begin
    mant_x_s21 <= mant_x_s20;
    shift_s21 <= shift_s20;
    top_p_s21 <= top_p_s20;
    top_x_s21 <= top_x_s20;
    neg_s21 <= neg_s20;
    zero_s21 <= zero_s20;
    fit_ok_s21 <= fit_ok_s20;
    ratio_ok_s21 <= ratio_ok_s20;
  end

  // ---------------------------------------------------------------
  // s22 partial products of u = mX * y
  // ---------------------------------------------------------------

  logic [QUOTIENTS-1:0][26:0] part_u_low_s22;
  logic [QUOTIENTS-1:0][26:0] part_u_high_s22;
  logic [QUOTIENTS-1:0][7:0]  shift_s22;
  logic                       top_p_s22;
  logic [QUOTIENTS-1:0]       top_x_s22;
  logic                       neg_s22;
  logic [QUOTIENTS-1:0]       zero_s22;
  logic                       fit_ok_s22;
  logic                       ratio_ok_s22;

  logic [QUOTIENTS-1:0][17:0] mant_x_full_s21;

  always_comb begin
    for (int q = 0; q < QUOTIENTS; q++)
      mant_x_full_s21[q] = {1'b1, mant_x_s21[q]};
  end

  always_ff @(posedge clk_math[22]) begin
    for (int q = 0; q < QUOTIENTS; q++) begin
      part_u_low_s22[q] <= 27'(recip_s21) * 27'(mant_x_full_s21[q][8:0]);
      part_u_high_s22[q] <= 27'(recip_s21) * 27'(mant_x_full_s21[q][17:9]);
    end
    shift_s22 <= shift_s21;
    top_p_s22 <= top_p_s21;
    top_x_s22 <= top_x_s21;
    neg_s22 <= neg_s21;
    zero_s22 <= zero_s21;
    fit_ok_s22 <= fit_ok_s21;
    ratio_ok_s22 <= ratio_ok_s21;
  end

  // ---------------------------------------------------------------
  // s23 u
  // ---------------------------------------------------------------

  logic [QUOTIENTS-1:0][35:0] prod_u_s23;
  logic [QUOTIENTS-1:0][7:0]  shift_s23;
  logic                       top_p_s23;
  logic [QUOTIENTS-1:0]       top_x_s23;
  logic                       neg_s23;
  logic [QUOTIENTS-1:0]       zero_s23;
  logic                       fit_ok_s23;
  logic                       ratio_ok_s23;

  always_ff @(posedge clk_math[23]) begin
    for (int q = 0; q < QUOTIENTS; q++)
      prod_u_s23[q] <= 36'(part_u_low_s22[q]) + {part_u_high_s22[q], 9'd0};
    shift_s23 <= shift_s22;
    top_p_s23 <= top_p_s22;
    top_x_s23 <= top_x_s22;
    neg_s23 <= neg_s22;
    zero_s23 <= zero_s22;
    fit_ok_s23 <= fit_ok_s22;
    ratio_ok_s23 <= ratio_ok_s22;
  end

  // ---------------------------------------------------------------
  // s24 final shift by multiples of eight
  // ---------------------------------------------------------------

  // u lies in [2^34 - 2^17, 2^36) for every reciprocal, so a shift to the
  // left always saturates and is not built. A shift of zero saturates
  // through the bits above the limit. The shift is split at its three low
  // bits, and the bits above the 26 that s25 still needs fold into one
  // overflow flag.
  //
  // The top bits of P and mX join the shift count s = eX - eP - 35 + F
  // only here, and s25 forms the three low bits of the count again from
  // the same terms.

  logic [QUOTIENTS-1:0][25:0] coarse_s24;
  logic [QUOTIENTS-1:0][2:0]  low_s24;
  logic                       top_p_s24;
  logic [QUOTIENTS-1:0]       top_x_s24;
  logic [QUOTIENTS-1:0]       over_s24;
  logic                       neg_s24;
  logic [QUOTIENTS-1:0]       zero_s24;
  logic                       fit_ok_s24;
  logic                       ratio_ok_s24;

  logic [QUOTIENTS-1:0][7:0]  count_s23;
  logic [QUOTIENTS-1:0][5:0]  amount_s23;
  logic [QUOTIENTS-1:0][35:0] coarse_s23;

  always_comb begin
    for (int q = 0; q < QUOTIENTS; q++) begin
      count_s23[q] = shift_s23[q] + 8'(top_p_s23) - 8'(top_x_s23[q]);
      amount_s23[q] = count_s23[q][7:6] == 2'b00 ? count_s23[q][5:0] : 6'd63;
      coarse_s23[q] = prod_u_s23[q] >> {amount_s23[q][5:3], 3'b000};
    end
  end

  always_ff @(posedge clk_math[24]) begin
    for (int q = 0; q < QUOTIENTS; q++) begin
      coarse_s24[q] <= coarse_s23[q][25:0];
      low_s24[q] <= shift_s23[q][2:0];
      over_s24[q] <= count_s23[q][7] || coarse_s23[q][35:26] != 10'd0;
    end
    top_p_s24 <= top_p_s23;
    top_x_s24 <= top_x_s23;
    neg_s24 <= neg_s23;
    zero_s24 <= zero_s23;
    fit_ok_s24 <= fit_ok_s23;
    ratio_ok_s24 <= ratio_ok_s23;
  end

  // ---------------------------------------------------------------
  // s25 last shift steps, kR, kG and kB complete
  // ---------------------------------------------------------------

  // The colors are never negative, so their results are complete here.
  // wq leaves with the three shifted bits above its limit, the higher ones
  // folded into its overflow flag, and is saturated in s26, next to its
  // sign.

  logic [21:0]                mag_w_s25;
  logic                       over_w_s25;
  logic                       neg_s25;
  logic                       zero_w_s25;
  logic [2:0][17:0]           k_s25;
  logic                       fit_ok_s25;
  logic                       ratio_ok_s25;

  logic [QUOTIENTS-1:0][2:0]  fine_s24;
  logic [QUOTIENTS-1:0][25:0] shifted_s24;
  logic [QUOTIENTS-1:0]       above_s24;

  // A count clamped to 63 leaves a zero coarse value, so the unclamped low
  // bits serve as well.
  always_comb begin
    for (int q = 0; q < QUOTIENTS; q++) begin
      fine_s24[q] = low_s24[q] + 3'(top_p_s24) - 3'(top_x_s24[q]);
      shifted_s24[q] = coarse_s24[q] >> fine_s24[q];
      above_s24[q] = over_s24[q] || (shifted_s24[q] >> LIMIT_BITS[q]) != 26'd0;
    end
  end

  always_ff @(posedge clk_math[25]) begin
    mag_w_s25 <= shifted_s24[0][21:0];
    over_w_s25 <= over_s24[0] || shifted_s24[0][25:22] != 4'd0;
    neg_s25 <= neg_s24;
    zero_w_s25 <= zero_s24[0];
    for (int c = 0; c < 3; c++) begin
      if (zero_s24[1+c])
        k_s25[c] <= '0;
      else if (above_s24[1+c])
        k_s25[c] <= '1;
      else
        k_s25[c] <= shifted_s24[1+c][17:0];
    end
    fit_ok_s25 <= fit_ok_s24;
    ratio_ok_s25 <= ratio_ok_s24;
  end

  // ---------------------------------------------------------------
  // s26 saturation and sign of wq
  // ---------------------------------------------------------------

  logic [18:0] limited_w_s25;

  assign limited_w_s25 = over_w_s25 || mag_w_s25[21:19] != 3'd0 ? 19'h7ffff : mag_w_s25[18:0];

  always_ff @(posedge clk_math[26]) begin
    if (zero_w_s25)
      wq_s26 <= '0;
    else if (neg_s25)
      wq_s26 <= -20'(limited_w_s25);
    else
      wq_s26 <= 20'(limited_w_s25);
    k_r_s26 <= k_s25[0];
    k_g_s26 <= k_s25[1];
    k_b_s26 <= k_s25[2];
    fit_ok_s26 <= fit_ok_s25;
    ratio_ok_s26 <= ratio_ok_s25;
  end

endmodule
