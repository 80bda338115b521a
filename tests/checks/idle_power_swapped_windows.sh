# ---------------------------------------------------------------
# idle_power_swapped_windows.sh    Full-load activity as the idle one
# ---------------------------------------------------------------

# With the two windows swapped, idle power is many times full load. A
# workload log without its idle window must fail as well.
source tests/checks/common.sh

make --no-print-directory POWER_DIR=$POWER_DIR $POWER_DIR/full_pins.saif $POWER_DIR/idle_pins.saif > $WORK/power_inputs.log 2>&1 \
    || { tail -20 $WORK/power_inputs.log; exit 1; }

expect_fail 'idle standard-cell power is [0-9.]+% of full load, over 15%' \
    env CHECK_DB=$POWER_DIR/layout.odb CHECK_CORNERS=TT FULL_SAIF=$POWER_DIR/idle_pins.saif \
        IDLE_SAIF=$POWER_DIR/full_pins.saif WORKLOAD_LOG=$POWER_DIR/workload.log "$PNR" -exit scripts/idle_power.tcl

grep -v idle_end_ns $POWER_DIR/workload.log > $WORK/no_idle_window.log
expect_fail 'gives no idle_end_ns' \
    env CHECK_DB=$POWER_DIR/layout.odb CHECK_CORNERS=TT FULL_SAIF=$POWER_DIR/full_pins.saif \
        IDLE_SAIF=$POWER_DIR/idle_pins.saif WORKLOAD_LOG=$WORK/no_idle_window.log "$PNR" -exit scripts/idle_power.tcl
