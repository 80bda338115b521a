# ---------------------------------------------------------------
# clock_report_sram_late.sh    SRAM clock pin behind added buffers
# ---------------------------------------------------------------

# Eight buffers between the leaf buffer and the clock pin of one macro
# must put that pin far from the register mean. The buffers stand on the
# leaf buffer's place and have no wires, so the tree database is the
# start even after routing.
source tests/checks/common.sh

db=$WORK/sram_late.odb
cat > $WORK/sram_late.tcl <<TCL
read_db $BUILD/4_cts.odb
set block [ord::get_db_block]
set macro ""
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] getName] eq "fakeram7_256x256"} {
    set macro \$inst
    break
  }
}
if {\$macro eq ""} { puts "no SRAM macro"; exit 1 }
set pin [\$macro findITerm clk]
set net [\$pin getNet]
foreach term [\$net getITerms] {
  if {[\$term isOutputSignal]} { set place [[\$term getInst] getLocation] }
}
\$pin disconnect
for {set i 0} {\$i < 8} {incr i} {
  set buffer [odb::dbInst_create \$block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] added_delay_\$i]
  \$buffer setLocation {*}\$place
  \$buffer setPlacementStatus PLACED
  [\$buffer findITerm A] connect \$net
  set net [odb::dbNet_create \$block added_delay_net_\$i]
  [\$buffer findITerm Y] connect \$net
}
\$pin connect \$net
puts "delayed [\$macro getName]"
write_db $db
TCL
"$PNR" -exit $WORK/sram_late.tcl > $WORK/sram_late.log 2>&1 || { tail -5 $WORK/sram_late.log; exit 1; }
macro=$(sed -n 's/^delayed //p' $WORK/sram_late.log)

expect_fail 'misses at SS in func' \
    env CHECK_DB="$db" CHECK_SDC=constraints/hru_func.sdc CHECK_MODE=func CHECK_CORNERS=SS \
        "$PNR" -exit scripts/clock_report.tcl
grep -qF "MISS clk SRAM clock pin $macro/clk" $WORK/clock_report_sram_late.log \
    || { echo "no SRAM clock pin miss at $macro"; exit 1; }
