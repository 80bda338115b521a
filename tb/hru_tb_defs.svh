// ---------------------------------------------------------------
// hru_tb_defs.svh    Register map and interface figures
// ---------------------------------------------------------------

  // program operations as model/gen_cases.py writes them
  localparam int OP_WRITE     = 1;
  localparam int OP_WRITE_ERR = 2;
  localparam int OP_READ      = 3;
  localparam int OP_READ_ERR  = 4;
  localparam int OP_POLL      = 5;
  localparam int OP_WAIT      = 6;

  // segment flags
  localparam int SEGMENT_OVERLAP     = 1;
  localparam int SEGMENT_HOLD_VALID  = 2;
  localparam int SEGMENT_ALTERNATIVE = 4;

  // register map
  localparam logic [11:0] REG_ID     = 12'h000;
  localparam logic [11:0] REG_COMMIT = 12'h01C;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_FRAMES = 12'h024;
  localparam logic [31:0] ID_VALUE   = 32'h48525501;

  // Edges of the domain clock, counted from the first edge after the
  // reset input changes, at which the logic behind a port can be in
  // reset. The earliest entry and the latest exit are used.
  localparam int RESET_ENTER_EDGE = 4;
  localparam int RESET_LEAVE_EDGE = 4;

  // A pair offered from this falling edge after the reset input falls
  // meets a port that is already closed.
  localparam int PORT_QUIET_EDGE = 4;

  // minimum reset lengths in cycles of the reset's own clock
  localparam int CORE_RESET_CLK = 64;
  localparam int APB_RESET_PCLK = 6;

  // order of the two resets at power-on
  typedef enum {RESET_LONG, RESET_TOGETHER, RESET_CORE_ALONE, RESET_APB_ALONE} reset_order_t;

  // Port ready rises after edge 4 or 5 of the domain clock after the
  // reset input rises, so a waiting transfer completes by edge 6.
  localparam int READY_EDGE = 6;

  // Steps of the reset sweeps, each one cycle of the reset's own clock.
  // A commit is loaded within 4 clk cycles and PENDING falls within 8 pclk
  // cycles of the load, and a snapshot from an idle status handshake takes
  // about as long, so both sweeps run past the end of either handshake.
  localparam int SWEEP_CLK  = 130;
  localparam int SWEEP_PCLK = 12;

  // bound from a frame end or marker error to STATUS and FRAMES
  localparam int STATUS_PCLK = 16;

  // bound from the end of a core reset to PENDING high for the
  // automatic load
  localparam int AUTO_LOAD_PCLK = 6;

  // APB wait states allowed, which only a reset inserts
  localparam int APB_WAIT_LIMIT = 32;
  localparam int POLL_LIMIT     = 300;

  // stream figures
  localparam int  LATENCY     = 36;
  localparam int  STALL_LIMIT = 4000;
  localparam real IDLE_NS     = 2100.0;
  localparam real WATCHDOG_NS = 100000.0;
