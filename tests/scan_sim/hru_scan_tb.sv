// ---------------------------------------------------------------
// hru_scan_tb.sv    Shift test of every scan chain
// ---------------------------------------------------------------

`timescale 1ns/1ps

module hru_scan_tb;

  `include "chains.svh"

  localparam int  CHAINS     = 16;
  localparam real PERIOD_NS  = 5.0;
  localparam int  PATTERN    = 200;
  localparam int  MAX_LENGTH = 1400;
  localparam int  SHIFTS     = MAX_LENGTH + PATTERN;

  // ---------------------------------------------------------------
  // Clocks, both in shift at the same period and phase
  // ---------------------------------------------------------------

  logic clk = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ---------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------

  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  hru dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .pclk       (clk),
    .presetn    (1'b1),
    .in_valid   (1'b0),
    .in_ready   (),
    .in_sof     (1'b0),
    .in_eol     (1'b0),
    .in_eof     (1'b0),
    .in_r       (24'h0),
    .in_g       (24'h0),
    .in_b       (24'h0),
    .in_w       (24'h0),
    .out_valid  (),
    .out_ready  (1'b0),
    .out_sof    (),
    .out_eol    (),
    .out_eof    (),
    .out_r      (),
    .out_g      (),
    .out_b      (),
    .out_w      (),
    .apb_addr   (12'h0),
    .apb_sel    (1'b0),
    .apb_enable (1'b0),
    .apb_write  (1'b0),
    .apb_wdata  (32'h0),
    .apb_rdata  (),
    .apb_ready  (),
    .apb_slverr (),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------
  // Pattern and check
  // ---------------------------------------------------------------

  bit [PATTERN-1:0] pattern [CHAINS];
  int errors [CHAINS];
  int compared [CHAINS];
  int failed_chains;

  // Bit k of a chain enters at rising edge k and leaves after edge
  // k + length - 1, inverted once for each inverting cell on the way.
  initial begin
    logic [31:0] lfsr;
    lfsr = 32'hc0ffee11;
    for (int c = 0; c < CHAINS; c++) begin
      if (CHAIN_LENGTH[c] > MAX_LENGTH)
        $fatal(1, "chain %0d holds %0d flops, more than %0d", c, CHAIN_LENGTH[c], MAX_LENGTH);
      for (int k = 0; k < PATTERN; k++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[c][k] = lfsr[0];
      end
      errors[c]   = 0;
      compared[c] = 0;
    end

    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = shift < PATTERN ? pattern[c][shift] : 1'b0;
      @(posedge clk);
      #(PERIOD_NS / 2.0);
      for (int c = 0; c < CHAINS; c++) begin
        int k;
        k = shift - CHAIN_LENGTH[c] + 1;
        if (k >= 0 && k < PATTERN) begin
          compared[c]++;
          if (scan_out[c] !== (pattern[c][k] ^ CHAIN_INVERTS[c])) begin
            if (errors[c] < 3)
              $display("chain %0d, bit %0d: scan_out %b, expected %b", c, k, scan_out[c],
                       pattern[c][k] ^ CHAIN_INVERTS[c]);
            errors[c]++;
          end
        end
      end
    end

    failed_chains = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (compared[c] != PATTERN || errors[c] != 0) begin
        failed_chains++;
        $display("chain %0d: %0d flops, %0d of %0d bits wrong", c, CHAIN_LENGTH[c], errors[c], compared[c]);
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN SIM PASS %0d chains, %0d bits each", CHAINS, PATTERN);
    end else begin
      $display("SCAN SIM FAIL %0d chains", failed_chains);
      $error("scan shift simulation failed");
    end
    $finish;
  end

endmodule
