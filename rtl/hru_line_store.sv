// ---------------------------------------------------------------
// hru_line_store.sv    Five row slots of line SRAM
// ---------------------------------------------------------------

module hru_line_store
  import hru_pkg::*;
(
  input  logic          clk_dp,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [1:0]    adv,
  input  cfg_t          cfg,

  // s01 token
  input  logic          valid_s01,
  input  logic          pix_s01,
  input  logic          line_start_s01,
  input  logic          center_s01,
  input  logic [8:0]    word_s01,
  input  logic [2:0]    write_slot_s01,
  input  logic [4:0]    row_valid_s01,

  // live records from the input stage
  input  logic [255:0]  record_s04,

  // rows of the window, one word per slot
  output logic          valid_s04,
  output logic          line_start_s04,
  output logic          center_s04,
  output logic [4:0]    slot_mask_s04,
  output logic [1279:0] slot_data_s04,
  output logic [255:0]  center_row_s04
);

  // ---------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------

  localparam int MACROS = 10;

  logic                clk_ctrl;
  logic                clk_s02;
  logic                clk_s03;
  logic                clk_s04;

  logic [9:0]          pair_next;
  logic                stripe_next;
  logic [MACROS-1:0]   read_next;
  logic [MACROS-1:0]   write_next;
  logic [4:0]          mask_next;
  logic [4:0]          live_next;
  logic [4:0]          middle_next;

  logic [9:0]          pair_s02;
  logic                valid_s02;
  logic                pix_s02;
  logic                stripe_s02;
  logic                line_start_s02;
  logic                center_s02;
  logic [8:0]          word_s02;
  logic [2:0]          slot_s02;
  logic [4:0]          row_valid_s02;
  logic [MACROS-1:0]   read_s02;

  logic                valid_s03;
  logic                pix_s03;
  logic                stripe_s03;
  logic                line_start_s03;
  logic                center_s03;
  logic [8:0]          word_s03;
  logic [2:0]          slot_s03;
  logic [4:0]          row_valid_s03;
  logic [MACROS-1:0]   read_s03;

  logic [7:0]          word_s04;
  logic [4:0]          high_s04;
  logic [4:0]          live_s04;
  logic [4:0]          middle_s04;
  logic [MACROS-1:0]   write_s04;

  logic [MACROS-1:0]   access;
  logic [7:0]          address [MACROS];
  logic [255:0]        rdata [MACROS];
  logic [223:0]        rdata_s04 [MACROS];
  logic [223:0]        stored [5];

  // ---------------------------------------------------------------
  // Stage clocks
  // ---------------------------------------------------------------

  hru_clock_gate u_gate_ctrl (
    .clk         (clk_dp),
    .enable      (adv[1] | rst),
    .test_enable (scan_en),
    .clk_gated   (clk_ctrl)
  );

  hru_clock_gate u_gate_s02 (
    .clk         (clk_dp),
    .enable      ((adv[1] & valid_s01) | rst),
    .test_enable (scan_en),
    .clk_gated   (clk_s02)
  );

  hru_clock_gate u_gate_s03 (
    .clk         (clk_dp),
    .enable      ((adv[1] & valid_s02) | rst),
    .test_enable (scan_en),
    .clk_gated   (clk_s03)
  );

  hru_clock_gate u_gate_s04 (
    .clk         (clk_dp),
    .enable      ((adv[1] & valid_s03) | rst),
    .test_enable (scan_en),
    .clk_gated   (clk_s04)
  );

  // ---------------------------------------------------------------
  // Read issue (s02)
  // ---------------------------------------------------------------

  // The pair counter finds the pad slots, whose word can lie past the
  // end of the high macro at W = 1024. They are neither read nor summed.
  assign pair_next   = line_start_s01 ? 10'd0 : pair_s02 + 10'd1;
  assign stripe_next = pair_next < cfg.width[10:1];

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      read_next[2*k]   = valid_s01 & stripe_next & (write_slot_s01 != 3'(k)) & ~word_s01[8];
      read_next[2*k+1] = valid_s01 & stripe_next & (write_slot_s01 != 3'(k)) & word_s01[8];
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (rst) begin
      pair_s02       <= '0;
      valid_s02      <= 1'b0;
      pix_s02        <= 1'b0;
      stripe_s02     <= 1'b0;
      line_start_s02 <= 1'b0;
      center_s02     <= 1'b0;
      read_s02       <= '0;
    end else begin
      if (valid_s01) begin
        pair_s02 <= pair_next;
      end
      valid_s02      <= valid_s01;
      pix_s02        <= pix_s01;
      stripe_s02     <= valid_s01 & stripe_next;
      line_start_s02 <= valid_s01 & line_start_s01;
      center_s02     <= valid_s01 & center_s01;
      read_s02       <= read_next;
    end
  end

  always_ff @(posedge clk_s02) begin
    word_s02      <= word_s01;
    slot_s02      <= write_slot_s01;
    row_valid_s02 <= row_valid_s01;
  end

  // ---------------------------------------------------------------
  // Write issue (s03)
  // ---------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      write_next[2*k]   = valid_s03 & pix_s03 & (slot_s03 == 3'(k)) & ~word_s03[8];
      write_next[2*k+1] = valid_s03 & pix_s03 & (slot_s03 == 3'(k)) & word_s03[8];
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (rst) begin
      valid_s03      <= 1'b0;
      pix_s03        <= 1'b0;
      stripe_s03     <= 1'b0;
      line_start_s03 <= 1'b0;
      center_s03     <= 1'b0;
      read_s03       <= '0;
    end else begin
      valid_s03      <= valid_s02;
      pix_s03        <= pix_s02;
      stripe_s03     <= stripe_s02;
      line_start_s03 <= line_start_s02;
      center_s03     <= center_s02;
      read_s03       <= read_s02;
    end
  end

  always_ff @(posedge clk_s03) begin
    word_s03      <= word_s02;
    slot_s03      <= slot_s02;
    row_valid_s03 <= row_valid_s02;
  end

  // ---------------------------------------------------------------
  // Live write and slot selects (s04)
  // ---------------------------------------------------------------

  // window row j of the token sits in slot (write slot - j) mod 5
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      live_next[k]   = slot_s03 == 3'(k);
      middle_next[k] = slot_s03 == 3'((k + 2) % 5);
      mask_next[k]   = 1'b0;
      for (int j = 0; j < 5; j++) begin
        if (slot_s03 == 3'((k + j) % 5)) begin
          mask_next[k] = stripe_s03 & row_valid_s03[j];
        end
      end
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (rst) begin
      valid_s04      <= 1'b0;
      line_start_s04 <= 1'b0;
      center_s04     <= 1'b0;
      write_s04      <= '0;
    end else begin
      valid_s04      <= valid_s03;
      line_start_s04 <= line_start_s03;
      center_s04     <= center_s03;
      write_s04      <= write_next;
    end
  end

  // One copy of the macro half for each slot, since each drives the
  // selects of 448 read data bits.
  always_ff @(posedge clk_s04) begin
    word_s04      <= word_s03[7:0];
    high_s04      <= {5{word_s03[8]}};
    live_s04      <= live_next;
    middle_s04    <= middle_next;
    slot_mask_s04 <= mask_next;
  end

  // ---------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------

  // The write address runs two advances behind the read address.
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      access[m]  = adv[0] & (read_s02[m] | write_s04[m]);
      address[m] = write_s04[m] ? word_s04[7:0] : word_s02[7:0];
    end
  end

  generate

  hru_sram u_slot0_lo (
    .clk     (clk_dp),
    .scan_en (scan_en),
    .ce      (access[0]),
    .we      (write_s04[0]),
    .addr    (address[0]),
    .wdata   (record_s04),
    .rdata   (rdata[0])
  );

  hru_sram u_slot0_hi (
    .clk     (clk_dp),
    .scan_en (scan_en),
    .ce      (access[1]),
    .we      (write_s04[1]),
    .addr    (address[1]),
    .wdata   (record_s04),
    .rdata   (rdata[1])
  );

  hru_sram u_slot1_lo (
    .clk     (clk_dp),
    .scan_en (scan_en),
    .ce      (access[2]),
    .we      (write_s04[2]),
    .addr    (address[2]),
    .wdata   (record_s04),
    .rdata   (rdata[2])
  );

  hru_sram u_slot1_hi (
    .clk     (clk_dp),
    .scan_en (scan_en),
    .ce      (access[3]),
    .we      (write_s04[3]),
    .addr    (address[3]),
    .wdata   (record_s04),
    .rdata   (rdata[3])
  );

  hru_sram u_slot2_lo (
    .clk     (clk_dp),
    .scan_en (scan_en),
    .ce      (access[4]),
    .we      (write_s04[4]),
    .addr    (address[4]),
    .wdata   (record_s04),
    .rdata   (rdata[4])
  );

  hru_sram u_slot2_hi (
    .clk     (clk_dp),
    .scan_en (scan_en),
    .ce      (access[5]),
    .we      (write_s04[5]),
    .addr    (address[5]),
    .wdata   (record_s04),
    .rdata   (rdata[5])
  );

  hru_sram u_slot3_lo (
    .clk     (clk_dp),
    .scan_en (scan_en),
    .ce      (access[6]),
    .we      (write_s04[6]),
    .addr    (address[6]),
    .wdata   (record_s04),
    .rdata   (rdata[6])
  );

  hru_sram u_slot3_hi (
    .clk     (clk_dp),
    .scan_en (scan_en),
    .ce      (access[7]),
    .we      (write_s04[7]),
    .addr    (address[7]),
    .wdata   (record_s04),
    .rdata   (rdata[7])
  );

  hru_sram u_slot4_lo (
    .clk     (clk_dp),
    .scan_en (scan_en),
    .ce      (access[8]),
    .we      (write_s04[8]),
    .addr    (address[8]),
    .wdata   (record_s04),
    .rdata   (rdata[8])
  );

  hru_sram u_slot4_hi (
    .clk     (clk_dp),
    .scan_en (scan_en),
    .ce      (access[9]),
    .we      (write_s04[9]),
    .addr    (address[9]),
    .wdata   (record_s04),
    .rdata   (rdata[9])
  );

  endgenerate

  // A read and a write in one macro would lose the read. The check is armed
  // at the first edge in reset, since the state before it can be random.
  // Synthesis leaves the arming block out, as nothing but the check reads it.
  bit access_check_armed = 1'b0;

  initial begin
    @(posedge clk_dp iff rst === 1'b1);
    access_check_armed = 1'b1;
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_check
    a_single_access : assert property (
      @(posedge clk_dp) disable iff (rst || !access_check_armed) !(adv[0] & read_s02[m] & write_s04[m])
    );
  end

  // ---------------------------------------------------------------
  // Read data (s04)
  // ---------------------------------------------------------------

  // Bits 127:112 of each record are zero and are not registered.
  for (genvar m = 0; m < MACROS; m++) begin : g_read

    logic clk_read;

    hru_clock_gate u_gate_read (
      .clk         (clk_dp),
      .enable      ((adv[1] & read_s03[m]) | rst),
      .test_enable (scan_en),
      .clk_gated   (clk_read)
    );

    logic [223:0] data_s04;

    always_ff @(posedge clk_read) begin
      data_s04 <= {rdata[m][239:128], rdata[m][111:0]};
    end

    assign rdata_s04[m] = data_s04;

  end

  // ---------------------------------------------------------------
  // Slot words and center row
  // ---------------------------------------------------------------

  always_comb begin
    center_row_s04 = '0;
    for (int k = 0; k < 5; k++) begin
      stored[k] = high_s04[k] ? rdata_s04[2*k+1] : rdata_s04[2*k];
      if (live_s04[k]) begin
        slot_data_s04[256*k +: 256] = record_s04;
      end else begin
        slot_data_s04[256*k +: 256] = {16'd0, stored[k][223:112], 16'd0, stored[k][111:0]};
      end
      if (middle_s04[k]) begin
        center_row_s04 = center_row_s04 | {16'd0, stored[k][223:112], 16'd0, stored[k][111:0]};
      end
    end
  end

endmodule
