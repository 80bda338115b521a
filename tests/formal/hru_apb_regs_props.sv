// ---------------------------------------------------------------
// hru_apb_regs_props.sv    Properties of the RECOVERED register
// ---------------------------------------------------------------

module hru_apb_regs_props
  import hru_pkg::*;
(
  input logic        pclk,
  input logic        prst,
  input logic        port_ready,
  input logic [11:0] apb_addr,
  input logic        apb_sel,
  input logic        apb_enable,
  input logic        apb_write,
  input logic [31:0] apb_wdata,
  input logic [31:0] apb_rdata,
  input logic        apb_ready,
  input logic        apb_slverr,
  input logic        snapshot_load,
  input logic [23:0] snapshot_recovered
);

  localparam logic [11:0] ADDR_RECOVERED = 12'h028;
  localparam logic [11:0] ADDR_NEXT      = 12'h02C;

  logic [23:0] loaded;
  logic [23:0] loaded_then;
  logic        read_then;
  logic        write_then;
  logic        unmapped_then;
  logic        first = 1'b1;

  // ---------------------------------------------------------------
  // Reference register and the access of the last setup edge
  // ---------------------------------------------------------------

  always_ff @(posedge pclk) begin
    first <= 1'b0;
    if (prst) begin
      loaded <= '0;
    end
    else if (snapshot_load) begin
      loaded <= snapshot_recovered;
    end
  end

  always_ff @(posedge pclk) begin
    loaded_then   <= loaded;
    read_then     <= ~prst & apb_sel & ~apb_write & (apb_addr == ADDR_RECOVERED);
    write_then    <= ~prst & apb_sel & apb_write & (apb_addr == ADDR_RECOVERED);
    unmapped_then <= ~prst & apb_sel & (apb_addr == ADDR_NEXT);
  end

  // The register file starts in reset.
  always_comb begin
    if (first) begin
      assume (prst);
    end
  end

  // ---------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------

  // A read returns the last snapshot before its setup edge in bits 23:0
  // and 0 above, a write to it is refused, and 0x02C stays unmapped.
  always_comb begin
    if (~first) begin
      if (read_then) begin
        assert (apb_rdata == {8'h00, loaded_then});
        assert (~apb_slverr);
      end
      if (write_then) begin
        assert (apb_slverr);
      end
      if (unmapped_then) begin
        assert (apb_slverr & (apb_rdata == '0));
      end
    end
  end

  always_comb begin
    if (~first) begin
      cover (read_then & loaded_then[23] & loaded_then[0]);
    end
  end

endmodule

bind hru_apb_regs hru_apb_regs_props u_props (.*);
