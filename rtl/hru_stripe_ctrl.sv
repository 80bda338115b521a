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
  mode_t       mode;
  mode_t       mode_d;
  logic [9:0]  pair_q;
  logic [9:0]  pair;
  logic [9:0]  pair_d;
  logic [1:0]  row_q;
  logic [1:0]  row_d;
  logic [2:0]  slot_q;
  logic [2:0]  slot_d;
  logic [2:0]  slot_next;
  logic [4:0]  slot_valid_q;
  logic [4:0]  slot_valid;
  logic [4:0]  slot_valid_d;
  logic [11:0] slot_ring;
  logic        flush_q;
  logic        flush_d;
  logic        last_flush_q;
  logic        last_flush_d;
  logic        eof_seen_q;
  logic        eof_seen;
  logic        eof_seen_d;

  logic        taken_pair_q;
  logic        stray_q;
  logic        sof_q;
  logic        eol_q;
  logic        eof_q;
  logic        taken_end;
  logic        at_last;
  logic        at_half;
  logic        at_zero;
  logic        at_one;
  logic [8:0]  word_now;
  logic [8:0]  word_next;
  logic [8:0]  word;
  logic        expect_pair;
  logic        ready_taken;
  logic        ready_idle;

  logic        adv_q;
  logic        adv_d;
  logic [4*LANES+1:0] adv_bus_q;
  logic [4*LANES-1:0] pixel_bus_q;
  logic        in_ready_q;
  logic        in_ready_d;
  logic        accept;
  logic        start_pair;
  logic        need_config;
  logic        drained;
  logic [5:0]  inflight_q;
  logic [5:0]  inflight_d;

  logic        take_d;
  logic        done_d;
  err_t        err_d;
  logic        pad_follows;

  logic        tok_valid;
  logic        tok_pix;
  logic        tok_pad;
  logic        tok_flush;
  logic [4:0]  tok_rows;
  logic        tok_center;
  logic        tok_sof;
  logic        tok_eol;
  logic        tok_eof;

  logic [9:0]  half;
  logic [9:0]  last_pair;
  logic [9:0]  second_last;
  logic        single_pair;
  logic [8:0]  start_word;
  logic [8:0]  start_next;
  logic [8:0]  pad_word;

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

  // The settings change only between frames with the pipeline drained, and
  // no pair is taken on the edge after a load, so the geometry is taken
  // from registers that follow the settings one edge late.
  always_ff @(posedge clk_free) begin
    half        <= line_pairs;
    last_pair   <= line_pairs - 10'd1;
    second_last <= line_pairs - 10'd2;
    single_pair <= line_pairs == 10'd1;
    start_word  <= 9'd256 - line_pairs[9:1];
    start_next  <= 9'd257 - line_pairs[9:1];
    pad_word    <= 9'd256 - line_pairs[9:1] + line_pairs[8:0];
  end

  // ---------------------------------------------------------------
  // Pair taken on the last edge
  // ---------------------------------------------------------------

  // The input ports reach only the s01 register, in_ready and the few
  // registers below. A taken pair moves the counters one edge later, and
  // until then the sequencer works from the registered state with that
  // pair applied (mode, pair, slot_valid and eof_seen below).
  assign accept     = in_valid & in_ready;
  assign start_pair = (mode == ROW) | ((mode == IDLE) & in_sof);

  always_ff @(posedge clk_free) begin
    if (rst) begin
      taken_pair_q <= 1'b0;
      stray_q      <= 1'b0;
    end
    else begin
      taken_pair_q <= accept & start_pair;
      stray_q      <= accept & (mode == IDLE) & ~in_sof;
    end
  end

  always_ff @(posedge clk_free) begin
    sof_q <= in_sof;
    eol_q <= in_eol;
    eof_q <= in_eof;
  end

  assign taken_end = pair_q == last_pair;
  assign word_now  = start_word + pair_q[8:0];
  assign word_next = start_next + pair_q[8:0];

  // The pair compares and the word are also found for both cases, so that
  // taken_pair_q only selects.
  always_comb begin
    mode       = mode_q;
    pair       = pair_q;
    word       = word_now;
    slot_valid = slot_valid_q;
    eof_seen   = eof_seen_q;
    at_last    = taken_end;
    at_half    = pair_q == half;
    at_zero    = pair_q == 10'd0;
    at_one     = pair_q == 10'd1;
    if (taken_pair_q) begin
      mode       = taken_end ? PAD : ROW;
      pair       = taken_end ? half : pair_q + 10'd1;
      word       = taken_end ? pad_word : word_next;
      slot_valid = (pair_q == 10'd0) ? slot_valid_q | 5'(5'd1 << slot_q) : slot_valid_q;
      eof_seen   = eof_seen_q | eof_q;
      at_last    = ~taken_end & (pair_q == second_last);
      at_half    = taken_end;
      at_zero    = 1'b0;
      at_one     = taken_end ? single_pair : pair_q == 10'd0;
    end
  end

  // marker checks of the pair taken on the last edge
  always_comb begin
    err_d             = '0;
    err_d.sof_missing = stray_q;
    if (taken_pair_q) begin
      err_d.sof_inside  = sof_q & (mode_q == ROW);
      err_d.eol_early   = eol_q & ~taken_end;
      err_d.eol_missing = taken_end & ~eol_q;
      err_d.eof_early   = eof_q & ~taken_end;
    end
  end

  assign need_config = cfg_pending | ~cfg_loaded;
  assign drained     = ~valid_s01 & (inflight_q == 6'd0);
  assign pad_follows = single_pair & at_half;
  assign slot_next   = (slot_q == 3'd4) ? 3'd0 : slot_q + 3'd1;

  // ---------------------------------------------------------------
  // Token sequencer
  // ---------------------------------------------------------------

  // A pair taken on this edge is applied on the next one, so the state
  // below moves only by pads, flushes and settings loads. In IDLE a pair
  // with in_sof overrides the move to TAKE on the next edge. No pair is
  // pending in FLUSH, which therefore counts from pair_q.
  always_comb begin
    mode_d       = mode;
    pair_d       = pair;
    row_d        = row_q;
    slot_d       = slot_q;
    slot_valid_d = slot_valid;
    flush_d      = flush_q;
    last_flush_d = last_flush_q;
    eof_seen_d   = eof_seen;
    done_d       = 1'b0;
    tok_pad      = 1'b0;
    tok_flush    = 1'b0;

    case (mode)
      // waiting for the start of a frame
      IDLE: begin
        if (need_config) begin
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

      // left by the pair that ends the line, one edge late
      ROW: begin
      end

      FLUSH: begin
        if (adv_q) begin
          tok_flush = 1'b1;
          pair_d    = at_last ? half : pair_q + 10'd1;
          if (at_last) begin
            mode_d = PAD;
          end
        end
      end

      // one pad slot a line, two when W = 2
      PAD: begin
        if (adv_q) begin
          tok_pad = 1'b1;
          if (pad_follows) begin
            pair_d = half + 10'd1;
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
            else if (flush_q | eof_seen) begin
              mode_d       = FLUSH;
              last_flush_d = flush_q;
              flush_d      = 1'b1;
              slot_valid_d = slot_valid & ~5'(5'd1 << slot_next);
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
  end

  // pixel, pad or flush slot entering s01 on this edge
  assign tok_pix   = accept & start_pair;
  assign tok_valid = tok_pix | tok_pad | tok_flush;

  // Window rows r-1 .. r-4 from the slot valid bits. The ring repeats the
  // five bits so that no index passes its end.
  assign slot_ring = {2'b00, slot_valid, slot_valid};

  always_comb begin
    tok_rows = '0;
    if (~tok_pad) begin
      tok_rows[0] = tok_pix;
      for (int k = 1; k < 5; k++) begin
        tok_rows[k] = slot_ring[int'(slot_q) + 5 - k];
      end
    end
  end

  // completed center and its output markers
  assign tok_center = tok_valid & (row_q >= 2'd2) & ~at_zero & ~(tok_pad & ~at_half);
  assign tok_sof    = tok_center & (row_q == 2'd2) & at_one;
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

  // in_ready is only raised for a cycle in which adv is also high. Whether
  // the next edge expects a pair is found from the state for both cases
  // of this edge, and accept only selects.
  assign expect_pair = (mode_d == ROW) | ((mode_d == IDLE) & ~need_config);
  assign ready_taken = adv_d & ~at_last;
  assign ready_idle  = adv_d & expect_pair;
  assign in_ready_d  = (accept & start_pair) ? ready_taken : ready_idle;

  always_ff @(posedge clk_free) begin
    if (rst) begin
      in_ready_q  <= 1'b0;
      pixel_bus_q <= '0;
    end
    else begin
      in_ready_q  <= in_ready_d;
      pixel_bus_q <= {(4*LANES){in_ready_d}};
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
      line_start_s01 <= tok_valid & ~tok_pad & at_zero;
      center_s01     <= tok_center;
      sof_s01        <= tok_sof;
      eol_s01        <= tok_eol;
      eof_s01        <= tok_eof;
    end
  end

  // Each lane of each pixel bus has its own copy of adv and of in_ready,
  // to keep every copy at 32 loads or fewer and in_valid off the 96 data
  // enables. A bubble loads the bus with its valid bit low.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_bus

    always_ff @(posedge clk_free) begin
      if (adv_bus_q[lane]) begin
        r_s01[12*lane +: 12] <= pixel_bus_q[lane] ? in_r[12*lane +: 12] : '0;
      end
    end

    always_ff @(posedge clk_free) begin
      if (adv_bus_q[1*LANES + lane]) begin
        g_s01[12*lane +: 12] <= pixel_bus_q[1*LANES + lane] ? in_g[12*lane +: 12] : '0;
      end
    end

    always_ff @(posedge clk_free) begin
      if (adv_bus_q[2*LANES + lane]) begin
        b_s01[12*lane +: 12] <= pixel_bus_q[2*LANES + lane] ? in_b[12*lane +: 12] : '0;
      end
    end

    always_ff @(posedge clk_free) begin
      if (adv_bus_q[3*LANES + lane]) begin
        w_s01[12*lane +: 12] <= pixel_bus_q[3*LANES + lane] ? in_w[12*lane +: 12] : '0;
      end
    end

  end

  always_ff @(posedge clk_free) begin
    if (adv_bus_q[4*LANES]) begin
      word_s01 <= word;
    end
  end

  always_ff @(posedge clk_free) begin
    if (adv_bus_q[4*LANES+1]) begin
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
      adv_bus_q <= {(4*LANES+2){adv_d}};
      adv       <= {ADV_COPIES{adv_d}};
    end
  end

  // ---------------------------------------------------------------
  // Root clock gate enable
  // ---------------------------------------------------------------

  assign dp_enable = valid_s01 | (inflight_q != 6'd0) | out_valid_q | skid_any | (mode == PAD) | (mode == FLUSH);

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------

  always_ff @(posedge clk_free) begin
    if (~rst) begin
      assert (held_d <= 3'd3);
      assert (~(skid_write & ~skid_read & (skid_count_q == 2'd2)));
      assert (~skid_any | out_valid_q);
      assert (valid_s35 == {LANES{side_s[DEPTH][3]}});
      assert ((mode != IDLE) | ((pair == '0) & (row_q == '0) & (slot_q == '0) & (slot_valid == '0)));
    end
  end

endmodule
