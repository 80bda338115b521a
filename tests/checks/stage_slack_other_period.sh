# ---------------------------------------------------------------
# stage_slack_other_period.sh    Grade period against release constraints
# ---------------------------------------------------------------

# The 1.5 GHz grade's check expects clk at 666 ps, so the release
# constraints at 709 ps must be refused.
source tests/checks/common.sh

expect_fail 'clk period reads 709.*not 666 ps' \
    env CHECK_DB="$CHECK_DB" CHECK_SDC=constraints/hru_func.sdc STAGE_PERIOD=666 STAGE_TABLE=$WORK/stage_slack_period.txt \
    "$PNR" -exit scripts/stage_slack.tcl
