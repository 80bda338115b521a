// ---------------------------------------------------------------
// hru_clock_gate.sv    Integrated clock gate cell with test enable
// ---------------------------------------------------------------

module hru_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);

  // The kit cell is instantiated so that synthesis keeps a real ICG. Its
  // latch is transparent while clk is low.
  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (clk_gated)
  );

endmodule
