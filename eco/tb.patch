diff -ruN a/tb/hru_tb.sv b/tb/hru_tb.sv
--- a/tb/hru_tb.sv	2026-12-26 07:10:39.069272253 +0000
+++ b/tb/hru_tb.sv	2026-12-26 07:18:41.309464352 +0000
@@ -138,6 +138,10 @@
 
   `include "hru_tb_defs.svh"
 
+`ifndef HRU_CASES
+  `define HRU_CASES "tests/cases"
+`endif
+
   // ---------------------------------------------------------------
   // Vectors
   // ---------------------------------------------------------------
@@ -145,17 +149,17 @@
   localparam int IN_DEPTH   = 8192;
   localparam int OUT_DEPTH  = 8192;
   localparam int PROGRAM_DEPTH = 1024;
-  localparam int SEGMENT_DEPTH  = 64;
+  localparam int SEGMENT_DEPTH  = 1024;
 
   logic [98:0]  in_mem   [IN_DEPTH];
   logic [114:0] out_mem  [OUT_DEPTH];
   logic [127:0] program_mem [PROGRAM_DEPTH];
-  logic [319:0] segment_mem  [SEGMENT_DEPTH];
+  logic [383:0] segment_mem  [SEGMENT_DEPTH];
   int           segment_total;
   string        test_name;
 
   function automatic int segment_field(int k, int index);
-    return int'(segment_mem[k][319 - 32*index -: 32]);
+    return int'(segment_mem[k][383 - 32*index -: 32]);
   endfunction
 
   function automatic int segment_program_first(int k);  return segment_field(k, 0); endfunction
@@ -166,10 +170,12 @@
   function automatic int segment_out_count(int k);   return segment_field(k, 5); endfunction
   function automatic int segment_flags(int k);       return segment_field(k, 6); endfunction
   function automatic int segment_alternative_first(int k);   return segment_field(k, 8); endfunction
+  function automatic int segment_recovered(int k);   return segment_field(k, 10); endfunction
+  function automatic int segment_alternative_recovered(int k);   return segment_field(k, 11); endfunction
 
   task automatic load_case(input string name);
     string base;
-    base = {"tests/cases/", name};
+    base = {`HRU_CASES, "/", name};
     for (int i = 0; i < SEGMENT_DEPTH; i++)
       segment_mem[i] = '1;
     $readmemh({base, ".in.hex"}, in_mem);
diff -ruN a/tb/hru_tb_defs.svh b/tb/hru_tb_defs.svh
--- a/tb/hru_tb_defs.svh	2026-12-26 07:10:39.069403878 +0000
+++ b/tb/hru_tb_defs.svh	2026-12-26 07:13:01.483115978 +0000
@@ -20,6 +20,7 @@
   localparam logic [11:0] REG_COMMIT = 12'h01C;
   localparam logic [11:0] REG_STATUS = 12'h020;
   localparam logic [11:0] REG_FRAMES = 12'h024;
+  localparam logic [11:0] REG_RECOVERED = 12'h028;
   localparam logic [31:0] ID_VALUE   = 32'h48525501;
 
   // Edges of the domain clock, counted from the first edge after the
diff -ruN a/tb/hru_tb_tests.svh b/tb/hru_tb_tests.svh
--- a/tb/hru_tb_tests.svh	2026-12-26 07:10:39.069431269 +0000
+++ b/tb/hru_tb_tests.svh	2026-12-26 07:33:05.634146701 +0000
@@ -219,13 +219,18 @@
   // Well-formed frames leave no marker error and count once each.
   task automatic check_clean_end();
     int frames;
+    int last;
     frames = 0;
+    last   = 0;
     for (int k = 0; k < segment_total; k++)
-      if (segment_out_count(k) != 0)
+      if (segment_out_count(k) != 0) begin
         frames++;
+        last = k;
+      end
     wait_pclk(STATUS_PCLK + 2);
     apb_check(REG_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0);
     apb_check(REG_FRAMES, frames, 32'hFFFF_FFFF, 1'b0);
+    apb_check(REG_RECOVERED, segment_recovered(last), 32'hFFFF_FFFF, 1'b0);
     apb_check(REG_COMMIT, 32'h0, 32'hFFFF_FFFF, 1'b0);
   endtask
 
@@ -290,6 +295,30 @@
                      addr, data, slverr, first, second));
   endtask
 
+  // RECOVERED of a finished segment, from the settings that it matched
+  function automatic int segment_result(input int k);
+    if ((segment_flags(k) & SEGMENT_ALTERNATIVE) != 0 && !primary_ok)
+      return segment_alternative_recovered(k);
+    return segment_recovered(k);
+  endfunction
+
+  // Both counts around a reset, each either cleared or the expected one,
+  // in either order so that each is the first access after the reset.
+  task automatic read_counts_either(input bit recovered_first, input int frames, input int recovered);
+    if (recovered_first) begin
+      read_either(REG_RECOVERED, 32'h0, recovered);
+      read_either(REG_FRAMES, 32'h0, frames);
+    end else begin
+      read_either(REG_FRAMES, 32'h0, frames);
+      read_either(REG_RECOVERED, 32'h0, recovered);
+    end
+  endtask
+
+  task automatic check_counts(input int frames, input int recovered);
+    apb_check(REG_FRAMES, frames, 32'hFFFF_FFFF, 1'b0);
+    apb_check(REG_RECOVERED, recovered, 32'hFFFF_FFFF, 1'b0);
+  endtask
+
   task automatic test_errors();
     load_case("errors");
     out_ready_level = 1;
@@ -396,10 +425,12 @@
 
   task automatic test_reset_apb();
     int frames;
+    int recovered;
     load_case("reset_apb");
     out_ready_level = 1;
     program_and_stream(0);
     frames = 1;
+    recovered = segment_recovered(0);
 
     // a reset in each cycle of the commit handshake, with an access
     // whose access phase meets the reset
@@ -410,13 +441,14 @@
         apb_reset(APB_RESET_PCLK);
         begin
           wait_pclk(1);
-          read_either(REG_FRAMES, 32'h0, frames);
+          read_counts_either(step % 2, frames, recovered);
         end
       join
       apb_poll(REG_COMMIT, 32'h0, 32'h1);
       start_segment(1 + step);
       finish_segment(1 + step);
       frames++;
+      recovered = segment_result(1 + step);
     end
 
     // reset values, read from the first cycle after the reset
@@ -449,7 +481,7 @@
       wait_clk(8 + 16 * step);
       apb_reset(APB_RESET_PCLK);
       frames++;
-      read_either(REG_FRAMES, 32'h0, frames);
+      read_counts_either(step % 2, frames, segment_recovered(13 + step));
       finish_segment(13 + step);
     end
     program_and_stream(21);
@@ -470,7 +502,9 @@
     end
     start_segment(31);
     finish_segment(31);
+    recovered = segment_result(31);
     run_segment_program(32);
+    apb_check(REG_RECOVERED, recovered, 32'hFFFF_FFFF, 1'b0);
     check_quiet(100);
   endtask
 
@@ -512,7 +546,7 @@
       wait_clk(8 + 16 * step);
       both_resets();
       drop_in_flight();
-      read_either(REG_FRAMES, 32'h0, step == 0 ? 32'h2 : 32'h1);
+      read_counts_either(step % 2, step == 0 ? 2 : 1, segment_recovered(21 + step));
     end
     program_and_stream(29);
     run_segment_program(30);
@@ -554,7 +588,7 @@
     end
     program_and_stream(3);
     wait_pclk(STATUS_PCLK + 2);
-    apb_check(REG_FRAMES, 32'd1, 32'hFFFF_FFFF, 1'b0);
+    check_counts(1, segment_recovered(3));
 
     // an APB reset in each pclk cycle of the status handshake
     frames = 1;
@@ -572,19 +606,238 @@
     program_and_stream(3);
     frames++;
     wait_pclk(STATUS_PCLK + 2);
-    apb_check(REG_FRAMES, frames, 32'hFFFF_FFFF, 1'b0);
+    check_counts(frames, segment_recovered(3));
     apb_check(REG_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0);
     apb_check(REG_COMMIT, 32'h0, 32'hFFFF_FFFF, 1'b0);
     check_quiet(100);
   endtask
 
   // ---------------------------------------------------------------
+  // recovered
+  // ---------------------------------------------------------------
+
+  // segment of each frame counted since the start of the case
+  int  frame_segment [SEGMENT_DEPTH];
+  int  frame_total;
+  bit  stream_done;
+  int  count_checks;
+
+  // FRAMES and RECOVERED in turn, back to back while frames end. Where
+  // the FRAMES reads on either side of a RECOVERED read agree, no snapshot
+  // came between them, and RECOVERED must belong to that frame.
+  task automatic poll_counts();
+    logic [31:0] frames_first;
+    logic [31:0] recovered;
+    logic [31:0] frames_again;
+    bit slverr;
+    count_checks = 0;
+    apb_load(REG_FRAMES, frames_first, slverr);
+    while (!stream_done) begin
+      apb_load(REG_RECOVERED, recovered, slverr);
+      apb_load(REG_FRAMES, frames_again, slverr);
+      if (frames_first == frames_again && frames_first != 0) begin
+        count_checks++;
+        if (frames_first > frame_total) begin
+          fail($sformatf("FRAMES %0d, only %0d frames in the case", frames_first, frame_total));
+          break;
+        end
+        if (recovered !== segment_recovered(frame_segment[frames_first]))
+          fail($sformatf("RECOVERED 0x%08x with FRAMES %0d, expected 0x%08x",
+                         recovered, frames_first, segment_recovered(frame_segment[frames_first])));
+      end
+      frames_first = frames_again;
+    end
+  endtask
+
+  // Frames of one pair in bursts, with in_sof offered every cycle within
+  // a burst and pauses between bursts. The first burst is the longest.
+  task automatic stream_bursts(input int first, input int last);
+    int k;
+    int burst_end;
+    logic [31:0] value;
+    in_ptr    = segment_in_first(first);
+    out_ptr   = segment_out_first(first);
+    driver_on = 1;
+    k = first;
+    while (k <= last) begin
+      value = next_random();
+      burst_end = (k == first) ? k + 199 : k + int'(value[2:0]);
+      if (burst_end > last)
+        burst_end = last;
+      out_limit = segment_out_first(burst_end) + segment_out_count(burst_end);
+      in_end    = segment_in_first(burst_end) + segment_in_count(burst_end);
+      wait_inputs(in_end);
+      wait_clk(int'(value[10:4]));
+      k = burst_end + 1;
+    end
+    wait_outputs(out_limit);
+  endtask
+
+  localparam int TAIL_CLK = 29;
+
+  task automatic test_recovered();
+    int frames;
+    int first_tiny;
+    int last_tiny;
+    int k;
+    int stalls;
+    load_case("recovered");
+    out_ready_level = 1;
+    frame_total = 0;
+    for (k = 0; k < segment_total; k++)
+      if (segment_out_count(k) != 0) begin
+        frame_total++;
+        frame_segment[frame_total] = k;
+      end
+
+    // none, every and some pixels recovered, and recovery off
+    run_segments(0, 3);
+
+    // A count past 4,095, with input gaps and output stalls, in which a
+    // pixel waits in s01 for the advance.
+    in_gaps   = 1;
+    out_drops = 1;
+    stalls    = ready_stalls;
+    run_segments(4, 4);
+    in_gaps   = 0;
+    out_drops = 0;
+    if (ready_stalls - stalls < 200)
+      fail("too few output stalls in the frame of 9,216 pixels");
+
+    // settings for W = 2
+    run_segments(5, 5);
+
+    // frames of one pair, so that snapshots start at every offset from a
+    // frame end
+    first_tiny = 6;
+    last_tiny  = first_tiny + 1;
+    while ((segment_flags(last_tiny + 1) & SEGMENT_OVERLAP) != 0)
+      last_tiny++;
+    stream_done = 0;
+    fork
+      begin
+        stream_bursts(first_tiny, last_tiny);
+        stream_done = 1;
+      end
+      poll_counts();
+    join
+    $display("%0d frames of W = 2 streamed, RECOVERED checked against FRAMES %0d times",
+             last_tiny - first_tiny + 1, count_checks);
+    if (count_checks < 10)
+      fail("too few RECOVERED reads between snapshots");
+    k = last_tiny + 1;
+    run_segments(k, k);
+    frames = 0;
+    while (frames < frame_total && frame_segment[frames + 1] <= k)
+      frames++;
+
+    // A core reset in the middle of a frame keeps both registers until
+    // the next snapshot, and the pairs discarded after it count nowhere.
+    k++;
+    start_segment(k);
+    wait_inputs(segment_in_first(k) + 9);
+    core_reset(CORE_RESET_CLK);
+    drop_in_flight();
+    apb_check(REG_RECOVERED, segment_recovered(k - 1), 32'hFFFF_FFFF, 1'b0);
+    apb_check(REG_FRAMES, frames, 32'hFFFF_FFFF, 1'b0);
+    in_end    = segment_in_first(k) + segment_in_count(k);
+    driver_on = 1;
+    wait_inputs(in_end);
+    check_quiet(100);
+    wait_pclk(STATUS_PCLK + 2);
+    check_counts(0, 0);
+    apb_check(REG_STATUS, 32'h10, 32'hFFFF_FFFF, 1'b0);
+    apb_store(REG_STATUS, 32'h1F, 1'b0);
+
+    k++;
+    start_segment(k);
+    finish_segment(k);
+    wait_pclk(STATUS_PCLK + 2);
+    check_counts(1, segment_recovered(k));
+
+    // A core reset after the flush of a frame discards its last results,
+    // which still count, as FRAMES counts the frame.
+    k++;
+    start_segment(k);
+    wait_inputs(segment_in_first(k) + segment_in_count(k));
+    wait_clk(TAIL_CLK);
+    core_reset(CORE_RESET_CLK);
+    if (out_ptr >= segment_out_first(k) + segment_out_count(k))
+      fail("every result of the frame left before the core reset");
+    drop_in_flight();
+    apb_check(REG_RECOVERED, segment_recovered(k), 32'hFFFF_FFFF, 1'b0);
+    apb_check(REG_FRAMES, 2, 32'hFFFF_FFFF, 1'b0);
+    wait_pclk(AUTO_LOAD_PCLK);
+    apb_poll(REG_COMMIT, 32'h0, 32'h1);
+
+    // APB reset alone, then the next frame counts on from the core reset
+    apb_reset(APB_RESET_PCLK);
+    apb_check(REG_RECOVERED, 32'h0, 32'hFFFF_FFFF, 1'b0);
+    apb_check(REG_FRAMES, 32'h0, 32'hFFFF_FFFF, 1'b0);
+    k++;
+    start_segment(k);
+    finish_segment(k);
+    wait_pclk(STATUS_PCLK + 2);
+    check_counts(1, segment_recovered(k));
+
+    // A frame ends while the APB side is in reset. Its snapshot waits and
+    // is loaded on the edge that registers the first read, which returns
+    // the value before it.
+    k++;
+    fork
+      apb_reset(APB_RESET_PCLK + 20);
+      begin
+        wait_pclk(2);
+        start_segment(k);
+        finish_segment(k);
+      end
+    join
+    apb_check(REG_RECOVERED, 32'h0, 32'hFFFF_FFFF, 1'b0);
+    apb_check(REG_RECOVERED, segment_recovered(k), 32'hFFFF_FFFF, 1'b0);
+    apb_check(REG_FRAMES, 2, 32'hFFFF_FFFF, 1'b0);
+
+    // both resets, then the defaults until the settings are committed again
+    fork
+      core_reset(CORE_RESET_CLK);
+      apb_reset(APB_RESET_PCLK);
+    join
+    apb_check(REG_RECOVERED, 32'h0, 32'hFFFF_FFFF, 1'b0);
+    apb_check(REG_FRAMES, 32'h0, 32'hFFFF_FFFF, 1'b0);
+    wait_pclk(AUTO_LOAD_PCLK);
+    k++;
+    program_and_stream(k);
+    wait_pclk(STATUS_PCLK + 2);
+    check_counts(1, segment_recovered(k));
+    check_quiet(100);
+  endtask
+
+  // ---------------------------------------------------------------
   // Selection
   // ---------------------------------------------------------------
 
   int unsigned seed;
 
+  task automatic run_test(input string name);
+    case (name)
+      "workload":     test_workload();
+      "backpressure": test_backpressure();
+      "widths":       test_stream("widths");
+      "degenerate":   test_stream("degenerate");
+      "settings":     test_stream("settings");
+      "errors":       test_errors();
+      "apb":          test_apb();
+      "reset_core":   test_reset_core();
+      "reset_apb":    test_reset_apb();
+      "reset_both":   test_reset_both();
+      "reset_sweep":  test_reset_sweep();
+      "recovered":    test_recovered();
+      default:        fail({"unknown test ", name});
+    endcase
+  endtask
+
   initial begin
+    string tests [$];
+    int from;
     errors   = 0;
     finished = 0;
     lfsr     = 32'h1badf00d;
@@ -601,12 +854,18 @@
     out_ready_level = 0;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    from = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name.getc(i) == ",") begin
+        tests.push_back(test_name.substr(from, i - 1));
+        from = i + 1;
+      end
     if ($value$plusargs("seed=%d", seed))
       lfsr = lfsr ^ (seed * 32'h9e3779b9);
 
     // Each order of the two minimum resets meets the random start of the
     // netlist runs in one test.
-    case (test_name)
+    case (tests[0])
       "reset_core":  power_on_reset(RESET_CORE_ALONE);
       "reset_apb":   power_on_reset(RESET_APB_ALONE);
       "reset_sweep": power_on_reset(RESET_TOGETHER);
@@ -615,20 +874,15 @@
     monitor_on = 1;
     check_macros();
 
-    case (test_name)
-      "workload":     test_workload();
-      "backpressure": test_backpressure();
-      "widths":       test_stream("widths");
-      "degenerate":   test_stream("degenerate");
-      "settings":     test_stream("settings");
-      "errors":       test_errors();
-      "apb":          test_apb();
-      "reset_core":   test_reset_core();
-      "reset_apb":    test_reset_apb();
-      "reset_both":   test_reset_both();
-      "reset_sweep":  test_reset_sweep();
-      default:        fail({"unknown test ", test_name});
-    endcase
+    // Tests after the first of a run start again from both resets.
+    foreach (tests[i]) begin
+      if (i > 0) begin
+        in_gaps   = 0;
+        out_drops = 0;
+        power_on_reset(RESET_LONG);
+      end
+      run_test(tests[i]);
+    end
     if (read_events == 0 || write_events == 0)
       fail($sformatf("%0d line SRAM reads and %0d writes seen", read_events, write_events));
     finish_run();
