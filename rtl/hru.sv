// ---------------------------------------------------------------
// hru.sv    Highlight recovery unit top level
// ---------------------------------------------------------------

module hru
  import hru_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                pclk,
  input  logic                presetn,

  // pixels in
  input  logic                in_valid,
  output logic                in_ready,
  input  logic                in_sof,
  input  logic                in_eol,
  input  logic                in_eof,
  input  logic [12*LANES-1:0] in_r,
  input  logic [12*LANES-1:0] in_g,
  input  logic [12*LANES-1:0] in_b,
  input  logic [12*LANES-1:0] in_w,

  // pixels out
  output logic                out_valid,
  input  logic                out_ready,
  output logic                out_sof,
  output logic                out_eol,
  output logic                out_eof,
  output logic [14*LANES-1:0] out_r,
  output logic [14*LANES-1:0] out_g,
  output logic [14*LANES-1:0] out_b,
  output logic [14*LANES-1:0] out_w,

  // APB
  input  logic [11:0]         apb_addr,
  input  logic                apb_sel,
  input  logic                apb_enable,
  input  logic                apb_write,
  input  logic [31:0]         apb_wdata,
  output logic [31:0]         apb_rdata,
  output logic                apb_ready,
  output logic                apb_slverr,

  // scan
  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

  // ---------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------

  // advance enable copies: input stage, line store, window, then per lane
  localparam int ADV_INPUT  = 0;
  localparam int ADV_LINE   = 1;
  localparam int ADV_WINDOW = 3;
  localparam int ADV_LANE   = 5;
  localparam int ADV_COPIES = ADV_LANE + 6 * LANES;

  logic                   clk_free;
  logic                   clk_free_first;
  logic                   clk_dp;
  logic                   rst;
  logic                   port_ready;
  logic                   prst;
  logic                   pclk_ready;
  logic                   dp_enable;
  logic [ADV_COPIES-1:0]  adv;

  cfg_t                   regs;
  cfg_t                   cfg;
  logic                   commit;
  logic                   commit_busy;
  logic                   snapshot_load;
  err_t                   snapshot_errors;
  logic [15:0]            snapshot_frames;
  logic                   cfg_pending;
  logic                   cfg_loaded;
  logic                   cfg_take;
  err_t                   err_event;
  logic                   frame_done;

  logic                   valid_s01;
  logic                   pix_s01;
  logic                   line_start_s01;
  logic [12*LANES-1:0]    r_s01;
  logic [12*LANES-1:0]    g_s01;
  logic [12*LANES-1:0]    b_s01;
  logic [12*LANES-1:0]    w_s01;
  logic [8:0]             word_s01;
  logic [2:0]             write_slot_s01;
  logic [4:0]             row_valid_s01;
  logic                   center_s01;

  logic [128*LANES-1:0]   record_s04;
  logic                   valid_s04;
  logic                   line_start_s04;
  logic                   center_s04;
  logic [4:0]             slot_mask_s04;
  logic [1279:0]          slot_data_s04;
  logic [255:0]           center_row_s04;

  logic                   valid_s08;
  logic [LANES-1:0]       mode_s08;
  logic [5*LANES-1:0]     n_s08;
  logic [17*LANES-1:0]    sum_l_s08;
  logic [17*LANES-1:0]    sum_w_s08;
  logic [17*LANES-1:0]    sum_r_s08;
  logic [17*LANES-1:0]    sum_g_s08;
  logic [17*LANES-1:0]    sum_b_s08;
  logic [29*LANES-1:0]    sum_ll_s08;
  logic [29*LANES-1:0]    sum_lw_s08;
  logic [60*LANES-1:0]    center_s08;

  logic [LANES-1:0]       valid_s35;
  logic [14*LANES-1:0]    r_s35;
  logic [14*LANES-1:0]    g_s35;
  logic [14*LANES-1:0]    b_s35;
  logic [14*LANES-1:0]    w_s35;

  // ---------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------

  // Two always-open gates give the free-running branch the same gate
  // depth as the datapath registers behind the root and stage gates.
  hru_clock_gate u_free_gate0 (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .clk_gated   (clk_free_first)
  );

  hru_clock_gate u_free_gate1 (
    .clk         (clk_free_first),
    .enable      (1'b1),
    .test_enable (scan_en),
    .clk_gated   (clk_free)
  );

  hru_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (dp_enable | rst),
    .test_enable (scan_en),
    .clk_gated   (clk_dp)
  );

  hru_reset_sync u_core_reset (
    .clk        (clk_free),
    .rst_n_in   (rst_n),
    .scan_mode  (scan_mode),
    .rst        (rst),
    .port_ready (port_ready)
  );

  hru_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n_in   (presetn),
    .scan_mode  (scan_mode),
    .rst        (prst),
    .port_ready (pclk_ready)
  );

  // ---------------------------------------------------------------
  // Registers and settings crossing
  // ---------------------------------------------------------------

  hru_apb_regs u_regs (
    .pclk            (pclk),
    .prst            (prst),
    .port_ready      (pclk_ready),
    .apb_addr        (apb_addr),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .regs            (regs),
    .commit          (commit),
    .commit_busy     (commit_busy),
    .snapshot_load   (snapshot_load),
    .snapshot_errors (snapshot_errors),
    .snapshot_frames (snapshot_frames)
  );

  hru_config_cdc u_config (
    .pclk            (pclk),
    .prst            (prst),
    .pclk_ready      (pclk_ready),
    .regs            (regs),
    .commit          (commit),
    .commit_busy     (commit_busy),
    .snapshot_load   (snapshot_load),
    .snapshot_errors (snapshot_errors),
    .snapshot_frames (snapshot_frames),
    .clk_free        (clk_free),
    .rst             (rst),
    .cfg             (cfg),
    .cfg_pending     (cfg_pending),
    .cfg_loaded      (cfg_loaded),
    .cfg_take        (cfg_take),
    .err_event       (err_event),
    .frame_done      (frame_done)
  );

  // ---------------------------------------------------------------
  // Stripe controller (s01, s36)
  // ---------------------------------------------------------------

  hru_stripe_ctrl #(
    .LANES      (LANES),
    .ADV_COPIES (ADV_COPIES)
  ) u_stripe (
    .clk_free       (clk_free),
    .clk_dp         (clk_dp),
    .rst            (rst),
    .port_ready     (port_ready),
    .scan_en        (scan_en),
    .line_pairs     (cfg.width[10:1]),
    .cfg_pending    (cfg_pending),
    .cfg_loaded     (cfg_loaded),
    .cfg_take       (cfg_take),
    .err_event      (err_event),
    .frame_done     (frame_done),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_sof         (in_sof),
    .in_eol         (in_eol),
    .in_eof         (in_eof),
    .in_r           (in_r),
    .in_g           (in_g),
    .in_b           (in_b),
    .in_w           (in_w),
    .valid_s01      (valid_s01),
    .pix_s01        (pix_s01),
    .line_start_s01 (line_start_s01),
    .r_s01          (r_s01),
    .g_s01          (g_s01),
    .b_s01          (b_s01),
    .w_s01          (w_s01),
    .word_s01       (word_s01),
    .write_slot_s01 (write_slot_s01),
    .row_valid_s01  (row_valid_s01),
    .center_s01     (center_s01),
    .valid_s35      (valid_s35),
    .r_s35          (r_s35),
    .g_s35          (g_s35),
    .b_s35          (b_s35),
    .w_s35          (w_s35),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_sof        (out_sof),
    .out_eol        (out_eol),
    .out_eof        (out_eof),
    .out_r          (out_r),
    .out_g          (out_g),
    .out_b          (out_b),
    .out_w          (out_w),
    .adv            (adv),
    .dp_enable      (dp_enable)
  );

  // ---------------------------------------------------------------
  // Input stage and line store (s02 .. s04)
  // ---------------------------------------------------------------

  hru_input_stage #(
    .LANES (LANES)
  ) u_input (
    .clk_dp     (clk_dp),
    .rst        (rst),
    .scan_en    (scan_en),
    .adv        (adv[ADV_INPUT]),
    .cfg        (cfg),
    .pix_s01    (pix_s01),
    .r_s01      (r_s01),
    .g_s01      (g_s01),
    .b_s01      (b_s01),
    .w_s01      (w_s01),
    .record_s04 (record_s04)
  );

  hru_line_store u_line (
    .clk_dp         (clk_dp),
    .rst            (rst),
    .scan_en        (scan_en),
    .adv            (adv[ADV_LINE +: 2]),
    .cfg            (cfg),
    .valid_s01      (valid_s01),
    .pix_s01        (pix_s01),
    .line_start_s01 (line_start_s01),
    .center_s01     (center_s01),
    .word_s01       (word_s01),
    .write_slot_s01 (write_slot_s01),
    .row_valid_s01  (row_valid_s01),
    .record_s04     (record_s04),
    .valid_s04      (valid_s04),
    .line_start_s04 (line_start_s04),
    .center_s04     (center_s04),
    .slot_mask_s04  (slot_mask_s04),
    .slot_data_s04  (slot_data_s04),
    .center_row_s04 (center_row_s04)
  );

  // ---------------------------------------------------------------
  // Window accumulator (s05 .. s08)
  // ---------------------------------------------------------------

  hru_window_acc #(
    .LANES (LANES)
  ) u_window (
    .clk_dp         (clk_dp),
    .rst            (rst),
    .scan_en        (scan_en),
    .adv            (adv[ADV_WINDOW +: 2]),
    .cfg            (cfg),
    .valid_s04      (valid_s04),
    .line_start_s04 (line_start_s04),
    .center_s04     (center_s04),
    .slot_mask_s04  (slot_mask_s04),
    .slot_data_s04  (slot_data_s04),
    .center_row_s04 (center_row_s04),
    .valid_s08      (valid_s08),
    .mode_s08       (mode_s08),
    .n_s08          (n_s08),
    .sum_l_s08      (sum_l_s08),
    .sum_w_s08      (sum_w_s08),
    .sum_r_s08      (sum_r_s08),
    .sum_g_s08      (sum_g_s08),
    .sum_b_s08      (sum_b_s08),
    .sum_ll_s08     (sum_ll_s08),
    .sum_lw_s08     (sum_lw_s08),
    .center_s08     (center_s08)
  );

  // ---------------------------------------------------------------
  // Solver and reconstruction lanes (s09 .. s35)
  // ---------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    logic               valid_s26;
    logic               mode_s26;
    logic signed [19:0] wq_s26;
    logic [17:0]        k_r_s26;
    logic [17:0]        k_g_s26;
    logic [17:0]        k_b_s26;
    logic               fit_ok_s26;
    logic               ratio_ok_s26;
    logic [59:0]        center_s26;

    hru_solver u_solver (
      .clk_dp       (clk_dp),
      .rst          (rst),
      .scan_en      (scan_en),
      .adv          (adv[ADV_LANE + 6 * lane +: 4]),
      .valid_s08    (valid_s08),
      .mode_s08     (mode_s08[lane]),
      .n_s08        (n_s08[5*lane +: 5]),
      .sum_l_s08    (sum_l_s08[17*lane +: 17]),
      .sum_w_s08    (sum_w_s08[17*lane +: 17]),
      .sum_r_s08    (sum_r_s08[17*lane +: 17]),
      .sum_g_s08    (sum_g_s08[17*lane +: 17]),
      .sum_b_s08    (sum_b_s08[17*lane +: 17]),
      .sum_ll_s08   (sum_ll_s08[29*lane +: 29]),
      .sum_lw_s08   (sum_lw_s08[29*lane +: 29]),
      .center_s08   (center_s08[60*lane +: 60]),
      .valid_s26    (valid_s26),
      .mode_s26     (mode_s26),
      .wq_s26       (wq_s26),
      .k_r_s26      (k_r_s26),
      .k_g_s26      (k_g_s26),
      .k_b_s26      (k_b_s26),
      .fit_ok_s26   (fit_ok_s26),
      .ratio_ok_s26 (ratio_ok_s26),
      .center_s26   (center_s26)
    );

    hru_reconstruct u_reconstruct (
      .clk_dp       (clk_dp),
      .rst          (rst),
      .scan_en      (scan_en),
      .adv          (adv[ADV_LANE + 6 * lane + 4 +: 2]),
      .knee_start   (cfg.knee_start),
      .knee_shift   (cfg.knee_shift),
      .valid_s26    (valid_s26),
      .mode_s26     (mode_s26),
      .wq_s26       (wq_s26),
      .k_r_s26      (k_r_s26),
      .k_g_s26      (k_g_s26),
      .k_b_s26      (k_b_s26),
      .fit_ok_s26   (fit_ok_s26),
      .ratio_ok_s26 (ratio_ok_s26),
      .center_s26   (center_s26),
      .valid_s35    (valid_s35[lane]),
      .out_r_s35    (r_s35[14*lane +: 14]),
      .out_g_s35    (g_s35[14*lane +: 14]),
      .out_b_s35    (b_s35[14*lane +: 14]),
      .out_w_s35    (w_s35[14*lane +: 14])
    );

  end

  // chains are stitched in layout
  assign scan_out = '0;

endmodule
