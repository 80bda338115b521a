# ---------------------------------------------------------------
# clock_report_slew.sh    SRAM gate feed on a weak buffer
# ---------------------------------------------------------------

# The feed driver of one SRAM clock gate takes BUFx2, and the routed
# layout is timed with its own extraction, so that only the drive
# changes. The limit comes from the ECO constraints, read after the
# mode's own, and must fail at that gate's clock pin. A limit that the
# report cannot read must fail as well.
source tests/checks/common.sh

routed=${CHECK_DB:-$BUILD/final.odb}
spef=${CHECK_SPEF:-$BUILD/5_route.spef}
[ -f "$routed" ] && [ -f "$spef" ] || { echo "the routed layout or its extraction is missing ($routed, $spef)"; exit 1; }

db=$WORK/slow_feed.odb
cat > $WORK/slow_feed.tcl <<TCL
read_db $routed
set block [ord::get_db_block]
set macro ""
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] isBlock]} {
    set macro \$inst
    break
  }
}
if {\$macro eq ""} { puts "no SRAM macro"; exit 1 }
set net [[\$macro findITerm clk] getNet]
set gate ""
while {\$gate eq ""} {
  set driver ""
  foreach term [\$net getITerms] {
    if {[\$term isOutputSignal]} { set driver [\$term getInst] }
  }
  if {\$driver eq ""} { puts "no clock gate behind [\$macro getName]"; exit 1 }
  if {[string match ICG* [[\$driver getMaster] getName]]} {
    set gate \$driver
  } else {
    set net [[\$driver findITerm A] getNet]
  }
}
foreach term [[[\$gate findITerm CLK] getNet] getITerms] {
  if {[\$term isOutputSignal]} { set feed [\$term getInst] }
}
\$feed swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
puts "weakened [\$gate getName]"
write_db $db
TCL
"$PNR" -exit $WORK/slow_feed.tcl > $WORK/slow_feed.log 2>&1 || { tail -5 $WORK/slow_feed.log; exit 1; }
gate=$(sed -n 's/^weakened //p' $WORK/slow_feed.log)
[ -n "$gate" ] || { echo "no gate weakened, see $WORK/slow_feed.log"; exit 1; }

expect_fail 'misses at SS in func' \
    env CHECK_DB="$db" CHECK_SPEF="$spef" CHECK_SDC="constraints/hru_func.sdc constraints/hru_eco_clock.sdc" \
        CHECK_MODE=func CHECK_CORNERS=SS "$PNR" -exit scripts/clock_report.tcl
grep -q '^NOTE the constraints limit clock path slew to [0-9.]* ps (constraints/hru_eco_clock.sdc)' $WORK/clock_report_slew.log \
    || { echo "the limit was not taken from the ECO constraints"; exit 1; }
grep -qE "^MISS clock slew [0-9.]+ ps at $gate/CLK over" $WORK/clock_report_slew.log \
    || { echo "no clock slew miss at $gate/CLK"; exit 1; }

sdc=$WORK/clock_slew_unread.sdc
printf '%s\n' 'set clock_slew_limit 100' 'set_max_transition $clock_slew_limit -clock_path [all_clocks]' > "$sdc"
expect_fail 'no limit read from' \
    env CHECK_DB="$db" CHECK_SPEF="$spef" CHECK_SDC="constraints/hru_func.sdc $sdc" \
        CHECK_MODE=func CHECK_CORNERS=SS "$PNR" -exit scripts/clock_report.tcl
