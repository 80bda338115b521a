run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
synth_01a,2026-12-25,1b3e924,synthesis,-363,-203571,,,,41417.7,96015,"uncommitted RTL; port budgets moved by the estimated clock tree; estimate 31 ps short"
synth_01b,2026-12-25,1b3e924,synthesis,-304,-152267,,,,41395.5,95836,"uncommitted RTL; clocks ideal in synthesis; estimate met with 1 ps"
synth_01,2026-12-25,9346ccd,synthesis,-200,-201976,,,,39788.8,82545,"estimate 90 ps short at 709 ps (s17 Newton product, s09, s21, s06); report slack at ideal clocks without fan-out buffering"
