// ---------------------------------------------------------------
// hru_tb_tests.svh    Test sequences selected by +test
// ---------------------------------------------------------------

  // ---------------------------------------------------------------
  // Waiting
  // ---------------------------------------------------------------

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_inputs(input int target);
    longint start;
    int seen;
    start = cycle;
    seen = in_ptr;
    while (in_ptr < target) begin
      @(negedge clk);
      if (in_ptr != seen) begin
        seen = in_ptr;
        start = cycle;
      end
      if (cycle - start > STALL_LIMIT) begin
        fail($sformatf("input stalled at pair %0d of %0d", in_ptr, target));
        return;
      end
    end
  endtask

  task automatic wait_outputs(input int target);
    longint start;
    int seen;
    start = cycle;
    seen = out_ptr;
    while (out_ptr < target) begin
      @(negedge clk);
      if (out_ptr != seen) begin
        seen = out_ptr;
        start = cycle;
      end
      if (cycle - start > STALL_LIMIT) begin
        fail($sformatf("output stalled at pair %0d of %0d", out_ptr, target));
        return;
      end
    end
  endtask

  // Outputs must stop once every expected pair has left.
  task automatic check_quiet(input int cycles);
    int count_before;
    count_before = out_ptr;
    out_limit = out_ptr;
    wait_clk(cycles);
    if (out_ptr != count_before)
      fail("output after the last expected pair");
  endtask

  // ---------------------------------------------------------------
  // Segments
  // ---------------------------------------------------------------

  int programs_done;

  // A segment's program runs after the previous segment has drained,
  // unless the segment is marked to overlap, and its pairs follow the
  // program. Both threads walk the segments in order.
  task automatic run_segments(input int first, input int last);
    in_ptr    = segment_in_first(first);
    in_end    = in_ptr;
    out_ptr   = segment_out_first(first);
    out_limit = out_ptr;
    programs_done = first;
    driver_on = 1;
    fork
      begin
        for (int k = first; k <= last; k++) begin
          if ((segment_flags(k) & SEGMENT_OVERLAP) == 0) begin
            wait_inputs(segment_in_first(k));
            wait_outputs(segment_out_first(k));
          end
          run_program(segment_program_first(k), segment_program_count(k));
          programs_done = k + 1;
        end
      end
      begin
        for (int k = first; k <= last; k++) begin
          while (programs_done <= k)
            @(negedge clk);
          if ((segment_flags(k) & SEGMENT_HOLD_VALID) != 0 && k > first && in_ptr >= segment_in_first(k))
            fail($sformatf("segment %0d program ended after the previous frame's last pair", k));
          out_limit = segment_out_first(k) + segment_out_count(k);
          in_end    = segment_in_first(k) + segment_in_count(k);
        end
        wait_inputs(in_end);
      end
    join
    wait_outputs(segment_out_first(last) + segment_out_count(last));
  endtask

  task automatic run_all_segments();
    run_segments(0, segment_total - 1);
    check_quiet(200);
  endtask

  // ---------------------------------------------------------------
  // workload
  // ---------------------------------------------------------------

  localparam int WORK_WIDTH = 1024;
  localparam int WORK_ROWS  = 12;

  task automatic test_workload();
    int pairs_per_row;
    int advances_per_row;
    longint first_cycle;
    longint last_cycle;
    longint completing;
    longint latency;
    longint first_latency;
    int y;
    int q;
    int pixels;
    real full_start;
    real full_end;
    real idle_start;
    real idle_end;

    load_case("workload");
    out_ready_level = 1;
    pairs_per_row    = WORK_WIDTH / 2;
    advances_per_row = pairs_per_row + 1;

    fork
      run_segments(0, segment_total - 1);
      begin
        wait_inputs(3 * pairs_per_row + 1);
        full_start = $realtime;
        wait_inputs(11 * pairs_per_row);
        full_end = $realtime;
      end
    join
    check_quiet(100);

    // throughput from the first to the last accepted pair
    first_cycle = in_cycle[0];
    last_cycle  = in_cycle[WORK_ROWS * pairs_per_row - 1];
    pixels      = WORK_ROWS * WORK_WIDTH;
    $display("FIGURE pixels_per_cycle %0.4f", real'(pixels) / real'(last_cycle - first_cycle + 1));

    // Each center is completed by the advance that brings pair q + 1 of
    // row y + 2, pad and flush advances included, and advances follow
    // one a cycle while the input never pauses.
    first_latency = -1;
    for (int i = 0; i < WORK_ROWS * pairs_per_row; i++) begin
      y = i / pairs_per_row;
      q = i % pairs_per_row;
      completing = first_cycle + longint'(y + 2) * advances_per_row + q + 1;
      if (y + 2 < WORK_ROWS && q + 1 < pairs_per_row && in_cycle[(y + 2) * pairs_per_row + q + 1] != completing)
        fail($sformatf("pair %0d of row %0d taken at cycle %0d, expected %0d without pauses",
                       q + 1, y + 2, in_cycle[(y + 2) * pairs_per_row + q + 1], completing));
      latency = out_cycle[i] - completing;
      if (first_latency < 0)
        first_latency = latency;
      else if (latency != first_latency)
        fail($sformatf("center pair %0d of row %0d: latency %0d cycles, first pair had %0d",
                       q, y, latency, first_latency));
    end
    $display("FIGURE latency_cycles %0d", first_latency);
    if (first_latency != LATENCY)
      fail($sformatf("latency %0d cycles, the specification gives %0d", first_latency, LATENCY));

    $display("FIGURE full_start_ns %0.3f", full_start);
    $display("FIGURE full_end_ns %0.3f", full_end);

    // blanking with the clock running and no input
    wait_clk(50);
    idle_start = $realtime;
    #(IDLE_NS);
    idle_end = $realtime;
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
    if (out_ptr != segment_out_first(segment_total - 1) + segment_out_count(segment_total - 1))
      fail("output during blanking");
    check_clean_end();
  endtask

  // ---------------------------------------------------------------
  // backpressure
  // ---------------------------------------------------------------

  task automatic test_backpressure();
    load_case("backpressure");
    in_gaps   = 1;
    out_drops = 1;
    run_all_segments();
    out_drops = 0;
    out_ready_level = 1;
    check_clean_end();

    // the run must have met the cases it is written for
    $display("out_ready 1,0,1 around a valid output: %0d, cycles held: %0d, input waits: %0d",
             ready_blips, ready_stalls, input_waits);
    if (ready_blips < 20 || ready_stalls < 200 || input_waits < 100)
      fail("backpressure run met too few stalls");
  endtask

  // ---------------------------------------------------------------
  // Cases that stream every segment in order
  // ---------------------------------------------------------------

  task automatic test_stream(input string name);
    load_case(name);
    out_ready_level = 1;
    run_all_segments();
    check_clean_end();
  endtask

  // Well-formed frames leave no marker error and count once each.
  task automatic check_clean_end();
    int frames;
    frames = 0;
    for (int k = 0; k < segment_total; k++)
      if (segment_out_count(k) != 0)
        frames++;
    wait_pclk(STATUS_PCLK + 2);
    apb_check(REG_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0);
    apb_check(REG_FRAMES, frames, 32'hFFFF_FFFF, 1'b0);
    apb_check(REG_COMMIT, 32'h0, 32'hFFFF_FFFF, 1'b0);
  endtask

  // ---------------------------------------------------------------
  // Single segments
  // ---------------------------------------------------------------

  task automatic run_segment_program(input int k);
    run_program(segment_program_first(k), segment_program_count(k));
  endtask

  // Expect the segment's pairs from here on and offer its beats.
  task automatic start_segment(input int k);
    out_ptr            = segment_out_first(k);
    out_limit          = out_ptr + segment_out_count(k);
    primary_ok         = 1;
    alternative_ok     = 1;
    alternative_offset = 0;
    if ((segment_flags(k) & SEGMENT_ALTERNATIVE) != 0)
      alternative_offset = segment_alternative_first(k) - segment_out_first(k);
    in_ptr    = segment_in_first(k);
    in_end    = in_ptr + segment_in_count(k);
    driver_on = 1;
  endtask

  task automatic finish_segment(input int k);
    wait_inputs(segment_in_first(k) + segment_in_count(k));
    wait_outputs(segment_out_first(k) + segment_out_count(k));
    if (alternative_offset != 0 && segment_out_count(k) != 0) begin
      if (primary_ok)
        $display("segment %0d matched its first settings", k);
      else
        $display("segment %0d matched its alternative settings", k);
    end
    alternative_offset = 0;
  endtask

  task automatic program_and_stream(input int k);
    run_segment_program(k);
    start_segment(k);
    finish_segment(k);
  endtask

  // Pairs still in flight when the core reset began are dropped, and
  // nothing may leave until the next segment starts.
  task automatic drop_in_flight();
    out_limit = out_ptr;
    alternative_offset = 0;
    driver_on = 0;
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(negedge pclk);
  endtask

  task automatic read_either(input logic [11:0] addr, input logic [31:0] first, input logic [31:0] second);
    logic [31:0] data;
    bit slverr;
    apb_load(addr, data, slverr);
    if (slverr || (data != first && data != second))
      fail($sformatf("APB read of 0x%03x: 0x%08x (apb_slverr %0d), expected 0x%08x or 0x%08x",
                     addr, data, slverr, first, second));
  endtask

  task automatic test_errors();
    load_case("errors");
    out_ready_level = 1;
    run_all_segments();
  endtask

  // ---------------------------------------------------------------
  // apb
  // ---------------------------------------------------------------

  // The first program runs with the core held in reset. Every access
  // completes there, and a commit is taken in place of the automatic load.
  task automatic test_apb();
    load_case("apb");
    out_ready_level = 1;
    rst_n = 1'b0;
    run_segment_program(0);
    @(negedge clk);
    rst_n = 1'b1;
    run_segments(1, segment_total - 1);
    check_quiet(200);
  endtask

  // ---------------------------------------------------------------
  // reset_core
  // ---------------------------------------------------------------

  task automatic test_reset_core();
    int cut_at;
    load_case("reset_core");
    out_ready_level = 1;

    // whole frame, then a reset in the middle of a line of the next
    program_and_stream(0);
    start_segment(1);
    cut_at = segment_in_first(1) + 4 * 32 + 11;
    wait_inputs(cut_at);
    if (out_ptr == segment_out_first(1))
      fail("no output of the cut frame left before the reset");
    core_reset(CORE_RESET_CLK);
    drop_in_flight();

    // the rest of that frame is discarded while in_valid stays high
    in_end    = segment_in_first(1) + segment_in_count(1);
    driver_on = 1;
    wait_inputs(in_end);
    check_quiet(100);
    program_and_stream(2);

    // commit during a longer reset, with the next sof offered throughout
    run_segment_program(3);
    fork
      core_reset(4 * CORE_RESET_CLK);
      begin
        wait_clk(PORT_QUIET_EDGE);
        start_segment(3);
        apb_store(REG_COMMIT, 32'h1, 1'b0);
      end
    join
    finish_segment(3);

    // reset in blanking, sof offered from the start of the reset
    run_segment_program(4);
    wait_clk(300);
    fork
      core_reset(CORE_RESET_CLK);
      begin
        wait_clk(PORT_QUIET_EDGE);
        start_segment(4);
      end
    join
    finish_segment(4);

    // a reset in each cycle of the commit handshake
    for (int step = 0; step < 10; step++) begin
      run_segment_program(5 + step);
      wait_pclk(step);
      fork
        core_reset(CORE_RESET_CLK);
        begin
          wait_clk(PORT_QUIET_EDGE);
          start_segment(5 + step);
        end
      join
      finish_segment(5 + step);
    end

    // a reset in each cycle of the status handshake after a frame end
    for (int step = 0; step < 8; step++) begin
      start_segment(15 + step);
      wait_inputs(segment_in_first(15 + step) + segment_in_count(15 + step));
      wait_clk(8 + 16 * step);
      core_reset(CORE_RESET_CLK);
      drop_in_flight();
    end
    program_and_stream(23);
    run_segment_program(24);
    check_quiet(100);
  endtask

  // ---------------------------------------------------------------
  // reset_apb
  // ---------------------------------------------------------------

  task automatic test_reset_apb();
    int frames;
    load_case("reset_apb");
    out_ready_level = 1;
    program_and_stream(0);
    frames = 1;

    // a reset in each cycle of the commit handshake, with an access
    // whose access phase meets the reset
    for (int step = 0; step < 10; step++) begin
      run_segment_program(1 + step);
      wait_pclk(step);
      fork
        apb_reset(APB_RESET_PCLK);
        begin
          wait_pclk(1);
          read_either(REG_FRAMES, 32'h0, frames);
        end
      join
      apb_poll(REG_COMMIT, 32'h0, 32'h1);
      start_segment(1 + step);
      finish_segment(1 + step);
      frames++;
    end

    // reset values, read from the first cycle after the reset
    fork
      apb_reset(APB_RESET_PCLK);
      begin
        wait_pclk(1);
        run_segment_program(11);
      end
    join

    // the core keeps running with its settings through a reset
    run_segment_program(12);
    start_segment(12);
    wait_inputs(segment_in_first(12) + 70);
    fork
      apb_reset(APB_RESET_PCLK);
      begin
        wait_pclk(1);
        apb_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
      end
    join
    finish_segment(12);
    frames++;

    // a reset in each cycle of the status handshake after a frame end
    for (int step = 0; step < 8; step++) begin
      start_segment(13 + step);
      wait_inputs(segment_in_first(13 + step) + segment_in_count(13 + step));
      wait_clk(8 + 16 * step);
      apb_reset(APB_RESET_PCLK);
      frames++;
      read_either(REG_FRAMES, 32'h0, frames);
      finish_segment(13 + step);
    end
    program_and_stream(21);

    // a commit during each frame and a reset around the frame end, while
    // the load waits for the pipeline to drain
    program_and_stream(22);
    for (int step = 0; step < 8; step++) begin
      run_segment_program(23 + step);
      start_segment(23 + step);
      wait_inputs(segment_in_first(23 + step) + 1);
      apb_store(REG_COMMIT, 32'h1, 1'b0);
      wait_inputs(segment_in_first(23 + step) + segment_in_count(23 + step) - 12);
      wait_clk(8 * step);
      apb_reset(APB_RESET_PCLK);
      finish_segment(23 + step);
      apb_poll(REG_COMMIT, 32'h0, 32'h1);
    end
    start_segment(31);
    finish_segment(31);
    run_segment_program(32);
    check_quiet(100);
  endtask

  // ---------------------------------------------------------------
  // reset_both
  // ---------------------------------------------------------------

  task automatic both_resets();
    fork
      core_reset(CORE_RESET_CLK);
      apb_reset(APB_RESET_PCLK);
      begin
        wait_pclk(1);
        apb_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
      end
    join
  endtask

  task automatic test_reset_both();
    load_case("reset_both");
    out_ready_level = 1;
    program_and_stream(0);

    // both resets in each cycle of the commit handshake
    for (int step = 0; step < 10; step++) begin
      run_segment_program(1 + 2 * step);
      wait_pclk(step);
      both_resets();
      wait_pclk(AUTO_LOAD_PCLK);
      apb_poll(REG_COMMIT, 32'h0, 32'h1);
      program_and_stream(2 + 2 * step);
    end

    // both resets in each cycle of the status handshake after a frame end
    for (int step = 0; step < 8; step++) begin
      run_segment_program(21 + step);
      start_segment(21 + step);
      wait_inputs(segment_in_first(21 + step) + segment_in_count(21 + step));
      wait_clk(8 + 16 * step);
      both_resets();
      drop_in_flight();
      read_either(REG_FRAMES, 32'h0, step == 0 ? 32'h2 : 32'h1);
    end
    program_and_stream(29);
    run_segment_program(30);
    check_quiet(100);
  endtask

  // ---------------------------------------------------------------
  // reset_sweep
  // ---------------------------------------------------------------

  // Each sweep moves the reset by one cycle of its own clock a step, from
  // the edge that starts the handshake until past its bound. Segments 1
  // and 2 commit the other settings in turn, and 3 streams the frame with
  // no program.
  task automatic test_reset_sweep();
    int frames;
    load_case("reset_sweep");
    out_ready_level = 1;
    program_and_stream(0);

    // a core reset in each clk cycle of the commit handshake, from the
    // edge of the COMMIT write, and the committed settings after it
    for (int step = 0; step < SWEEP_CLK; step++) begin
      run_segment_program(1 + step % 2);
      wait_clk(step);
      core_reset(CORE_RESET_CLK);
      start_segment(1 + step % 2);
      finish_segment(1 + step % 2);
    end

    // a core reset in each clk cycle of the status handshake, from the
    // edge that takes the frame's last pair
    for (int step = 0; step < SWEEP_CLK; step++) begin
      start_segment(3);
      wait_inputs(segment_in_first(3) + segment_in_count(3));
      wait_clk(step);
      core_reset(CORE_RESET_CLK);
      drop_in_flight();
    end
    program_and_stream(3);
    wait_pclk(STATUS_PCLK + 2);
    apb_check(REG_FRAMES, 32'd1, 32'hFFFF_FFFF, 1'b0);

    // an APB reset in each pclk cycle of the status handshake
    frames = 1;
    for (int step = 0; step < SWEEP_PCLK; step++) begin
      start_segment(3);
      wait_inputs(segment_in_first(3) + segment_in_count(3));
      wait_pclk(step);
      apb_reset(APB_RESET_PCLK);
      finish_segment(3);
      frames++;
    end

    // FRAMES reads 0 after an APB reset until the next snapshot, which
    // counts every frame since the last core reset
    program_and_stream(3);
    frames++;
    wait_pclk(STATUS_PCLK + 2);
    apb_check(REG_FRAMES, frames, 32'hFFFF_FFFF, 1'b0);
    apb_check(REG_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0);
    apb_check(REG_COMMIT, 32'h0, 32'hFFFF_FFFF, 1'b0);
    check_quiet(100);
  endtask

  // ---------------------------------------------------------------
  // Selection
  // ---------------------------------------------------------------

  int unsigned seed;

  initial begin
    errors   = 0;
    finished = 0;
    lfsr     = 32'h1badf00d;
    in_gaps  = 0;
    out_drops = 0;
    driver_on = 0;
    monitor_on = 0;
    in_ptr = 0;
    in_end = 0;
    out_ptr = 0;
    out_limit = 0;
    in_gap_left = 0;
    out_drop_left = 0;
    out_ready_level = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      lfsr = lfsr ^ (seed * 32'h9e3779b9);

    // Each order of the two minimum resets meets the random start of the
    // netlist runs in one test.
    case (test_name)
      "reset_core":  power_on_reset(RESET_CORE_ALONE);
      "reset_apb":   power_on_reset(RESET_APB_ALONE);
      "reset_sweep": power_on_reset(RESET_TOGETHER);
      default:       power_on_reset(RESET_LONG);
    endcase
    monitor_on = 1;
    check_macros();

    case (test_name)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "widths":       test_stream("widths");
      "degenerate":   test_stream("degenerate");
      "settings":     test_stream("settings");
      "errors":       test_errors();
      "apb":          test_apb();
      "reset_core":   test_reset_core();
      "reset_apb":    test_reset_apb();
      "reset_both":   test_reset_both();
      "reset_sweep":  test_reset_sweep();
      default:        fail({"unknown test ", test_name});
    endcase
    if (read_events == 0 || write_events == 0)
      fail($sformatf("%0d line SRAM reads and %0d writes seen", read_events, write_events));
    finish_run();
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
    finish_run();
  end
