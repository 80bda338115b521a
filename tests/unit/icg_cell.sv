// ---------------------------------------------------------------
// icg_cell.sv    Clock-gate cell model for unit simulation
// ---------------------------------------------------------------

// Behaviour of the kit cell that hru_clock_gate instantiates: a latch that
// is transparent while CLK is low, then an AND with CLK.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_q;

  always_latch
    if (!CLK)
      open_q = ENA | SE;

  assign GCLK = CLK & open_q;

endmodule
