// ---------------------------------------------------------------
// hru_sram.sv    Line SRAM macro with access clock gate
// ---------------------------------------------------------------

module hru_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic clk_macro;

  // The gate has no reset term, so the macro is clocked only on an access.
  hru_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .clk_gated   (clk_macro)
  );

  fakeram7_256x256 u_macro (
    .clk     (clk_macro),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
