// ---------------------------------------------------------------
// hru_config_cdc.sv    Settings commit and status snapshot handshakes
// ---------------------------------------------------------------

module hru_config_cdc
  import hru_pkg::*;
(
  // pclk side
  input  logic        pclk,
  input  logic        prst,
  input  logic        pclk_ready,
  input  cfg_t        regs,
  input  logic        commit,
  output logic        commit_busy,
  output logic        snapshot_load,
  output err_t        snapshot_errors,
  output logic [15:0] snapshot_frames,

  // clk side
  input  logic        clk_free,
  input  logic        rst,
  output cfg_t        cfg,
  output logic        cfg_pending,
  output logic        cfg_loaded,
  input  logic        cfg_take,
  input  err_t        err_event,
  input  logic        frame_done
);

  localparam cfg_t CFG_DEFAULT = '{
    recover:    1'b0,
    width:      11'd1024,
    weight_r:   10'd306,
    weight_g:   10'd601,
    weight_b:   10'd117,
    thr_r:      12'd4032,
    thr_g:      12'd4032,
    thr_b:      12'd4032,
    thr_w:      12'd4032,
    knee_start: 12'd3328,
    knee_shift: 4'd8
  };

  // pclk side
  cfg_t        hold;
  logic        req;
  logic        ack_sync;
  logic        wanted_sync;
  logic        resend;
  logic        sreq_sync;
  logic        sack;

  // clk side
  logic        req_sync;
  logic        ack;
  logic        load;
  logic        wanted;
  logic        sreq;
  logic        sack_sync;
  logic        snap_start;
  logic        frame_seen;
  err_t        errors_acc;
  logic [15:0] frame_count;
  err_t        snap_errors;
  logic [15:0] snap_frames;

  // ---------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------

  hru_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk_free),
    .d   (req),
    .q   (req_sync)
  );

  hru_sync #(.WIDTH(1)) u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  hru_sync #(.WIDTH(1)) u_wanted_sync (
    .clk (pclk),
    .d   (wanted),
    .q   (wanted_sync)
  );

  hru_sync #(.WIDTH(1)) u_sreq_sync (
    .clk (pclk),
    .d   (sreq),
    .q   (sreq_sync)
  );

  hru_sync #(.WIDTH(1)) u_sack_sync (
    .clk (clk_free),
    .d   (sack),
    .q   (sack_sync)
  );

  // ---------------------------------------------------------------
  // Commit, pclk side
  // ---------------------------------------------------------------

  assign commit_busy = req | ack_sync;
  assign resend      = ~commit_busy & wanted_sync & pclk_ready;

  // The request is dropped while pclk_ready is low, one edge before an
  // APB reset clears the hold set, so that the core never copies a hold set
  // that is changing. The core's copy of the request falls within three clk
  // edges, well inside that pclk cycle.
  always_ff @(posedge pclk) begin
    if (prst) begin
      req <= 1'b0;
    end
    else if (~pclk_ready) begin
      req <= 1'b0;
    end
    else if (commit | resend) begin
      req <= 1'b1;
    end
    else if (ack_sync) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      hold <= CFG_DEFAULT;
    end
    else if (commit) begin
      hold <= regs;
    end
  end

  // ---------------------------------------------------------------
  // Commit, clk side
  // ---------------------------------------------------------------

  assign cfg_pending = req_sync & ~ack;
  assign load        = cfg_take & cfg_pending;

  // wanted is the core's load state as the pclk side sees it: low in reset,
  // high from the first edge after it until a load. Its synchronizer has no
  // reset, so an APB reset alone never resends the hold set. It falls on the
  // edge that raises ack, so the pclk side sees it low before its handshake
  // is idle again.
  always_ff @(posedge clk_free) begin
    if (rst) begin
      ack        <= 1'b0;
      cfg_loaded <= 1'b0;
      wanted     <= 1'b0;
    end
    else begin
      if (load) begin
        ack <= 1'b1;
      end
      else if (~req_sync) begin
        ack <= 1'b0;
      end

      if (load) begin
        cfg_loaded <= 1'b1;
      end

      wanted <= ~cfg_loaded & ~load;
    end
  end

  always_ff @(posedge clk_free) begin
    if (rst) begin
      cfg <= CFG_DEFAULT;
    end
    else if (load) begin
      cfg <= hold;
    end
  end

  // ---------------------------------------------------------------
  // Status snapshot, clk side
  // ---------------------------------------------------------------

  assign snap_start = ~sreq & ~sack_sync & ((|errors_acc) | frame_seen);

  always_ff @(posedge clk_free) begin
    if (rst) begin
      sreq        <= 1'b0;
      errors_acc  <= '0;
      frame_seen  <= 1'b0;
      frame_count <= '0;
    end
    else begin
      if (snap_start) begin
        sreq <= 1'b1;
      end
      else if (sack_sync) begin
        sreq <= 1'b0;
      end

      if (snap_start) begin
        errors_acc <= err_event;
      end
      else begin
        errors_acc <= errors_acc | err_event;
      end

      if (snap_start) begin
        frame_seen <= frame_done;
      end
      else if (frame_done) begin
        frame_seen <= 1'b1;
      end

      if (frame_done) begin
        frame_count <= frame_count + 16'd1;
      end
    end
  end

  // The snapshot has no reset. A core reset then cannot change it while the
  // pclk side may still be copying it under an old request.
  always_ff @(posedge clk_free) begin
    if (snap_start) begin
      snap_errors <= errors_acc;
      snap_frames <= frame_count;
    end
  end

  // ---------------------------------------------------------------
  // Status snapshot, pclk side
  // ---------------------------------------------------------------

  assign snapshot_load   = sreq_sync & ~sack & ~prst;
  assign snapshot_errors = snap_errors;
  assign snapshot_frames = snap_frames;

  always_ff @(posedge pclk) begin
    if (prst) begin
      sack <= 1'b0;
    end
    else if (snapshot_load) begin
      sack <= 1'b1;
    end
    else if (~sreq_sync) begin
      sack <= 1'b0;
    end
  end

endmodule
