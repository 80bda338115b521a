# ---------------------------------------------------------------
# stage_slack_loose_stage.sh    One stage given a second cycle
# ---------------------------------------------------------------

# A two-cycle path into s22 leaves that stage a whole period above the
# worst, so the check must name s22.
source tests/checks/common.sh

sdc=$WORK/loose_stage.sdc
cp constraints/hru_func.sdc "$sdc"
cat >> "$sdc" <<'SDC'
set_multicycle_path 2 -setup -to [get_pins {g_lane*.u_solver.part_u_low_s22*/D g_lane*.u_solver.part_u_high_s22*/D}]
SDC

expect_fail 'stages more than 70.0 ps above the worst \(.*s22' \
    env CHECK_DB="$CHECK_DB" CHECK_SDC="$sdc" STAGE_TABLE=$WORK/stage_slack.txt "$PNR" -exit scripts/stage_slack.tcl
