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
  // s17 seed lookup
  // ---------------------------------------------------------------

  logic [16:0] seed_s17;
  logic [16:0] mant_s17;

  always_ff @(posedge clk_s17) begin
    seed_s17 <= SEED[mant_s16[16:10]];
    mant_s17 <= mant_s16;
  end

  // ---------------------------------------------------------------
  // s18 partial products of t = mant * seed
  // ---------------------------------------------------------------

  // Only t mod 2^28 is formed, because 2^35 - t lies within +/-2^27 for
  // every table entry. The high product therefore keeps 19 bits.

  logic [16:0] seed_s18;
  logic [26:0] part_t_low_s18;
  logic [18:0] part_t_high_s18;

  logic [17:0] seed_full_s17;
  logic [17:0] mant_full_s17;

  assign seed_full_s17 = {1'b1, seed_s17};
  assign mant_full_s17 = {1'b1, mant_s17};

  always_ff @(posedge clk_s18) begin
    seed_s18 <= seed_s17;
    part_t_low_s18 <= 27'(seed_full_s17) * 27'(mant_full_s17[8:0]);
    part_t_high_s18 <= 19'(27'(seed_full_s17) * 27'(mant_full_s17[17:9]));
  end

  // ---------------------------------------------------------------
  // s19 error term d = 2^35 - t
  // ---------------------------------------------------------------

  logic [16:0] seed_s19;
  logic [27:0] error_s19;

  always_ff @(posedge clk_s19) begin
    seed_s19 <= seed_s18;
    error_s19 <= 28'd0 - {part_t_high_s18, 9'd0} - 28'(part_t_low_s18);
  end

  // ---------------------------------------------------------------
  // s20 partial products of seed * d, ten bits of d each
  // ---------------------------------------------------------------

  logic [16:0]        seed_s20;
  logic [17:0]        corr_low_s20;
  logic [27:0]        corr_mid_s20;
  logic signed [25:0] corr_high_s20;

  logic [17:0]        seed_full_s19;

  assign seed_full_s19 = {1'b1, seed_s19};

  always_ff @(posedge clk_s20) begin
    seed_s20 <= seed_s19;
    corr_low_s20 <= 18'((28'(seed_full_s19) * 28'(error_s19[9:0])) >> 10);
    corr_mid_s20 <= 28'(seed_full_s19) * 28'(error_s19[19:10]);
    corr_high_s20 <= $signed({1'b0, seed_full_s19}) * $signed(error_s19[27:20]);
  end

  // ---------------------------------------------------------------
  // s21 y = seed + ((seed * d) >> 35)
  // ---------------------------------------------------------------

  // y stays within [2^17 - 1, 2^18 - 4] for every mantissa, so the clamp
  // to 2^18 - 1 of the arithmetic is not built. The unit testbench sweeps
  // all 2^17 mantissas. The sum is positive and below 2^54, so it is formed
  // modulo 2^54. Bits 9:0 of the low product meet only zeros and carry
  // nothing into the kept bits, so they are not registered.

  logic [53:0] newton_s20;

  assign newton_s20 = {1'b0, 1'b1, seed_s20, 35'd0}
                    + {{8{corr_high_s20[25]}}, corr_high_s20, 20'd0}
                    + {16'd0, corr_mid_s20, 10'd0}
                    + {26'd0, corr_low_s20, 10'd0};

  always_ff @(posedge clk_s21) recip_s21 <= newton_s20[52:35];

endmodule
