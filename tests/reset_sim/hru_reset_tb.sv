// ---------------------------------------------------------------
// hru_reset_tb.sv    Four-state reset test of the netlist
// ---------------------------------------------------------------

`timescale 1ns/1ps

module hru_reset_tb;

  `include "hru_tb_defs.svh"

  localparam real CLK_NS  = 0.709;
  localparam real PCLK_NS = 10.0;

  // bounds after both resets for the automatic load to raise in_ready
  localparam int LOAD_PCLK = 40;

  // ---------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------

  logic clk  = 1'b0;
  logic pclk = 1'b0;

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #1.3;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // ---------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------

  logic        rst_n   = 1'b0;
  logic        presetn = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic        out_sof;
  logic        out_eol;
  logic        out_eof;
  logic [27:0] out_r;
  logic [27:0] out_g;
  logic [27:0] out_b;
  logic [27:0] out_w;
  logic [11:0] apb_addr   = '0;
  logic        apb_sel    = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write  = 1'b0;
  logic [31:0] apb_wdata  = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic [15:0] scan_out;

  hru dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_sof     (1'b0),
    .in_eol     (1'b0),
    .in_eof     (1'b0),
    .in_r       (24'h0),
    .in_g       (24'h0),
    .in_b       (24'h0),
    .in_w       (24'h0),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_sof    (out_sof),
    .out_eol    (out_eol),
    .out_eof    (out_eof),
    .out_r      (out_r),
    .out_g      (out_g),
    .out_b      (out_b),
    .out_w      (out_w),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (16'h0),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------

  int errors   = 0;
  bit checking = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (errors >= 20)
      finish_run();
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("RESET SIM PASS");
    end else begin
      $display("RESET SIM FAIL %0d errors", errors);
      $error("reset simulation failed");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------
  // Control outputs, sampled just before each rising edge
  // ---------------------------------------------------------------

  always @(negedge clk)
    if (checking) begin
      #(CLK_NS / 4.0);
      if ($isunknown({in_ready, out_valid, out_sof, out_eol, out_eof}))
        fail($sformatf("core control output unknown: in_ready %b out_valid %b out_sof %b out_eol %b out_eof %b",
                       in_ready, out_valid, out_sof, out_eol, out_eof));
    end

  always @(negedge pclk)
    if (checking) begin
      #1.0;
      if ($isunknown({apb_ready, apb_slverr}))
        fail($sformatf("APB control output unknown: apb_ready %b apb_slverr %b", apb_ready, apb_slverr));
    end

  // ---------------------------------------------------------------
  // APB read
  // ---------------------------------------------------------------

  task automatic apb_read(input logic [11:0] addr, input logic [31:0] expected);
    int waits;
    @(negedge pclk);
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_addr   = addr;
    @(negedge pclk);
    apb_enable = 1'b1;
    waits = 0;
    #1.0;
    while (apb_ready !== 1'b1 && waits < APB_WAIT_LIMIT) begin
      @(negedge pclk);
      #1.0;
      waits++;
    end
    if (apb_ready !== 1'b1)
      fail($sformatf("APB read of 0x%03x: no apb_ready", addr));
    else if ($isunknown(apb_rdata) || apb_slverr !== 1'b0)
      fail($sformatf("APB read of 0x%03x: apb_rdata %h apb_slverr %b", addr, apb_rdata, apb_slverr));
    else if (apb_rdata !== expected)
      fail($sformatf("APB read of 0x%03x: 0x%08x, expected 0x%08x", addr, apb_rdata, expected));
    @(posedge pclk);
    #0.5;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
  endtask

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------

  int core_cycles;
  int apb_cycles;

  initial begin
    if (!$value$plusargs("core_reset_clk=%d", core_cycles))
      core_cycles = CORE_RESET_CLK;
    if (!$value$plusargs("apb_reset_pclk=%d", apb_cycles))
      apb_cycles = APB_RESET_PCLK;
    $display("rst_n low for %0d clk cycles, presetn low for %0d pclk cycles", core_cycles, apb_cycles);

    // both resets from time 0, each released after its own length
    fork
      begin
        repeat (core_cycles) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (apb_cycles) @(negedge pclk);
        presetn = 1'b1;
      end
    join

    // ports closed while the logic is still in reset
    checking = 1;
    #0.1;
    if (in_ready !== 1'b0 || out_valid !== 1'b0 || apb_ready !== 1'b0)
      fail($sformatf("at the end of both resets: in_ready %b out_valid %b apb_ready %b",
                     in_ready, out_valid, apb_ready));

    // reset values through the register file
    apb_read(REG_ID, ID_VALUE);
    apb_read(12'h008, 32'h0000_0400);
    apb_read(REG_STATUS, 32'h0);
    apb_read(REG_FRAMES, 32'h0);

    // the automatic load opens the input port
    for (int waited = 0; waited < LOAD_PCLK && in_ready !== 1'b1; waited++)
      @(negedge pclk);
    if (in_ready !== 1'b1)
      fail("in_ready not high after the automatic load");
    repeat (10) @(negedge pclk);
    apb_read(REG_COMMIT, 32'h0);
    finish_run();
  end

  initial begin
    #5000.0;
    fail("watchdog");
    finish_run();
  end

endmodule
