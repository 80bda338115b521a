// ---------------------------------------------------------------
// hru_apb_regs.sv    APB slave and register file
// ---------------------------------------------------------------

module hru_apb_regs
  import hru_pkg::*;
(
  input  logic        pclk,
  input  logic        prst,
  input  logic        port_ready,

  // APB
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // settings and status crossing
  output cfg_t        regs,
  output logic        commit,
  input  logic        commit_busy,
  input  logic        snapshot_load,
  input  err_t        snapshot_errors,
  input  logic [15:0] snapshot_frames
);

  localparam logic [31:0] ID_VALUE = 32'h4852_5501;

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

  // register index, address bits 5:2
  localparam logic [3:0] REG_ID        = 4'd0;
  localparam logic [3:0] REG_CTRL      = 4'd1;
  localparam logic [3:0] REG_WIDTH     = 4'd2;
  localparam logic [3:0] REG_WEIGHT    = 4'd3;
  localparam logic [3:0] REG_THRESH_RG = 4'd4;
  localparam logic [3:0] REG_THRESH_BW = 4'd5;
  localparam logic [3:0] REG_KNEE      = 4'd6;
  localparam logic [3:0] REG_COMMIT    = 4'd7;
  localparam logic [3:0] REG_STATUS    = 4'd8;
  localparam logic [3:0] REG_FRAMES    = 4'd9;

  logic [3:0]  index;
  logic        mapped;
  logic [10:0] width_value;
  logic        width_bad;
  logic        read_only;
  logic        error_d;
  logic        commit_d;
  logic [31:0] read_value;

  logic [30:0] rdata_q;
  logic [3:0]  index_q;
  logic        write_q;
  logic        error_q;
  logic        commit_q;

  logic        write_done;
  err_t        status;
  err_t        status_clear;
  err_t        status_set;
  logic [15:0] frames;

  assign apb_ready = port_ready;

  // ---------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------

  assign index       = apb_addr[5:2];
  assign mapped      = (apb_addr[11:6] == 6'd0) & (apb_addr[1:0] == 2'd0) & (index <= REG_FRAMES);
  assign width_value = apb_wdata[10:0];
  assign width_bad   = width_value[0] | (width_value == 11'd0) | (width_value > 11'd1024);
  assign read_only   = (index == REG_ID) | (index == REG_FRAMES);

  assign error_d  = ~mapped | (apb_write & (read_only | ((index == REG_WIDTH) & width_bad)));
  assign commit_d = mapped & apb_write & (index == REG_COMMIT) & apb_wdata[0];

  always_comb begin
    read_value = '0;
    case (index)
      REG_ID: begin
        read_value = ID_VALUE;
      end
      REG_CTRL: begin
        read_value[0] = regs.recover;
      end
      REG_WIDTH: begin
        read_value[10:0] = regs.width;
      end
      REG_WEIGHT: begin
        read_value[9:0]   = regs.weight_r;
        read_value[19:10] = regs.weight_g;
        read_value[29:20] = regs.weight_b;
      end
      REG_THRESH_RG: begin
        read_value[11:0]  = regs.thr_r;
        read_value[27:16] = regs.thr_g;
      end
      REG_THRESH_BW: begin
        read_value[11:0]  = regs.thr_b;
        read_value[27:16] = regs.thr_w;
      end
      REG_KNEE: begin
        read_value[11:0]  = regs.knee_start;
        read_value[19:16] = regs.knee_shift;
      end
      REG_COMMIT: begin
        read_value[0] = commit_busy;
      end
      REG_STATUS: begin
        read_value[4:0] = status;
      end
      REG_FRAMES: begin
        read_value[15:0] = frames;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // ---------------------------------------------------------------
  // Response registers
  // ---------------------------------------------------------------

  // The response is registered in the setup phase so that no path runs from
  // an APB input to an APB output. Every edge with apb_sel high reloads it,
  // so a transfer held through a reset completes with a fresh decode.
  always_ff @(posedge pclk) begin
    if (prst) begin
      index_q   <= '0;
      write_q   <= 1'b0;
      error_q   <= 1'b0;
      commit_q  <= 1'b0;
      rdata_q   <= '0;
    end
    else begin
      index_q   <= index;
      write_q   <= apb_sel & apb_write;
      error_q   <= apb_sel & error_d;
      commit_q  <= apb_sel & commit_d;
      rdata_q   <= (apb_sel & ~apb_write & mapped) ? read_value[30:0] : '0;
    end
  end

  // No register has a field in bit 31 and the ID value has it clear, so
  // that bit reads as a constant zero.
  assign apb_rdata = {1'b0, rdata_q};

  // A commit is refused by the busy state just before the completing edge,
  // the same state that decides whether the hold set is loaded.
  assign apb_slverr = error_q | (commit_q & commit_busy);

  assign write_done = apb_sel & apb_enable & port_ready & write_q & ~error_q;
  assign commit     = write_done & commit_q & ~commit_busy;

  // ---------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (prst) begin
      regs <= CFG_DEFAULT;
    end
    else if (write_done) begin
      case (index_q)
        REG_CTRL: begin
          regs.recover <= apb_wdata[0];
        end
        REG_WIDTH: begin
          regs.width <= apb_wdata[10:0];
        end
        REG_WEIGHT: begin
          regs.weight_r <= apb_wdata[9:0];
          regs.weight_g <= apb_wdata[19:10];
          regs.weight_b <= apb_wdata[29:20];
        end
        REG_THRESH_RG: begin
          regs.thr_r <= apb_wdata[11:0];
          regs.thr_g <= apb_wdata[27:16];
        end
        REG_THRESH_BW: begin
          regs.thr_b <= apb_wdata[11:0];
          regs.thr_w <= apb_wdata[27:16];
        end
        REG_KNEE: begin
          regs.knee_start <= apb_wdata[11:0];
          regs.knee_shift <= apb_wdata[19:16];
        end
        default: begin
          regs <= regs;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------
  // Status and frame count
  // ---------------------------------------------------------------

  // A snapshot setting a bit wins over a clear of the same bit.
  assign status_clear = (write_done & (index_q == REG_STATUS)) ? err_t'(apb_wdata[4:0]) : '0;
  assign status_set   = snapshot_load ? snapshot_errors : '0;

  always_ff @(posedge pclk) begin
    if (prst) begin
      status <= '0;
      frames <= '0;
    end
    else begin
      status <= (status & ~status_clear) | status_set;
      if (snapshot_load) begin
        frames <= snapshot_frames;
      end
    end
  end

endmodule
