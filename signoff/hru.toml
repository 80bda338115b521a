# ---------------------------------------------------------------
# hru.toml    Sign-off configuration of the hru level
# ---------------------------------------------------------------

include = "signoff/hru.limits.toml"
design  = "design.json"

[files]
synth = "build/hru/synth.v"
def   = "build/hru/final.def"
gds   = "build/hru/final.gds"

# ===============================================================
# Modes
# ===============================================================

[[mode]]
name = "func"
sdc  = ["constraints/hru_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hru_shift.sdc"]

# ===============================================================
# Ports outside the locked budgets
# ===============================================================

[[timing.port]]
name   = "clk"
modes  = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "pclk"
modes  = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "rst_n"
modes  = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "presetn"
modes  = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# scan ports keep the pixel budgets in the functional mode
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.285]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# every port at half the 5 ns period in shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ===============================================================
# Macros
# ===============================================================

[[macro]]
name = "fakeram7_256x256"

# ===============================================================
# Coverage
# ===============================================================

[[coverage.exclude]]
module = "hru_stripe_ctrl"
text   = ["default: begin"]
reason = "the mode register holds only the six coded states from reset on, so the default of its full case is never taken"

# ===============================================================
# Crossings
# ===============================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.u_sync.meta"]
reason = "outside core reset, released through its two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset.u_sync.meta"]
reason = "outside APB reset, released through its two-flop synchronizer on pclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.req", "u_config.ack", "u_config.wanted", "u_config.sreq", "u_config.sack"]
reason = "four-phase request and acknowledge of the settings commit and status snapshot"

[[crossing]]
scheme   = "qualified"
from     = ["u_config.hold"]
to       = ["u_config.cfg"]
gated_by = ["u_config.u_req_sync.q"]
reason   = "hold set is loaded only while the commit request is low, and copied once the core sees it high"

[[crossing]]
scheme   = "qualified"
from     = ["u_config.snap_errors", "u_config.snap_frames"]
to       = ["u_regs.status", "u_regs.frames"]
gated_by = ["u_config.u_sreq_sync.q"]
reason   = "snapshot is loaded only while the status request is low, and copied once the APB side sees it high"

# ===============================================================
# Scan
# ===============================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# ===============================================================
# Power
# ===============================================================

# Power is taken over the sustained stripe of the workload run, which the
# testbench marks. The feed points are those of the integration notes,
# section 5, for the starting core of 221.238 x 276.48 um, in die
# coordinates.
[power]
workload = "test=workload"
from_ns  = "full_start_ns"
to_ns    = "full_end_ns"
sources.VDD = [
  ["M9", 6.480, 26.08], ["M9", 6.480, 76.08], ["M9", 6.480, 126.08], ["M9", 6.480, 176.08], ["M9", 6.480, 226.08], ["M9", 6.480, 276.08],
  ["M9", 28.080, 26.08], ["M9", 28.080, 76.08], ["M9", 28.080, 126.08], ["M9", 28.080, 176.08], ["M9", 28.080, 226.08], ["M9", 28.080, 276.08],
  ["M9", 49.680, 26.08], ["M9", 49.680, 76.08], ["M9", 49.680, 126.08], ["M9", 49.680, 176.08], ["M9", 49.680, 226.08], ["M9", 49.680, 276.08],
  ["M9", 71.280, 26.08], ["M9", 71.280, 76.08], ["M9", 71.280, 126.08], ["M9", 71.280, 176.08], ["M9", 71.280, 226.08], ["M9", 71.280, 276.08],
  ["M9", 92.880, 26.08], ["M9", 92.880, 76.08], ["M9", 92.880, 126.08], ["M9", 92.880, 176.08], ["M9", 92.880, 226.08], ["M9", 92.880, 276.08],
  ["M9", 114.480, 26.08], ["M9", 114.480, 76.08], ["M9", 114.480, 126.08], ["M9", 114.480, 176.08], ["M9", 114.480, 226.08], ["M9", 114.480, 276.08],
  ["M9", 136.080, 26.08], ["M9", 136.080, 76.08], ["M9", 136.080, 126.08], ["M9", 136.080, 176.08], ["M9", 136.080, 226.08], ["M9", 136.080, 276.08],
  ["M9", 157.680, 26.08], ["M9", 157.680, 76.08], ["M9", 157.680, 126.08], ["M9", 157.680, 176.08], ["M9", 157.680, 226.08], ["M9", 157.680, 276.08],
  ["M9", 179.280, 26.08], ["M9", 179.280, 76.08], ["M9", 179.280, 126.08], ["M9", 179.280, 176.08], ["M9", 179.280, 226.08], ["M9", 179.280, 276.08],
  ["M9", 200.880, 26.08], ["M9", 200.880, 76.08], ["M9", 200.880, 126.08], ["M9", 200.880, 176.08], ["M9", 200.880, 226.08], ["M9", 200.880, 276.08],
  ["M9", 216.918, 26.08], ["M9", 216.918, 76.08], ["M9", 216.918, 126.08], ["M9", 216.918, 176.08], ["M9", 216.918, 226.08], ["M9", 216.918, 276.08],
]
sources.VSS = [
  ["M9", 17.280, 26.08], ["M9", 17.280, 76.08], ["M9", 17.280, 126.08], ["M9", 17.280, 176.08], ["M9", 17.280, 226.08], ["M9", 17.280, 276.08],
  ["M9", 38.880, 26.08], ["M9", 38.880, 76.08], ["M9", 38.880, 126.08], ["M9", 38.880, 176.08], ["M9", 38.880, 226.08], ["M9", 38.880, 276.08],
  ["M9", 60.480, 26.08], ["M9", 60.480, 76.08], ["M9", 60.480, 126.08], ["M9", 60.480, 176.08], ["M9", 60.480, 226.08], ["M9", 60.480, 276.08],
  ["M9", 82.080, 26.08], ["M9", 82.080, 76.08], ["M9", 82.080, 126.08], ["M9", 82.080, 176.08], ["M9", 82.080, 226.08], ["M9", 82.080, 276.08],
  ["M9", 103.680, 26.08], ["M9", 103.680, 76.08], ["M9", 103.680, 126.08], ["M9", 103.680, 176.08], ["M9", 103.680, 226.08], ["M9", 103.680, 276.08],
  ["M9", 125.280, 26.08], ["M9", 125.280, 76.08], ["M9", 125.280, 126.08], ["M9", 125.280, 176.08], ["M9", 125.280, 226.08], ["M9", 125.280, 276.08],
  ["M9", 146.880, 26.08], ["M9", 146.880, 76.08], ["M9", 146.880, 126.08], ["M9", 146.880, 176.08], ["M9", 146.880, 226.08], ["M9", 146.880, 276.08],
  ["M9", 168.480, 26.08], ["M9", 168.480, 76.08], ["M9", 168.480, 126.08], ["M9", 168.480, 176.08], ["M9", 168.480, 226.08], ["M9", 168.480, 276.08],
  ["M9", 190.080, 26.08], ["M9", 190.080, 76.08], ["M9", 190.080, 126.08], ["M9", 190.080, 176.08], ["M9", 190.080, 226.08], ["M9", 190.080, 276.08],
  ["M9", 211.680, 26.08], ["M9", 211.680, 76.08], ["M9", 211.680, 126.08], ["M9", 211.680, 176.08], ["M9", 211.680, 226.08], ["M9", 211.680, 276.08],
]
