// ---------------------------------------------------------------
// solver_tb.sv    Unit testbench of solver and reconstruction
// ---------------------------------------------------------------

module solver_tb;

  // ===============================================================
  // Records, as written by gen_solver_vectors.py
  // ===============================================================

  localparam int MAX_RECORDS = 1 << 16;
  localparam int SOLVER_STAGES = 18;
  localparam int TOTAL_STAGES = 27;

  typedef struct packed {
    logic [26:0] spare;
    logic [13:0] out_w;
    logic [13:0] out_b;
    logic [13:0] out_g;
    logic [13:0] out_r;
    logic        ratio_ok;
    logic        fit_ok;
    logic [17:0] kb;
    logic [17:0] kg;
    logic [17:0] kr;
    logic [19:0] wq;
    logic [11:0] knee_start;
    logic [3:0]  knee_shift;
    logic        mode;
    logic [4:0]  n;
    logic [16:0] sl;
    logic [16:0] sw;
    logic [16:0] sr;
    logic [16:0] sg;
    logic [16:0] sb;
    logic [28:0] sll;
    logic [28:0] slw;
    logic [59:0] center;
  } record_t;

  record_t     records [MAX_RECORDS];
  logic [17:0] recip_expected [1 << 17];

  // ===============================================================
  // Devices under test
  // ===============================================================

  logic        clk = 1'b0;
  logic        rst;
  logic        scan_en = 1'b0;
  logic        adv_bit;
  logic        valid_s08, mode_s08;
  logic [4:0]  n_s08;
  logic [16:0] sum_l_s08, sum_w_s08, sum_r_s08, sum_g_s08, sum_b_s08;
  logic [28:0] sum_ll_s08, sum_lw_s08;
  logic [59:0] center_s08;
  logic [11:0] knee_start;
  logic [3:0]  knee_shift;

  logic               valid_s26, mode_s26;
  logic signed [19:0] wq_s26;
  logic [17:0]        k_r_s26, k_g_s26, k_b_s26;
  logic               fit_ok_s26, ratio_ok_s26;
  logic [59:0]        center_s26;
  logic               valid_s35;
  logic [13:0]        out_r_s35, out_g_s35, out_b_s35, out_w_s35;

  always #5 clk = ~clk;

  hru_solver u_solver (
    .clk_dp(clk), .rst(rst), .scan_en(scan_en), .adv({4{adv_bit}}),
    .valid_s08(valid_s08), .mode_s08(mode_s08), .n_s08(n_s08),
    .sum_l_s08(sum_l_s08), .sum_w_s08(sum_w_s08), .sum_r_s08(sum_r_s08),
    .sum_g_s08(sum_g_s08), .sum_b_s08(sum_b_s08),
    .sum_ll_s08(sum_ll_s08), .sum_lw_s08(sum_lw_s08), .center_s08(center_s08),
    .valid_s26(valid_s26), .mode_s26(mode_s26), .wq_s26(wq_s26),
    .k_r_s26(k_r_s26), .k_g_s26(k_g_s26), .k_b_s26(k_b_s26),
    .fit_ok_s26(fit_ok_s26), .ratio_ok_s26(ratio_ok_s26), .center_s26(center_s26));

  hru_reconstruct u_reconstruct (
    .clk_dp(clk), .rst(rst), .scan_en(scan_en), .adv({2{adv_bit}}),
    .knee_start(knee_start), .knee_shift(knee_shift),
    .valid_s26(valid_s26), .mode_s26(mode_s26), .wq_s26(wq_s26),
    .k_r_s26(k_r_s26), .k_g_s26(k_g_s26), .k_b_s26(k_b_s26),
    .fit_ok_s26(fit_ok_s26), .ratio_ok_s26(ratio_ok_s26), .center_s26(center_s26),
    .valid_s35(valid_s35),
    .out_r_s35(out_r_s35), .out_g_s35(out_g_s35), .out_b_s35(out_b_s35), .out_w_s35(out_w_s35));

  // Every mantissa runs through a second reciprocal, one a cycle.
  logic [16:0] sweep_mant;
  logic [17:0] sweep_recip;

  hru_recip u_recip_sweep (
    .clk_s17(clk), .clk_s18(clk), .clk_s19(clk), .clk_s20(clk), .clk_s21(clk),
    .mant_s16(sweep_mant), .recip_s21(sweep_recip));

  // ===============================================================
  // Reference pipeline, one record index a stage, -1 for a bubble
  // ===============================================================

  int pipe [1:TOTAL_STAGES];
  int input_index;
  int next_record;
  int record_count;
  int errors;
  int checked_solver;
  int checked_mode0;
  int checked_output;
  int stall_cycles;
  int bubbles;
  int held_checks;

  logic signed [19:0] last_wq;
  logic [17:0]        last_k_r, last_k_g, last_k_b;
  logic               last_fit_ok, last_ratio_ok;

  function automatic bit pipe_empty();
    for (int k = 1; k <= TOTAL_STAGES; k++)
      if (pipe[k] >= 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic fail(input string what, input int index, input logic [63:0] got, input logic [63:0] want);
    errors++;
    if (errors <= 20)
      $display("MISMATCH %s record %0d: got %0h expected %0h at %0t", what, index, got, want, $time);
  endtask

  task automatic drive_record(input int index);
    record_t rec;
    rec = records[index];
    valid_s08 = 1'b1;
    mode_s08 = rec.mode;
    n_s08 = rec.n;
    sum_l_s08 = rec.sl;
    sum_w_s08 = rec.sw;
    sum_r_s08 = rec.sr;
    sum_g_s08 = rec.sg;
    sum_b_s08 = rec.sb;
    sum_ll_s08 = rec.sll;
    sum_lw_s08 = rec.slw;
    center_s08 = rec.center;
    input_index = index;
  endtask

  // a bubble carries junk, which must not reach any output
  task automatic drive_bubble();
    valid_s08 = 1'b0;
    mode_s08 = 1'($urandom);
    n_s08 = 5'($urandom);
    sum_l_s08 = 17'($urandom);
    sum_w_s08 = 17'($urandom);
    sum_r_s08 = 17'($urandom);
    sum_g_s08 = 17'($urandom);
    sum_b_s08 = 17'($urandom);
    sum_ll_s08 = 29'($urandom);
    sum_lw_s08 = 29'($urandom);
    center_s08 = {28'($urandom), 32'($urandom)};
    input_index = -1;
  endtask

  // ===============================================================
  // Checks after each rising edge
  // ===============================================================

  task automatic check_outputs(input bit advanced, input bit loaded_s26);
    record_t rec;
    int index;

    index = pipe[SOLVER_STAGES];
    if (valid_s26 !== (index >= 0))
      fail("valid_s26", index, 64'(valid_s26), 64'(index >= 0));
    if (index >= 0) begin
      rec = records[index];
      if (center_s26 !== rec.center)
        fail("center_s26", index, 64'(center_s26), 64'(rec.center));
      if (mode_s26 !== rec.mode)
        fail("mode_s26", index, 64'(mode_s26), 64'(rec.mode));
      if (rec.mode) begin
        if (advanced)
          checked_solver++;
        if (wq_s26 !== rec.wq)
          fail("wq_s26", index, 64'(wq_s26), 64'(rec.wq));
        if (k_r_s26 !== rec.kr)
          fail("k_r_s26", index, 64'(k_r_s26), 64'(rec.kr));
        if (k_g_s26 !== rec.kg)
          fail("k_g_s26", index, 64'(k_g_s26), 64'(rec.kg));
        if (k_b_s26 !== rec.kb)
          fail("k_b_s26", index, 64'(k_b_s26), 64'(rec.kb));
        if (fit_ok_s26 !== rec.fit_ok)
          fail("fit_ok_s26", index, 64'(fit_ok_s26), 64'(rec.fit_ok));
        if (ratio_ok_s26 !== rec.ratio_ok)
          fail("ratio_ok_s26", index, 64'(ratio_ok_s26), 64'(rec.ratio_ok));
      end
    end

    // math registers load only for a valid recover pixel
    if (!loaded_s26) begin
      held_checks++;
      if ({wq_s26, k_r_s26, k_g_s26, k_b_s26, fit_ok_s26, ratio_ok_s26} !==
          {last_wq, last_k_r, last_k_g, last_k_b, last_fit_ok, last_ratio_ok})
        fail("held solver result", index, 64'(wq_s26), 64'(last_wq));
    end
    last_wq = wq_s26;
    last_k_r = k_r_s26;
    last_k_g = k_g_s26;
    last_k_b = k_b_s26;
    last_fit_ok = fit_ok_s26;
    last_ratio_ok = ratio_ok_s26;

    index = pipe[TOTAL_STAGES];
    if (valid_s35 !== (index >= 0))
      fail("valid_s35", index, 64'(valid_s35), 64'(index >= 0));
    if (index >= 0) begin
      rec = records[index];
      if (advanced) begin
        checked_output++;
        checked_mode0 += int'(!rec.mode);
      end
      if (out_r_s35 !== rec.out_r)
        fail("out_r_s35", index, 64'(out_r_s35), 64'(rec.out_r));
      if (out_g_s35 !== rec.out_g)
        fail("out_g_s35", index, 64'(out_g_s35), 64'(rec.out_g));
      if (out_b_s35 !== rec.out_b)
        fail("out_b_s35", index, 64'(out_b_s35), 64'(rec.out_b));
      if (out_w_s35 !== rec.out_w)
        fail("out_w_s35", index, 64'(out_w_s35), 64'(rec.out_w));
      if (!rec.mode && {out_r_s35, out_g_s35, out_b_s35, out_w_s35} !==
          {2'b00, rec.center[11:0], 2'b00, rec.center[23:12], 2'b00, rec.center[35:24], 2'b00, rec.center[47:36]})
        fail("raw pass-mode output", index, 64'(out_w_s35), 64'(rec.center[47:36]));
    end
  endtask

  // ===============================================================
  // Clock gates: one pulse a stage for each pixel that enters it
  // ===============================================================

  int counted_math [9:34];
  int counted_hold [9:35];
  int expected_math [9:34];
  int expected_hold [9:35];

  for (genvar k = 9; k <= 26; k++) begin : g_count_solver
    always @(posedge u_solver.clk_math[k])
      if (!rst)
        counted_math[k]++;
    always @(posedge u_solver.clk_hold[k])
      if (!rst)
        counted_hold[k]++;
  end

  for (genvar k = 27; k <= 35; k++) begin : g_count_reconstruct
    if (k < 35) begin : g_math
      always @(posedge u_reconstruct.clk_math[k])
        if (!rst)
          counted_math[k]++;
    end
    always @(posedge u_reconstruct.clk_hold[k])
      if (!rst)
        counted_hold[k]++;
  end

  task automatic expect_gates();
    int entry;
    for (int k = 9; k <= 35; k++) begin
      entry = k == 9 ? input_index : pipe[k-9];
      if (entry >= 0) begin
        expected_hold[k]++;
        if (k < 35 && records[entry].mode)
          expected_math[k]++;
      end
    end
  endtask

  // ===============================================================
  // Stimulus
  // ===============================================================

  int  stall_percent;
  int  bubble_percent;
  int  sweep_count;
  int  sweep_checked;
  bit  loaded_s26;
  bit  advanced;
  logic [16:0] sweep_pipe [1:5];

  initial begin
    string path;

    if (!$value$plusargs("records=%s", path))
      $fatal(1, "no +records= file given");
    $readmemh(path, records);
    record_count = int'(records[0]);
    if (record_count < 1 || record_count >= MAX_RECORDS)
      $fatal(1, "record file %s holds no usable count", path);
    if (!$value$plusargs("recip=%s", path))
      $fatal(1, "no +recip= file given");
    $readmemh(path, recip_expected);
    if ($isunknown(recip_expected[(1 << 17) - 1]))
      $fatal(1, "reciprocal file %s is short", path);
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 25;
    if (!$value$plusargs("bubble=%d", bubble_percent))
      bubble_percent = 20;

    for (int k = 1; k <= TOTAL_STAGES; k++)
      pipe[k] = -1;
    for (int k = 9; k <= 35; k++) begin
      counted_hold[k] = 0;
      expected_hold[k] = 0;
      if (k < 35) begin
        counted_math[k] = 0;
        expected_math[k] = 0;
      end
    end
    errors = 0;
    next_record = 1;
    sweep_count = 0;
    sweep_checked = 0;
    sweep_mant = '0;

    // reset with the advance low: the gates still open for it
    rst = 1'b1;
    adv_bit = 1'b0;
    drive_bubble();
    knee_start = records[1].knee_start;
    knee_shift = records[1].knee_shift;
    repeat (4) @(negedge clk);
    if (valid_s26 !== 1'b0 || valid_s35 !== 1'b0)
      $fatal(1, "valid bits not cleared by reset");
    rst = 1'b0;
    last_wq = wq_s26;
    last_k_r = k_r_s26;
    last_k_g = k_g_s26;
    last_k_b = k_b_s26;
    last_fit_ok = fit_ok_s26;
    last_ratio_ok = ratio_ok_s26;

    while (next_record <= record_count || input_index >= 0 || !pipe_empty()) begin
      @(posedge clk);
      advanced = adv_bit;
      loaded_s26 = adv_bit && pipe[SOLVER_STAGES - 1] >= 0 && records[pipe[SOLVER_STAGES - 1]].mode;
      if (adv_bit) begin
        expect_gates();
        for (int k = TOTAL_STAGES; k > 1; k--)
          pipe[k] = pipe[k-1];
        pipe[1] = input_index;
      end
      @(negedge clk);
      check_outputs(advanced, loaded_s26);

      // a new input only after the previous one was taken
      if (adv_bit) begin
        if (next_record <= record_count && ($urandom % 100) >= bubble_percent) begin
          if (records[next_record].knee_start != knee_start || records[next_record].knee_shift != knee_shift) begin
            drive_bubble();
            bubbles++;
            if (pipe_empty() && input_index < 0) begin
              knee_start = records[next_record].knee_start;
              knee_shift = records[next_record].knee_shift;
            end
          end else begin
            drive_record(next_record);
            next_record++;
          end
        end else begin
          drive_bubble();
          bubbles++;
        end
      end
      adv_bit = ($urandom % 100) >= stall_percent;
      if (!adv_bit)
        stall_cycles++;
    end

    // reciprocal sweep, every mantissa once
    for (int m = 0; m < (1 << 17) + 5; m++) begin
      @(negedge clk);
      if (m >= 5) begin
        sweep_checked++;
        if (sweep_recip !== recip_expected[m - 5])
          fail("recip", m - 5, 64'(sweep_recip), 64'(recip_expected[m - 5]));
      end
      sweep_mant = 17'(m);
    end

    for (int k = 9; k <= 35; k++) begin
      if (counted_hold[k] != expected_hold[k])
        fail($sformatf("hold clock pulses of s%02d", k), -1, 64'(counted_hold[k]), 64'(expected_hold[k]));
      if (k < 35 && counted_math[k] != expected_math[k])
        fail($sformatf("math clock pulses of s%02d", k), -1, 64'(counted_math[k]), 64'(expected_math[k]));
    end

    $display("solver results checked   %0d", checked_solver);
    $display("outputs checked          %0d (pass mode %0d)", checked_output, checked_mode0);
    $display("held results checked     %0d", held_checks);
    $display("stall cycles, bubbles    %0d, %0d", stall_cycles, bubbles);
    $display("reciprocals checked      %0d", sweep_checked);
    if (errors != 0 || checked_output != record_count || sweep_checked != (1 << 17) || checked_mode0 == 0)
      $fatal(1, "FAIL: %0d mismatches, %0d of %0d records reached the output", errors, checked_output, record_count);
    $display("PASS: %0d records, latency %0d + %0d advances", record_count, SOLVER_STAGES, TOTAL_STAGES - SOLVER_STAGES);
    $finish;
  end

endmodule
