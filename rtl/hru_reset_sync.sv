// ---------------------------------------------------------------
// hru_reset_sync.sv    Reset synchronizer with early port ready
// ---------------------------------------------------------------

module hru_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst,
  output logic port_ready
);

  logic run_sync;
  logic run_q;
  logic ready_q;

  // input sampling
  hru_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (run_sync)
  );

  // reset and ready stages
  always_ff @(posedge clk) begin
    run_q   <= run_sync;
    ready_q <= run_q;
  end

  // Ready drops with the synchronized input, one edge ahead of rst, and
  // returns one edge after rst has gone. Scan mode holds the domain out of
  // reset so that shift and capture are not disturbed.
  assign rst        = ~run_q & ~scan_mode;
  assign port_ready = (run_sync & run_q & ready_q) | scan_mode;

endmodule
