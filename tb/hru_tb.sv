// ---------------------------------------------------------------
// hru_tb.sv    Self-checking top-level testbench
// ---------------------------------------------------------------

`timescale 1ns/1ps

module hru_tb;

  localparam int LANES = 2;

  // ---------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------

  real  period_ns;
  real  sample_ns;
  logic clk;
  logic pclk;
  longint cycle;
  longint pclk_cycle;

  // Both halves are whole picoseconds, so the period is exact.
  real  high_ns;
  real  low_ns;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.709;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns   = real'(period_ps / 2) / 1000.0;
    low_ns    = real'(period_ps - period_ps / 2) / 1000.0;
    sample_ns = real'(period_ps / 4) / 1000.0;
    clk = 1'b0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // APB clock starts on an odd phase against clk
  initial begin
    pclk = 1'b0;
    #3.217;
    forever begin
      #5.0;
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
    end
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  initial pclk_cycle = 0;
  always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;

  // ---------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------

  logic                   rst_n;
  logic                   presetn;
  logic                   in_valid;
  logic                   in_ready;
  logic                   in_sof;
  logic                   in_eol;
  logic                   in_eof;
  logic [12*LANES-1:0]    in_r;
  logic [12*LANES-1:0]    in_g;
  logic [12*LANES-1:0]    in_b;
  logic [12*LANES-1:0]    in_w;
  logic                   out_valid;
  logic                   out_ready;
  logic                   out_sof;
  logic                   out_eol;
  logic                   out_eof;
  logic [14*LANES-1:0]    out_r;
  logic [14*LANES-1:0]    out_g;
  logic [14*LANES-1:0]    out_b;
  logic [14*LANES-1:0]    out_w;
  logic [11:0]            apb_addr;
  logic                   apb_sel;
  logic                   apb_enable;
  logic                   apb_write;
  logic [31:0]            apb_wdata;
  logic [31:0]            apb_rdata;
  logic                   apb_ready;
  logic                   apb_slverr;
  logic                   scan_en;
  logic                   scan_mode;
  logic [15:0]            scan_in;
  logic [15:0]            scan_out;

  hru dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_sof     (in_sof),
    .in_eol     (in_eol),
    .in_eof     (in_eof),
    .in_r       (in_r),
    .in_g       (in_g),
    .in_b       (in_b),
    .in_w       (in_w),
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
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  assign scan_en   = 1'b0;
  assign scan_mode = 1'b0;
  assign scan_in   = '0;

  `include "hru_tb_defs.svh"

  // ---------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------

  localparam int IN_DEPTH   = 8192;
  localparam int OUT_DEPTH  = 8192;
  localparam int PROGRAM_DEPTH = 1024;
  localparam int SEGMENT_DEPTH  = 64;

  logic [98:0]  in_mem   [IN_DEPTH];
  logic [114:0] out_mem  [OUT_DEPTH];
  logic [127:0] program_mem [PROGRAM_DEPTH];
  logic [319:0] segment_mem  [SEGMENT_DEPTH];
  int           segment_total;
  string        test_name;

  function automatic int segment_field(int k, int index);
    return int'(segment_mem[k][319 - 32*index -: 32]);
  endfunction

  function automatic int segment_program_first(int k);  return segment_field(k, 0); endfunction
  function automatic int segment_program_count(int k);  return segment_field(k, 1); endfunction
  function automatic int segment_in_first(int k);    return segment_field(k, 2); endfunction
  function automatic int segment_in_count(int k);    return segment_field(k, 3); endfunction
  function automatic int segment_out_first(int k);   return segment_field(k, 4); endfunction
  function automatic int segment_out_count(int k);   return segment_field(k, 5); endfunction
  function automatic int segment_flags(int k);       return segment_field(k, 6); endfunction
  function automatic int segment_alternative_first(int k);   return segment_field(k, 8); endfunction

  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/", name};
    for (int i = 0; i < SEGMENT_DEPTH; i++)
      segment_mem[i] = '1;
    $readmemh({base, ".in.hex"}, in_mem);
    $readmemh({base, ".out.hex"}, out_mem);
    $readmemh({base, ".program.hex"}, program_mem);
    $readmemh({base, ".segments.hex"}, segment_mem);
    segment_total = 0;
    while (segment_total < SEGMENT_DEPTH && segment_mem[segment_total] != '1)
      segment_total++;
    if (segment_total == 0)
      fail($sformatf("no segments in %s.segments.hex", base));
  endtask

  // ---------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------

  int errors = 0;
  bit finished = 0;
  bit trace;

  initial trace = $test$plusargs("trace");

  always @(rst_n)
    if (trace)
      $display("trace %0.3f ns cycle %0d: rst_n %0d", $realtime, cycle, rst_n);

  task automatic fail(input string text);
    if (finished)
      return;
    errors++;
    $display("ERROR at %0.3f ns, clk cycle %0d: %s", $realtime, cycle, text);
    if (errors >= 20)
      finish_run();
  endtask

  task automatic finish_run();
    if (!finished) begin
      finished = 1;
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $finish;
    end
  endtask

  // ---------------------------------------------------------------
  // Traffic policies
  // ---------------------------------------------------------------

  logic [31:0] lfsr;

  function automatic logic [31:0] next_random();
    for (int i = 0; i < 7; i++)
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr;
  endfunction

  bit in_gaps;
  bit out_drops;
  int in_gap_left;
  int out_drop_left;

  // ---------------------------------------------------------------
  // Input driver
  // ---------------------------------------------------------------

  int     in_ptr;
  int     in_end;
  bit     in_take;
  bit     driver_on;
  longint in_cycle [IN_DEPTH];

  task automatic drive_beat(input logic [98:0] beat);
    in_sof = beat[98];
    in_eol = beat[97];
    in_eof = beat[96];
    for (int lane = 0; lane < LANES; lane++) begin
      in_r[12*lane +: 12] = beat[48*lane +: 12];
      in_g[12*lane +: 12] = beat[48*lane + 12 +: 12];
      in_b[12*lane +: 12] = beat[48*lane + 24 +: 12];
      in_w[12*lane +: 12] = beat[48*lane + 36 +: 12];
    end
  endtask

  // ---------------------------------------------------------------
  // Output monitor
  // ---------------------------------------------------------------

  int           out_ptr;
  int           out_limit;
  bit           out_take;
  bit           monitor_on;
  bit           out_ready_level;
  logic [114:0] out_word_taken;
  longint       out_cycle [OUT_DEPTH];

  // either of two expected sets, after a reset that may drop a commit
  int           alternative_offset = 0;
  bit           primary_ok         = 1;
  bit           alternative_ok     = 1;

  // stall statistics
  logic [2:0]   ready_history = '0;
  int           ready_blips   = 0;
  int           ready_stalls  = 0;
  int           input_waits   = 0;

  function automatic logic [114:0] out_word();
    logic [114:0] word;
    word[114] = out_sof;
    word[113] = out_eol;
    word[112] = out_eof;
    for (int lane = 0; lane < LANES; lane++) begin
      word[56*lane +: 14]      = out_r[14*lane +: 14];
      word[56*lane + 14 +: 14] = out_g[14*lane +: 14];
      word[56*lane + 28 +: 14] = out_b[14*lane +: 14];
      word[56*lane + 42 +: 14] = out_w[14*lane +: 14];
    end
    return word;
  endfunction

  function automatic string pair_text(input logic [114:0] word);
    return $sformatf("sof %0d eol %0d eof %0d lane0 R %0d G %0d B %0d W %0d lane1 R %0d G %0d B %0d W %0d",
                     word[114], word[113], word[112],
                     word[13:0], word[27:14], word[41:28], word[55:42],
                     word[69:56], word[83:70], word[97:84], word[111:98]);
  endfunction

  // ---------------------------------------------------------------
  // Pixel ports, driven on the falling edge of clk
  // ---------------------------------------------------------------

  // Inputs change at the falling edge and the handshake is sampled a
  // quarter period later, so a transfer seen here completes at the next
  // rising edge.
  initial begin
    in_valid  = 1'b0;
    drive_beat('0);
    out_ready = 1'b0;
    in_take   = 1'b0;
    out_take  = 1'b0;
    forever begin
      @(negedge clk);

      if (in_take) begin
        if (trace)
          $display("trace %0.3f ns cycle %0d: pair %0d taken, sof %0d eol %0d eof %0d",
                   $realtime, cycle, in_ptr, in_sof, in_eol, in_eof);
        in_cycle[in_ptr] = cycle;
        in_ptr++;
      end
      if (out_take) begin
        check_output(cycle);
      end

      // a raised in_valid stays until its pair is taken
      if (!in_valid || in_take) begin
        in_valid = 1'b0;
        if (driver_on && in_ptr < in_end) begin
          if (in_gaps && in_gap_left > 0) begin
            in_gap_left--;
          end else begin
            in_valid = 1'b1;
            drive_beat(in_mem[in_ptr]);
            if (in_gaps)
              pick_gap();
          end
        end
      end

      if (out_drops) begin
        if (out_drop_left > 0) begin
          out_drop_left--;
          out_ready = 1'b0;
        end else begin
          out_ready = 1'b1;
          pick_drop();
        end
      end else begin
        out_ready = out_ready_level;
      end

      #(sample_ns);
      if (out_valid && monitor_on) begin
        ready_history = {ready_history[1:0], out_ready};
        if (ready_history == 3'b101)
          ready_blips++;
        if (!out_ready)
          ready_stalls++;
      end
      if (in_valid && !in_ready && driver_on)
        input_waits++;
      in_take  = in_valid && in_ready;
      out_take = out_valid && out_ready && monitor_on;
      if (out_take)
        out_word_taken = out_word();
    end
  end

  task automatic pick_gap();
    logic [31:0] value;
    value = next_random();
    if (value[3:0] == 4'd0)
      in_gap_left = 1;
    else if (value[9:4] == 6'd0)
      in_gap_left = 8 + int'(value[15:10]);
    else if (value[12:10] == 3'd0)
      in_gap_left = 2;
  endtask

  task automatic pick_drop();
    logic [31:0] value;
    value = next_random();
    if (value[2:0] == 3'd0)
      out_drop_left = 1;
    else if (value[9:3] == 7'd0)
      out_drop_left = 10 + int'(value[16:10]);
    else if (value[12:10] == 3'd1)
      out_drop_left = 3;
  endtask

  task automatic check_output(input longint at_cycle);
    logic [114:0] word;
    word = out_word_taken;
    if (trace)
      $display("trace %0.3f ns cycle %0d: output %0d left, %s", $realtime, at_cycle, out_ptr, pair_text(word));
    if (out_ptr >= out_limit) begin
      fail($sformatf("unexpected output pair: %s", pair_text(word)));
    end else begin
      if (alternative_offset != 0) begin
        // either settings may be in use, but one of them for every pair
        if (word !== out_mem[out_ptr])
          primary_ok = 0;
        if (word !== out_mem[out_ptr + alternative_offset])
          alternative_ok = 0;
        if (!primary_ok && !alternative_ok)
          fail($sformatf("output pair %0d matches neither settings:\n    got      %s\n    expected %s\n    or       %s",
                         out_ptr, pair_text(word), pair_text(out_mem[out_ptr]),
                         pair_text(out_mem[out_ptr + alternative_offset])));
      end else if (word !== out_mem[out_ptr]) begin
        fail($sformatf("output pair %0d:\n    got      %s\n    expected %s",
                       out_ptr, pair_text(word), pair_text(out_mem[out_ptr])));
      end
      out_cycle[out_ptr] = at_cycle;
      out_ptr++;
    end
  endtask

  // ---------------------------------------------------------------
  // APB master, driven on the falling edge of pclk
  // ---------------------------------------------------------------

  initial begin
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_addr   = '0;
    apb_wdata  = '0;
  end

  // The bus is released just after the completing edge, so transfers
  // follow back to back at two pclk cycles each.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr);
    int waits;
    @(negedge pclk);
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = addr;
    apb_wdata  = write ? wdata : 32'h0;
    @(negedge pclk);
    apb_enable = 1'b1;
    waits = 0;
    forever begin
      #1.0;
      if (apb_ready === 1'b1)
        break;
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB %s at 0x%03x: no apb_ready", write ? "write" : "read", addr));
        break;
      end
      @(negedge pclk);
    end
    rdata  = apb_rdata;
    slverr = apb_slverr;
    @(posedge pclk);
    #0.5;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
  endtask

  task automatic apb_store(input logic [11:0] addr, input logic [31:0] data, input bit expect_error);
    logic [31:0] rdata;
    bit slverr;
    apb_access(1'b1, addr, data, rdata, slverr);
    if (slverr !== expect_error)
      fail($sformatf("APB write 0x%08x to 0x%03x: apb_slverr %0d, expected %0d",
                     data, addr, slverr, expect_error));
  endtask

  task automatic apb_load(input logic [11:0] addr, output logic [31:0] data, output bit slverr);
    apb_access(1'b0, addr, 32'h0, data, slverr);
  endtask

  task automatic apb_check(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                           input bit expect_error);
    logic [31:0] data;
    bit slverr;
    apb_load(addr, data, slverr);
    if (slverr !== expect_error)
      fail($sformatf("APB read of 0x%03x: apb_slverr %0d, expected %0d", addr, slverr, expect_error));
    else if (expect_error && data != 0)
      fail($sformatf("APB read of 0x%03x with apb_slverr: data 0x%08x, expected 0", addr, data));
    else if (!expect_error && ((data ^ expected) & mask) != 0)
      fail($sformatf("APB read of 0x%03x: 0x%08x, expected 0x%08x under mask 0x%08x",
                     addr, data, expected, mask));
  endtask

  // Polling is bounded, so a handshake that never returns fails the run.
  task automatic apb_poll(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    bit slverr;
    for (int attempt = 0; attempt < POLL_LIMIT; attempt++) begin
      apb_load(addr, data, slverr);
      if (!slverr && ((data ^ expected) & mask) == 0)
        return;
    end
    fail($sformatf("APB poll of 0x%03x: 0x%08x never matched 0x%08x under mask 0x%08x",
                   addr, data, expected, mask));
  endtask

  task automatic run_program(input int first, input int count);
    logic [31:0] code;
    logic [31:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    for (int i = first; i < first + count; i++) begin
      {code, addr, data, mask} = program_mem[i];
      if (trace)
        $display("trace %0.3f ns: program entry %0d, operation %0d at 0x%03x, data 0x%08x",
                 $realtime, i, code, addr, data);
      case (code)
        OP_WRITE:     apb_store(addr[11:0], data, 1'b0);
        OP_WRITE_ERR: apb_store(addr[11:0], data, 1'b1);
        OP_READ:      apb_check(addr[11:0], data, mask, 1'b0);
        OP_READ_ERR:  apb_check(addr[11:0], data, mask, 1'b1);
        OP_POLL:      apb_poll(addr[11:0], data, mask);
        OP_WAIT:      repeat (data) @(negedge pclk);
        default:      fail($sformatf("program entry %0d: unknown operation %0d", i, code));
      endcase
    end
  endtask

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------

  initial begin
    rst_n   = 1'b0;
    presetn = 1'b0;
  end

  task automatic core_reset(input int clk_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (clk_cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int pclk_cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (pclk_cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // Both resets are low from the start. RESET_LONG holds both past the
  // longer minimum, RESET_TOGETHER releases each at its own minimum, and the
  // other two release one reset at its minimum while the other stays low
  // for its own minimum after that.
  task automatic power_on_reset(input reset_order_t order);
    rst_n   = 1'b0;
    presetn = 1'b0;
    case (order)
      RESET_TOGETHER: begin
        fork
          begin
            repeat (CORE_RESET_CLK) @(negedge clk);
            rst_n = 1'b1;
          end
          begin
            repeat (APB_RESET_PCLK) @(negedge pclk);
            presetn = 1'b1;
          end
        join
      end
      RESET_CORE_ALONE: begin
        repeat (CORE_RESET_CLK) @(negedge clk);
        rst_n = 1'b1;
        repeat (APB_RESET_PCLK) @(negedge pclk);
        presetn = 1'b1;
      end
      RESET_APB_ALONE: begin
        repeat (APB_RESET_PCLK) @(negedge pclk);
        presetn = 1'b1;
        repeat (CORE_RESET_CLK) @(negedge clk);
        rst_n = 1'b1;
      end
      default: begin
        fork
          begin
            repeat (CORE_RESET_CLK) @(negedge clk);
          end
          begin
            repeat (APB_RESET_PCLK) @(negedge pclk);
          end
        join
        @(negedge pclk);
        presetn = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
      end
    endcase
  endtask

  `include "hru_tb_checks.svh"
  `include "hru_tb_tests.svh"

endmodule
