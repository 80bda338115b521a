# ---------------------------------------------------------------
# fanout_added_loads.sh    Extra gates on a mode register
# ---------------------------------------------------------------

# The mode bit of the window accumulator drives three loads. 120 more
# gates behind a buffer must make it the check's worst register. The gates
# have no wires, so the placed database is the start even after routing.
source tests/checks/common.sh

db=$WORK/added_loads.odb
cat > $WORK/added_loads.tcl <<TCL
read_db $BUILD/3_place.odb
set block [ord::get_db_block]
set register [\$block findInst {u_window.mode_s08\\[0\\]\$_DFF_P_}]
if {\$register eq "NULL"} { puts "no u_window.mode_s08\\[0\\] register"; exit 1 }
set net [[\$register findITerm QN] getNet]
set buffer [odb::dbInst_create \$block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] added_buffer]
[\$buffer findITerm A] connect \$net
set tree [odb::dbNet_create \$block added_tree]
[\$buffer findITerm Y] connect \$tree
for {set i 0} {\$i < 120} {incr i} {
  set load [odb::dbInst_create \$block [[ord::get_db] findMaster NAND2x1_ASAP7_75t_R] added_load_\$i]
  [\$load findITerm A] connect \$tree
}
write_db $db
TCL
"$PNR" -exit $WORK/added_loads.tcl > $WORK/added_loads.log 2>&1 || { tail -5 $WORK/added_loads.log; exit 1; }

expect_fail 'worst u_window.mode_s08\[0\] with 123' env CHECK_DB="$db" "$PNR" -exit scripts/fanout.tcl
