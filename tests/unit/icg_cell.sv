// ---------------------------------------------------------------
// icg_cell.sv    Clock-gate cell models for simulation
// ---------------------------------------------------------------

// Behaviour of the kit's clock gates: a latch that is transparent while CLK
// is low, then an AND with CLK. The kit models only its RVT gates, and the
// layout resizes the gates and picks their threshold flavour, so every LVT
// and SLVT size that a routed netlist holds is modelled here.
module hru_icg_model (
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

module ICGx1_ASAP7_75t_L  (input logic CLK, ENA, SE, output logic GCLK); hru_icg_model u_gate (.*); endmodule
module ICGx2_ASAP7_75t_L  (input logic CLK, ENA, SE, output logic GCLK); hru_icg_model u_gate (.*); endmodule
module ICGx3_ASAP7_75t_L  (input logic CLK, ENA, SE, output logic GCLK); hru_icg_model u_gate (.*); endmodule
module ICGx4_ASAP7_75t_L  (input logic CLK, ENA, SE, output logic GCLK); hru_icg_model u_gate (.*); endmodule
module ICGx5_ASAP7_75t_L  (input logic CLK, ENA, SE, output logic GCLK); hru_icg_model u_gate (.*); endmodule
module ICGx1_ASAP7_75t_SL (input logic CLK, ENA, SE, output logic GCLK); hru_icg_model u_gate (.*); endmodule
module ICGx2_ASAP7_75t_SL (input logic CLK, ENA, SE, output logic GCLK); hru_icg_model u_gate (.*); endmodule
module ICGx3_ASAP7_75t_SL (input logic CLK, ENA, SE, output logic GCLK); hru_icg_model u_gate (.*); endmodule
module ICGx4_ASAP7_75t_SL (input logic CLK, ENA, SE, output logic GCLK); hru_icg_model u_gate (.*); endmodule
module ICGx5_ASAP7_75t_SL (input logic CLK, ENA, SE, output logic GCLK); hru_icg_model u_gate (.*); endmodule
