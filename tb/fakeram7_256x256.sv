// ---------------------------------------------------------------
// fakeram7_256x256.sv    Behavioral line SRAM for simulation
// ---------------------------------------------------------------

// Accesses of the last clk edge, by macro, for the testbench's check of
// the line store schedule. Slot k of the line store is macro 2k (low
// words) and 2k + 1 (high words).
package hru_sram_probe;

  localparam int MACROS = 10;

  int              macros_found = 0;
  bit [MACROS-1:0] macros_named = '0;
  string           unnamed      = "";
  bit [MACROS-1:0] read_edge    = '0;
  bit [MACROS-1:0] write_edge   = '0;
  bit [MACROS-1:0] unknown_edge = '0;
  logic [7:0]      address_edge [MACROS];

  function automatic int find(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

endpackage

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  import hru_sram_probe::*;

  logic [255:0] mem [256];

  // a write returns the old word
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

  // ---------------------------------------------------------------
  // Access record
  // ---------------------------------------------------------------

  // The macro finds its slot and half in its instance path, which holds
  // u_slotK_lo or u_slotK_hi in the RTL and in a flattened netlist alike.
  int index = -1;

  initial begin
    string path;
    int at;
    path = $sformatf("%m");
    at = find(path, "u_slot");
    if (at >= 0 && at + 9 < path.len() && path.getc(at + 6) >= "0" && path.getc(at + 6) <= "4"
        && (path.substr(at + 7, at + 9) == "_lo" || path.substr(at + 7, at + 9) == "_hi")) begin
      index = 2 * int'(path.getc(at + 6) - "0") + int'(path.substr(at + 7, at + 9) == "_hi");
      if (macros_named[index])
        unnamed = {unnamed, " ", path};
      macros_named[index] = 1'b1;
    end else begin
      unnamed = {unnamed, " ", path};
    end
    macros_found++;
  end

  always @(posedge clk)
    if (index >= 0 && ce_in !== 1'b0) begin
      if (ce_in !== 1'b1 || (we_in !== 1'b0 && we_in !== 1'b1))
        unknown_edge[index] = 1'b1;
      else if (we_in)
        write_edge[index] = 1'b1;
      else
        read_edge[index] = 1'b1;
      address_edge[index] = addr_in;
    end

endmodule
