# ---------------------------------------------------------------
# clock_report_unbalanced.sh    Placed layout without a clock tree
# ---------------------------------------------------------------

# The placed layout has no tree, so the report must refuse it. Taken as
# built, its unbuffered gate outputs put port registers far from the
# mean, and a clock slew limit of 5 ps must fail at the clock pins.
source tests/checks/common.sh

placed=$BUILD/3_place.odb
expect_fail 'has no clock tree' \
    env CHECK_DB=$placed CHECK_SDC=constraints/hru_func.sdc CHECK_CORNERS=SS "$PNR" -exit scripts/clock_report.tcl

expect_fail 'misses at SS in func' \
    env CHECK_DB=$placed CHECK_SDC=constraints/hru_func.sdc CHECK_MODE=func CHECK_CORNERS=SS CLOCK_TREE=1 \
        "$PNR" -exit scripts/clock_report.tcl
grep -q '^MISS clk port register' $WORK/clock_report_unbalanced.log || { echo "no port register miss"; exit 1; }

sdc=$WORK/clock_slew.sdc
cp constraints/hru_func.sdc "$sdc"
echo 'set_max_transition 5 -clock_path [all_clocks]' >> "$sdc"
expect_fail 'misses at SS in func' \
    env CHECK_DB=$placed CHECK_SDC=$sdc CHECK_MODE=func CHECK_CORNERS=SS CLOCK_TREE=1 \
        "$PNR" -exit scripts/clock_report.tcl
grep -q '^MISS clock slew' $WORK/clock_report_unbalanced.log || { echo "no clock slew miss"; exit 1; }
