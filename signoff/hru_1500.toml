# ---------------------------------------------------------------
# hru_1500.toml    Sign-off configuration of the 1.5 GHz grade (release 1.3)
# ---------------------------------------------------------------

include = ["signoff/hru_1500.limits.toml", "signoff/hru_feeds.toml"]
name    = "hru_1500"
design  = "eco/design.json"

# The grade is release 1.1's function with Vt changed on release 1.1's
# routed layout, so its netlist is release 1.1's synthesis.
[files]
synth = "build/eco/synth.v"
def   = "build/grade/final.def"
gds   = "build/grade/final.gds"

# ===============================================================
# Modes
# ===============================================================

[[mode]]
name = "func"
sdc  = ["constraints/hru_1500_func.sdc", "constraints/hru_eco_clock.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hru_shift.sdc", "constraints/hru_eco_clock.sdc"]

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
# Structure
# ===============================================================

# no register has fields in the top two bits of a write
[[allow]]
what   = "unread_input"
names  = ["apb_wdata[30]", "apb_wdata[31]"]
reason = "no register has a field in bits 31:30, and bits outside the fields are ignored on write (Leopon-HRU Interface Specification, section 3)"

# nor in the top bit of a read
[[allow]]
what   = "constant_output"
names  = ["apb_rdata[31]"]
reason = "no register has a field in bit 31 and the ID word has it clear, so reads return 0 there (Leopon-HRU Interface Specification, section 3)"

# ===============================================================
# Macros
# ===============================================================

# The bench's model of the macro records each access, so that the bench
# can hold the macro pins to the line store's access schedule.
[[macro]]
name  = "fakeram7_256x256"
model = ["build/eco/src/tb/fakeram7_256x256.sv"]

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
from     = ["u_config.snap_errors", "u_config.snap_frames", "u_config.snap_recovered"]
to       = ["u_regs.status", "u_regs.frames", "u_regs.recovered"]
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
# testbench marks, with the bench's clock at the grade's period so that
# the power is that at 1.5 GHz. The feed points are those of the integration notes,
# section 5, on the M9 straps of the fixed outline (core 231.066 x
# 288.900 um, die 233.226 x 291.060 um), in die coordinates. They are
# generated from the routed layout into the included feed-point file.
[power]
workload = "test=workload +period_ns=0.666"
from_ns  = "full_start_ns"
to_ns    = "full_end_ns"

# ===============================================================
# Committed views that follow the layout
# ===============================================================

# feed points of the drop analysis, from the routed straps
[[rebuilt]]
committed = "signoff/hru_feeds.toml"
built     = "build/grade/hru_feeds.toml"

# ===============================================================
# Frozen against release 1.1
# ===============================================================

# The grade keeps release 1.1's footprint: every cell in its place and
# every connection; only masters may differ, each a Vt twin at its size.
[frozen]
start  = "build/eco/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "placement"]
reason = "the grade changes the Vt of release 1.1's cells in place, on its outline, pins, macro placement and grid, and adds, removes or moves none"

# ===============================================================
# Bounds on the frozen comparison
# ===============================================================

# The grade changes only Vt, so no cell or wire may change; the stage
# changed 2,123 cells in run record grade_01, and the bound is that plus
# about a tenth.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 2400

[[goal]]
figure = "nets_rerouted"
max    = 0
