// ---------------------------------------------------------------
// hru_recip.sv    Reciprocal seed table and Newton step
// ---------------------------------------------------------------

module hru_recip (
  input  logic        clk_s17, clk_s18, clk_s19, clk_s20, clk_s21,
  input  logic [16:0] mant_s16,
  output logic [17:0] recip_s21
);

  // The mantissa and the seed both carry an implied leading one (bit 17):
  // every seed lies in [2^17, 2^18), so only the fraction is stored.

  // ---------------------------------------------------------------
  // Seed table
  // ---------------------------------------------------------------

  function automatic logic [127:0][16:0] seed_values();
    logic [63:0] quotient;
    for (int i = 0; i < 128; i++) begin
      quotient = (64'd1 << 36) / (64'd131072 + 64'd1024 * 64'(i) + 64'd512);
      seed_values[i] = 17'((quotient + 64'd1) >> 1);
    end
  endfunction

  localparam logic [127:0][16:0] SEED = seed_values();

  // ---------------------------------------------------------------
  // s17 seed lookup, first six bits of t = mant * seed
  // ---------------------------------------------------------------

  logic [16:0] seed_s17;
  logic [10:0] mant_high_s17;
  logic [23:0] prod_t_s17;

  logic [16:0] seed_s16;

  assign seed_s16 = SEED[mant_s16[16:10]];

  always_ff @(posedge clk_s17) begin
    seed_s17 <= seed_s16;
    mant_high_s17 <= mant_s16[16:6];
    prod_t_s17 <= 24'({1'b1, seed_s16}) * 24'(mant_s16[5:0]);
  end

  // ---------------------------------------------------------------
  // s18 error term d = 2^35 - t
  // ---------------------------------------------------------------

  // Only t mod 2^28 is formed, because 2^35 - t lies within +/-2^27 for
  // every table entry.

  logic [16:0] seed_s18;
  logic [27:0] error_s18;

  logic [21:0] prod_t_high_s17;

  assign prod_t_high_s17 = 22'({1'b1, seed_s17}) * 22'({1'b1, mant_high_s17});

  always_ff @(posedge clk_s18) begin
    seed_s18 <= seed_s17;
    error_s18 <= 28'd0 - {prod_t_high_s17, 6'd0} - 28'(prod_t_s17);
  end

  // ---------------------------------------------------------------
  // s19 to s21 seed * d in three parts, then y = seed + ((seed * d) >> 35)
  // ---------------------------------------------------------------

  // y stays within [2^17 - 1, 2^18 - 4] for every mantissa, so the clamp
  // to 2^18 - 1 of the arithmetic is not built. The unit testbench sweeps
  // all 2^17 mantissas.

  logic [16:0] seed_s19;
  logic [17:0] error_high_s19;
  logic [27:0] corr_s19;

  always_ff @(posedge clk_s19) begin
    seed_s19 <= seed_s18;
    error_high_s19 <= error_s18[27:10];
    corr_s19 <= 28'({1'b1, seed_s18}) * 28'(error_s18[9:0]);
  end

  logic [16:0] seed_s20;
  logic [8:0]  error_high_s20;
  logic [37:0] corr_s20;

  always_ff @(posedge clk_s20) begin
    seed_s20 <= seed_s19;
    error_high_s20 <= error_high_s19[17:9];
    corr_s20 <= {1'b0, 27'({1'b1, seed_s19}) * 27'(error_high_s19[8:0]), 10'd0} + 38'(corr_s19);
  end

  logic signed [27:0] corr_top_s20;
  logic signed [54:0] newton_s20;

  assign corr_top_s20 = $signed({2'b01, seed_s20}) * $signed(error_high_s20);
  assign newton_s20 = $signed({3'b001, seed_s20, 35'd0})
                    + $signed({{8{corr_top_s20[27]}}, corr_top_s20, 19'd0})
                    + $signed({17'd0, corr_s20});

  always_ff @(posedge clk_s21) recip_s21 <= newton_s20[52:35];

endmodule
