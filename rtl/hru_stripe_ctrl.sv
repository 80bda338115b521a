// ---------------------------------------------------------------
// hru_stripe_ctrl.sv    Stream handshake, stripe geometry, advance enable
// ---------------------------------------------------------------

module hru_stripe_ctrl
  import hru_pkg::*;
#(
  parameter int LANES      = 2,
  parameter int ADV_COPIES = 1
) (
  input  logic                  clk_free,
  input  logic                  clk_dp,
  input  logic                  rst,
  input  logic                  port_ready,
  input  logic                  scan_en,

  // settings handshake
  input  logic [9:0]            line_pairs,
  input  logic                  cfg_pending,
  input  logic                  cfg_loaded,
  output logic                  cfg_take,
  output err_t                  err_event,
  output logic                  frame_done,

  // pixels in
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic                  in_sof,
  input  logic                  in_eol,
  input  logic                  in_eof,
  input  logic [12*LANES-1:0]   in_r,
  input  logic [12*LANES-1:0]   in_g,
  input  logic [12*LANES-1:0]   in_b,
  input  logic [12*LANES-1:0]   in_w,

  // s01 token
  output logic                  valid_s01,
  output logic                  pix_s01,
  output logic                  line_start_s01,
  output logic [12*LANES-1:0]   r_s01,
  output logic [12*LANES-1:0]   g_s01,
  output logic [12*LANES-1:0]   b_s01,
  output logic [12*LANES-1:0]   w_s01,
  output logic [8:0]            word_s01,
  output logic [2:0]            write_slot_s01,
  output logic [4:0]            row_valid_s01,
  output logic                  center_s01,

  // lane results
  input  logic [LANES-1:0]      valid_s35,
  input  logic [14*LANES-1:0]   r_s35,
  input  logic [14*LANES-1:0]   g_s35,
  input  logic [14*LANES-1:0]   b_s35,
  input  logic [14*LANES-1:0]   w_s35,

  // pixels out
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic                  out_sof,
  output logic                  out_eol,
  output logic                  out_eof,
  output logic [14*LANES-1:0]   out_r,
  output logic [14*LANES-1:0]   out_g,
  output logic [14*LANES-1:0]   out_b,
  output logic [14*LANES-1:0]   out_w,

  // advance enable and root gate
  output logic [ADV_COPIES-1:0] adv,
  output logic                  dp_enable
);

  // ---------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------

  localparam int ITEM  = 3 + 4 * 14 * LANES;
  localparam int DEPTH = 35;

  typedef enum logic [2:0] {
    IDLE,
    TAKE,
    LOAD,
    ROW,
    PAD,
    FLUSH
  } mode_t;

  mode_t       mode_q;
  mode_t       mode_d;
  logic [9:0]  pair_q;
  logic [9:0]  pair_d;
  logic [1:0]  row_q;
  logic [1:0]  row_d;
  logic [2:0]  slot_q;
  logic [2:0]  slot_d;
  logic [2:0]  slot_next;
  logic [4:0]  slot_valid_q;
  logic [4:0]  slot_valid_d;
  logic        flush_q;
  logic        flush_d;
  logic        last_flush_q;
  logic        last_flush_d;
  logic        eof_seen_q;
  logic        eof_seen_d;

  logic        adv_q;
  logic        adv_d;
  logic [4:0]  adv_bus_q;
  logic [3:0]  pixel_bus_q;
  logic        in_ready_q;
  logic        in_ready_d;
  logic        accept;
  logic        need_config;
  logic        drained;
  logic [5:0]  inflight_q;
  logic [5:0]  inflight_d;

  logic        take_d;
  logic        done_d;
  err_t        err_d;
  logic        at_end;
  logic        pad_follows;

  logic        tok_valid;
  logic        tok_pix;
  logic        tok_pad;
  logic [4:0]  tok_rows;
  logic        tok_center;
  logic        tok_sof;
  logic        tok_eol;
  logic        tok_eof;

  logic [9:0]  half;
  logic [9:0]  last_pair;
  logic [8:0]  start_word;

  logic        sof_s01;
  logic        eol_s01;
  logic        eof_s01;
  logic        clk_side;
  logic [3:0]  side_s [2:DEPTH];

  logic [ITEM-1:0] item_s35;
  logic [ITEM-1:0] out_s36;
  logic [ITEM-1:0] skid0_s36;
  logic [ITEM-1:0] skid1_s36;
  logic        clk_out;
  logic [1:0]  clk_skid;
  logic        out_valid_q;
  logic        out_valid_d;
  logic [1:0]  skid_count_q;
  logic        skid_any;
  logic        skid_rd_q;
  logic        skid_wr_q;
  logic        arrive;
  logic        pop;
  logic        load_out;
  logic        skid_read;
  logic        skid_write;
  logic        taken_q;
  logic [1:0]  held_q;
  logic [2:0]  held_d;

  // ---------------------------------------------------------------
  // Stripe geometry
  // ---------------------------------------------------------------

  assign half       = line_pairs;
  assign last_pair  = half - 10'd1;
  assign start_word = 9'd256 - half[9:1];

  assign accept      = in_valid & in_ready;
  assign need_config = cfg_pending | ~cfg_loaded;
  assign drained     = ~valid_s01 & (inflight_q == 6'd0);
  assign pad_follows = (half == 10'd1) & (pair_q == half);
  assign slot_next   = (slot_q == 3'd4) ? 3'd0 : slot_q + 3'd1;

  // ---------------------------------------------------------------
  // Token sequencer
  // ---------------------------------------------------------------

  always_comb begin
    mode_d         = mode_q;
    pair_d         = pair_q;
    row_d          = row_q;
    slot_d         = slot_q;
    slot_valid_d   = slot_valid_q;
    flush_d        = flush_q;
    last_flush_d   = last_flush_q;
    eof_seen_d     = eof_seen_q;
    done_d         = 1'b0;
    err_d          = '0;
    at_end         = 1'b0;
    tok_valid      = 1'b0;
    tok_pix        = 1'b0;
    tok_pad        = 1'b0;

    case (mode_q)
      // waiting for the start of a frame
      IDLE: begin
        if (accept & in_sof) begin
          tok_valid = 1'b1;
          tok_pix   = 1'b1;
        end
        else if (accept) begin
          err_d.sof_missing = 1'b1;
        end

        if (~(accept & in_sof) & need_config) begin
          mode_d = TAKE;
        end
      end

      // settings copy between frames
      TAKE: begin
        if (~need_config) begin
          mode_d = IDLE;
        end
        else if (drained & cfg_pending) begin
          mode_d = LOAD;
        end
      end

      // The take is held for as long as a request is seen, so a request that
      // an APB reset withdraws, or that arrives in any LOAD cycle, is still
      // handled. The crossing drops cfg_pending on the edge of its load.
      LOAD: begin
        if (~cfg_pending) begin
          mode_d = IDLE;
        end
      end

      ROW: begin
        if (accept) begin
          tok_valid = 1'b1;
          tok_pix   = 1'b1;
          if (in_sof) begin
            err_d.sof_inside = 1'b1;
          end
        end
      end

      FLUSH: begin
        if (adv_q) begin
          tok_valid = 1'b1;
          at_end    = pair_q == last_pair;
          pair_d    = at_end ? half : pair_q + 10'd1;
          if (at_end) begin
            mode_d = PAD;
          end
        end
      end

      // one pad slot a line, two when W = 2
      PAD: begin
        if (adv_q) begin
          tok_valid = 1'b1;
          tok_pad   = 1'b1;
          if (pad_follows) begin
            pair_d = pair_q + 10'd1;
          end
          else begin
            pair_d = '0;
            row_d  = (row_q == 2'd3) ? row_q : row_q + 2'd1;
            slot_d = slot_next;
            if (flush_q & last_flush_q) begin
              mode_d       = IDLE;
              done_d       = 1'b1;
              row_d        = '0;
              slot_d       = '0;
              slot_valid_d = '0;
              flush_d      = 1'b0;
              last_flush_d = 1'b0;
              eof_seen_d   = 1'b0;
            end
            else if (flush_q | eof_seen_q) begin
              mode_d                  = FLUSH;
              last_flush_d            = flush_q;
              flush_d                 = 1'b1;
              slot_valid_d[slot_next] = 1'b0;
            end
            else begin
              mode_d = ROW;
            end
          end
        end
      end

      default: begin
        mode_d = IDLE;
      end
    endcase

    // input pair, marker checks
    if (tok_pix) begin
      at_end            = pair_q == last_pair;
      err_d.eol_early   = in_eol & ~at_end;
      err_d.eol_missing = at_end & ~in_eol;
      err_d.eof_early   = in_eof & ~at_end;
      eof_seen_d        = eof_seen_d | in_eof;
      pair_d            = at_end ? half : pair_q + 10'd1;
      mode_d            = at_end ? PAD : ROW;
      if (pair_q == 10'd0) begin
        slot_valid_d[slot_q] = 1'b1;
      end
    end
  end

  // window rows r-1 .. r-4 from the slot valid bits
  always_comb begin
    tok_rows = '0;
    for (int k = 1; k < 5; k++) begin
      tok_rows[k] = slot_valid_q[(int'(slot_q) + 5 - k) % 5];
    end
    tok_rows[0] = tok_pix;
    if (tok_pad) begin
      tok_rows = '0;
    end
  end

  // completed center and its output markers
  assign tok_center = tok_valid & (row_q >= 2'd2) & (pair_q != 10'd0) & ~(tok_pad & (pair_q != half));
  assign tok_sof    = tok_center & (row_q == 2'd2) & (pair_q == 10'd1);
  assign tok_eol    = tok_center & tok_pad;
  assign tok_eof    = tok_eol & flush_q & last_flush_q;

  // ---------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------

  always_ff @(posedge clk_free) begin
    if (rst) begin
      mode_q       <= IDLE;
      pair_q       <= '0;
      row_q        <= '0;
      slot_q       <= '0;
      slot_valid_q <= '0;
      flush_q      <= 1'b0;
      last_flush_q <= 1'b0;
      eof_seen_q   <= 1'b0;
      cfg_take     <= 1'b0;
      frame_done   <= 1'b0;
      err_event    <= '0;
    end
    else begin
      mode_q       <= mode_d;
      pair_q       <= pair_d;
      row_q        <= row_d;
      slot_q       <= slot_d;
      slot_valid_q <= slot_valid_d;
      flush_q      <= flush_d;
      last_flush_q <= last_flush_d;
      eof_seen_q   <= eof_seen_d;
      cfg_take     <= take_d;
      frame_done   <= done_d;
      err_event    <= err_d;
    end
  end

  assign take_d = mode_d == LOAD;

  // in_ready is only raised for a cycle in which adv is also high
  assign in_ready_d = adv_d & ((mode_d == ROW) | ((mode_d == IDLE) & ~need_config));

  always_ff @(posedge clk_free) begin
    if (rst) begin
      in_ready_q  <= 1'b0;
      pixel_bus_q <= '0;
    end
    else begin
      in_ready_q  <= in_ready_d;
      pixel_bus_q <= {4{in_ready_d}};
    end
  end

  assign in_ready = in_ready_q & port_ready;

  // advances left until the youngest token reaches s36
  always_comb begin
    inflight_d = inflight_q;
    if (adv_q & valid_s01) begin
      inflight_d = 6'(DEPTH - 1);
    end
    else if (adv_q & (inflight_q != 6'd0)) begin
      inflight_d = inflight_q - 6'd1;
    end
  end

  always_ff @(posedge clk_free) begin
    if (rst) begin
      inflight_q <= '0;
    end
    else begin
      inflight_q <= inflight_d;
    end
  end

  // ---------------------------------------------------------------
  // s01 input register
  // ---------------------------------------------------------------

  always_ff @(posedge clk_free) begin
    if (rst) begin
      valid_s01      <= 1'b0;
      pix_s01        <= 1'b0;
      line_start_s01 <= 1'b0;
      center_s01     <= 1'b0;
      sof_s01        <= 1'b0;
      eol_s01        <= 1'b0;
      eof_s01        <= 1'b0;
    end
    else if (adv_q) begin
      valid_s01      <= tok_valid;
      pix_s01        <= tok_pix;
      line_start_s01 <= tok_valid & ~tok_pad & (pair_q == 10'd0);
      center_s01     <= tok_center;
      sof_s01        <= tok_sof;
      eol_s01        <= tok_eol;
      eof_s01        <= tok_eof;
    end
  end

  // Each pixel bus has its own copy of adv and of in_ready, to keep every
  // copy at 32 loads or fewer and in_valid off the 96 data enables. A
  // bubble loads the bus with its valid bit low.
  always_ff @(posedge clk_free) begin
    if (adv_bus_q[0]) begin
      r_s01 <= pixel_bus_q[0] ? in_r : '0;
    end
  end

  always_ff @(posedge clk_free) begin
    if (adv_bus_q[1]) begin
      g_s01 <= pixel_bus_q[1] ? in_g : '0;
    end
  end

  always_ff @(posedge clk_free) begin
    if (adv_bus_q[2]) begin
      b_s01 <= pixel_bus_q[2] ? in_b : '0;
    end
  end

  always_ff @(posedge clk_free) begin
    if (adv_bus_q[3]) begin
      w_s01 <= pixel_bus_q[3] ? in_w : '0;
    end
  end

  always_ff @(posedge clk_free) begin
    if (adv_bus_q[4]) begin
      word_s01       <= start_word + pair_q[8:0];
      write_slot_s01 <= slot_q;
      row_valid_s01  <= tok_rows;
    end
  end

  // ---------------------------------------------------------------
  // Sideband delay line s02 .. s35
  // ---------------------------------------------------------------

  hru_clock_gate u_side_gate (
    .clk         (clk_dp),
    .enable      (adv_q | rst),
    .test_enable (scan_en),
    .clk_gated   (clk_side)
  );

  always_ff @(posedge clk_side) begin
    if (rst) begin
      for (int s = 2; s <= DEPTH; s++) begin
        side_s[s] <= '0;
      end
    end
    else begin
      side_s[2] <= {center_s01, sof_s01, eol_s01, eof_s01};
      for (int s = 3; s <= DEPTH; s++) begin
        side_s[s] <= side_s[s-1];
      end
    end
  end

  // ---------------------------------------------------------------
  // s36 output register and skid buffer
  // ---------------------------------------------------------------

  assign item_s35 = {side_s[DEPTH][2:0], r_s35, g_s35, b_s35, w_s35};
  assign arrive   = adv_q & side_s[DEPTH][3];
  assign skid_any = skid_count_q != 2'd0;

  // out_ready is used as it arrives only in the block below
  assign pop        = out_valid & out_ready;
  assign load_out   = out_valid_q ? pop & (skid_any | arrive) : arrive;
  assign skid_read  = pop & skid_any;
  assign skid_write = arrive & (skid_any | (out_valid_q & ~pop));

  always_comb begin
    out_valid_d = out_valid_q;
    if (load_out) begin
      out_valid_d = 1'b1;
    end
    else if (pop) begin
      out_valid_d = 1'b0;
    end
  end

  always_ff @(posedge clk_free) begin
    if (rst) begin
      out_valid_q  <= 1'b0;
      skid_count_q <= '0;
      skid_rd_q    <= 1'b0;
      skid_wr_q    <= 1'b0;
    end
    else begin
      out_valid_q  <= out_valid_d;
      skid_count_q <= skid_count_q + 2'(skid_write) - 2'(skid_read);
      skid_rd_q    <= skid_rd_q ^ skid_read;
      skid_wr_q    <= skid_wr_q ^ skid_write;
    end
  end

  hru_clock_gate u_out_gate (
    .clk         (clk_dp),
    .enable      (load_out | rst),
    .test_enable (scan_en),
    .clk_gated   (clk_out)
  );

  always_ff @(posedge clk_out) begin
    out_s36 <= ~skid_any ? item_s35 : skid_rd_q ? skid1_s36 : skid0_s36;
  end

  hru_clock_gate u_skid0_gate (
    .clk         (clk_dp),
    .enable      ((skid_write & ~skid_wr_q) | rst),
    .test_enable (scan_en),
    .clk_gated   (clk_skid[0])
  );

  hru_clock_gate u_skid1_gate (
    .clk         (clk_dp),
    .enable      ((skid_write & skid_wr_q) | rst),
    .test_enable (scan_en),
    .clk_gated   (clk_skid[1])
  );

  always_ff @(posedge clk_skid[0]) begin
    skid0_s36 <= item_s35;
  end

  always_ff @(posedge clk_skid[1]) begin
    skid1_s36 <= item_s35;
  end

  assign out_valid = out_valid_q & port_ready;
  assign {out_sof, out_eol, out_eof, out_r, out_g, out_b, out_w} = out_s36;

  // ---------------------------------------------------------------
  // Advance enable
  // ---------------------------------------------------------------

  // taken_q is the registered copy of out_ready, qualified by out_valid.
  // held counts the output register and skid entries, and counts a taken
  // pixel for one more cycle, until taken_q reports it.
  //
  // Skid depth: a pixel not taken at edge e shows in taken_q only after e,
  // and adv computed from it is low only after edge e+1. Pixels can still
  // arrive at e and at e+1, so the skid holds two behind the output
  // register. adv stays high only while held is 2 or below, which keeps
  // the three places from overflowing and still moves one pixel a cycle
  // with out_ready held high (held then settles at 2).
  //
  // The adv copies are separate registers that each feed 32 loads or
  // fewer. Synthesis must keep them apart.
  always_ff @(posedge clk_free) begin
    if (rst) begin
      taken_q <= 1'b0;
    end
    else begin
      taken_q <= pop;
    end
  end

  assign held_d = 3'(held_q) + 3'(arrive) - 3'(taken_q);
  assign adv_d  = held_d < 3'd3;

  always_ff @(posedge clk_free) begin
    if (rst) begin
      held_q    <= '0;
      adv_q     <= 1'b0;
      adv_bus_q <= '0;
      adv       <= '0;
    end
    else begin
      held_q    <= held_d[1:0];
      adv_q     <= adv_d;
      adv_bus_q <= {5{adv_d}};
      adv       <= {ADV_COPIES{adv_d}};
    end
  end

  // ---------------------------------------------------------------
  // Root clock gate enable
  // ---------------------------------------------------------------

  assign dp_enable = valid_s01 | (inflight_q != 6'd0) | out_valid_q | skid_any | (mode_q == PAD) | (mode_q == FLUSH);

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------

  always_ff @(posedge clk_free) begin
    if (~rst) begin
      assert (held_d <= 3'd3);
      assert (~(skid_write & ~skid_read & (skid_count_q == 2'd2)));
      assert (~skid_any | out_valid_q);
      assert (valid_s35 == {LANES{side_s[DEPTH][3]}});
      assert ((mode_q != IDLE) | ((pair_q == '0) & (row_q == '0) & (slot_q == '0) & (slot_valid_q == '0)));
    end
  end

endmodule
