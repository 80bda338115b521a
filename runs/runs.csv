run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
synth_01a,2026-12-25,1b3e924,synthesis,-363,-203571,,,,41417.7,96015,"uncommitted RTL; port budgets moved by the estimated clock tree; estimate 31 ps short"
synth_01b,2026-12-25,1b3e924,synthesis,-304,-152267,,,,41395.5,95836,"uncommitted RTL; clocks ideal in synthesis; estimate met with 1 ps"
synth_01,2026-12-25,9346ccd,synthesis,-200,-201976,,,,39788.8,82545,"estimate 90 ps short at 709 ps (s17 Newton product, s09, s21, s06); report slack at ideal clocks without fan-out buffering"
pdn_01,2026-12-25,c6a0881,power grid,,,,,,,,"M8 as six 0.1 um fingers between rails per group; M9 straps with extra channel straps; check_power_grid passes on VDD and VSS; uncommitted flow"
cts_01,2026-12-25,c6a0881,clock tree,8.5,0,5.6,,,43848,,"clk tree 320-344 ps, SRAM pins 489-497 ps; 3020 hold buffers; placement parasitics; uncommitted flow"
route_01,2026-12-25,c6a0881,detailed route,15.1,0,6.8,0,0,44290,104162,"global route parasitics; 2295 gcell edges over adjusted capacity, all with free tracks; uncommitted flow"
route_01_signoff,2026-12-25,c6a0881,signoff slack electrical clocks,21.2,,1.6,,,44290,104162,"PASS slack 36/36, electrical 13/13, clocks 16/16; latency 301 ps, skew 28.4 ps, port skew 8.6 ps, clock slew 28.7 ps; SRAM paths estimates"
signoff_01,2026-12-25,0a94388,sign-off,20.2,0,-1.9,0,2985,66677,104801,"first whole sign-off: FAIL on mutants, structure, ir (16.6%), drc, hold at FF, slew, record"
route_02,2026-12-25,0a94388,signoff slack electrical clocks,12.7,0,7.6,0,0,44409,107387,"PASS slack 36/36, electrical 13/13, clocks 16/16; one repair round on extracted routes (1642 hold buffers, scan_en tree repaired with case analysis lifted); 10132 SLVT cells to LVT, SLVT 8.20%; flow +15.0 ps setup; uncommitted flow"
place_01,2026-12-25,c6a0881,placement,21.4,0,,,,43462,90466,"ideal clocks; working-tree RTL with the re-pipelined solver; floorplan check passes"
stage_01,2026-12-25,dc6bd9f,detailed route,14.3,0,6.8,0,0,,104257,"stage spread 358.4 -> 80.2 ps; only s05 over the 70 ps bar"
pdn_02,2026-12-25,0a94388,power grid,18.6,0,7.2,0,0,44324,111386,"M1+M2 rails, M9 at 5.4 um per net, 4-cut stacks, strips off the band rows; signoff PASS grid power ir drc: VDD 7.46 mV (1.07%), VSS 8.48 mV (1.21%) at 112.1 mW; drc on 144 of 720 windows; floorplan-check still expects M1 rails only; uncommitted flow"
signoff_02,2026-12-25,34271d0,sign-off,20.5,0,7.3,0,0,66646,107490,"FAIL only on stale pending rows; drop 1.08%, DRC 0, mutants open 25/30"
signoff_03,2026-12-25,b8af207,sign-off,18.8,0,8.1,0,0,66755,105478,"OPEN: mutants only (25/30); frozen RTL a8065e0; drop 2.09%"
views_01,2026-12-26,e38622c,views,15.2,0,7.6,,,,,"netlist+SPEF+SDC in OpenSTA against sign-off: func SS setup 15.15 against 17.53 ps, FF hold 7.61 against 7.52 ps; Liberty port slacks within 0.5 ps of the netlist run (apb_sel 5.8 ps)"
mutants_01,2026-12-26,d887490,mutants,,,,,,,,"27 of 30 and 19 of 20 caught; survivors 13, 23, 28, 105; bench SRAM model named for the macro"
stage_02,2026-12-26,dd6c856,detailed route,15.1,0,8.1,0,0,44167,105664,"stage spread 66.9 to 55.6 ps; 158 constant flops removed, 2 stay (s17); s24/s25 shift split at 8; s07 adds the low 4 bits of each window sum"
pdn_03,2026-12-26,c3a1208,power grid,15.0,0,7.0,0,0,,,"channel-side pin-edge strip 1.2 um; M9 lattice 2.73 um from 0.81 um set on the outline; rail ends within 4.7 um of a stack; signoff PASS grid ir drc: VDD 5.82 mV (0.83%), VSS 10.3 mV (1.48%) at 113 mW; worst at channel C mouth; drc on 144 of 720 windows; netlist of e38622c"
stage_03,2026-12-26,af245ac,detailed route,15.0,0,3.4,,0,43853,99792,"s07 adds the low 3 bits of each window-sum field (was 4); s08 add 74.6 to 53.9 ps; stage spread 65.0 to 56.7 ps; 27 of 30 and 19 of 20 mutants caught"
signoff_04,2026-12-26,42977d1,sign-off,15.2,0,0.6,0,0,43711,98992,"FAIL on structure only (apb_rdata[31] constant, now allowed); hold FF +0.6 ps; drop 1.09%; mutants 27/30; 97 hold buffers"
extract_01,2026-12-26,8f71547,route,15.1,0,3.5,,0,43845,97823,"OpenROAD extraction with the kit's cut resistances; flow hold at most 0.95 ps better than sign-off at registers and SRAM pins (16.4 before), port registers up to 1.13 ps"
cts_02,2026-12-26,8760780,clock tree,15.4,0,3.5,,0,43845,97823,"netlist e38622c; SRAM pins within 17.3/15.6/14.5 ps of the register mean (from 115.0/81.9/62.9); own feed buffer per macro gate; clock report 6 of 6"
hold_01,2026-12-26,8760780,sign-off,15.5,0,2.4,,0,43914,99208,"RTL 8efbba2; hold buffers 157 (9,917 on the layout of e38622c); chains along leaf nets; 1 ps hold margin in the clock uncertainty, repair at -0.01 ps; slack, electrical, clocks pass; stage spread 61.8 ps"
release_try_1,2026-12-26,d49e403,sign-off,15.0,0,,0,0,,99792,"release run: signoff FAIL on rebuilt only (make signoff did not build the feed-point file); clock report FAIL, SRAM pin 41.1 ps from the register mean at SS; all other own checks pass"
cts_03,2026-12-26,d49e403+,clock tree,15.3,0,2.5,0,0,,99458,"SRAM feed search over 40 nets instead of 12: SRAM pins within 24.4/14.9/11.2 ps of the mean at SS/TT/FF (41.1/28.5/22.0); halfway feed placement tried and dropped"
release_1_0,2026-12-26,6850d4d,sign-off,15.6,0,3.6,0,0,43949,99458,"release run from a clean clone: SIGNOFF PASS, 29 passed, all own checks pass; drop 0.88% VDD, 1.40% VSS; stage spread 56.8 ps; SRAM pins within 24.4 ps of the mean; 107 hold buffers"
ci_01,2026-12-26,6850d4d,ci,,,,,,,,"bash .ci/run on a clean clone: 12 passed, 0 failed in 1,711 s (28.5 min); steps side by side, layout check 1,366 s"
clock_slew_01,2026-12-26,728163e,ECO clock,15.3,,3.5,,0,,99460,"release 1.0 layout, SRAM gate feeds repaired, rerouted and extracted by the flow's script; gate clock pins 44.3 to 67.3 ps at SS (89.0 to 122.6); worst clock tree pin 85.0 ps against the 100 ps ECO limit; SRAM pins within 15.5/12.7/10.3 ps of the mean; slack from the layout tool's timer, not sign-off"
views_02,2026-12-26,c4489fe,views,9.1,0,3.4,,,,,"release 1.1 views from the ECO layout of commit c4489fe (final.def ee64c552); hand-off SPEF equal net by net to sign-off's extraction, the layout tool's own reads 1.161 times its median net capacitance; netlist+SPEF+SDC in OpenSTA against the whole sign-off run: worst setup 9.115 ps and hold 3.399 ps in both, every func endpoint within 0.85 ps; Liberty port slacks within 0.5 ps of the netlist run on pixel ports; flow timer with the constraints read before the SPEF reads -1.22 ps of FF hold at u_stripe.w_s01[22] (sign-off +4.60 ps); OpenSTA applies no clock path limit"
eco_01,2026-12-26,bb2bc54,ECO route,9.1,0,3.4,0,0,15917,,"ECO 1 on release 1.0's routed layout, run 8 of the stage: 809 cells added, 92 removed, 8 moved and 8 resized (SRAM feed buffers), 2,081 nets rerouted; whole sign-off 29 passed, goals (nets_rerouted over the first bound of 2,000) and record failed; every own check passed; clock-tree slew 85.0 ps at SS; stage spread 63.4 ps; idle 3.02%"
signoff_eco_01,2026-12-26,cf2836b,sign-off,9.1,0,3.4,0,0,15917,,"whole sign-off of the ECO configuration with --record on the ECO layout of bb2bc54: SIGNOFF PASS hru_eco, 30 passed; goals 8 of 8 (nets_rerouted 2,081 of 2,200); mutants 27 of 30 and 19 of 20; power 110.3 mW at TT"
ci_02,2026-12-26,aa800c7,ci,,,,,,,,"bash .ci/run with an empty HOME on a clean clone: 16 passed, 0 failed in 1,663 s (27.7 min); new steps eco-src, eco-bench (38 s), eco-formal, eco-formal-test; layout check last; its last 12 minutes ran beside the start of the release run of release 1.1"
release_1_1,2026-12-26,913ab28,sign-off,9.1,0,3.4,0,0,15917,100175,"make signoff SIGNOFF_FLAGS=--release from a clean clone, 75 min: SIGNOFF PASS hru (29 passed) and SIGNOFF PASS hru_eco (30 passed), every own check on both layouts; both final.def byte for byte the working tree's; clock-path transition 85.0 ps at SS; drop 1.35%; 110.3 mW at TT"
loader_01a,2026-12-26,6dca02c,own checks,9.1,,4.3,,,,,"release 1.1 ECO layout (final.def ee64c552) through the corrected loader: SPEF read before the constraints, gate inputs on a shared net timed one by one; worst setup at SS and hold at SS, TT and FF of every stage within 1.4 ps of sign-off at the same endpoints (before 6.2 and 18.7 ps); 1.4 ps left on SS port paths from another reference register; s01 port hold at FF +4.5 ps (sign-off +4.6, before -1.2); stage spread 63.1 ps (s07); idle 3.02%; stage table regenerated; slack from the loader's stage lists, not sign-off"
loader_01b,2026-12-26,6dca02c,own checks,15.5,,4.3,,,,,"release 1.0 layout (final.def 93ee4aad), own checks through the corrected loader with the flow's SPEF: stage spread 56.5 ps (s07), idle 2.64% at TT (1.521 of 57.692 mW), SRAM pins 24.4/14.9/-11.2 ps from the mean, all pass; every stage within 0.8 ps of sign-off; the 58.4 ps and 2.61% of the release run of release 1.1 came from the layout tool's own extraction (CHECK_SPEF exported empty)"
eco2_01a,2026-12-26,e87f598+,ECO 2 sizing,,,,,,,,"attempt 1, uncommitted stage: setup floor 35 ps, datapath only (no leaf qualified), 11,914 cells resized; 57.59 mW estimated at TT with release 1.1's activity and extraction; rounds did not settle (timer read shared-net inputs together)"
eco2_01b,2026-12-26,e87f598+,ECO 2 route,9.7,0,3.6,,,,,"attempt 2, uncommitted stage: leaves start at BUFx4, whole missed paths sent back; floor 20 ps: 10,562 resized (460 leaves), 56.84 mW estimated; floor 12 ps: 56.82 mW; routed +9.73/+3.57 ps, 7 limit misses; its first routed run read -34.7 ps at a clock gate enable"
eco2_01c,2026-12-26,e87f598+,ECO 2 sizing,,,,,,,,"attempt 3, the committed method: slowest changed stage of a missed path sent back; floor 20 ps: 12,258 resized (556 leaves), 56.45 mW estimated; floor 12 ps: 13,217 resized (656 leaves), 56.36 mW"
signoff_05,2026-12-26,8ba4abe,sign-off,9.1,0,3.4,0,0,,,"make signoff SIGNOFF_RUN_JOBS=8 from a clean clone with the locked folder beside it: SIGNOFF PASS hru (30 passed, lock compared) and SIGNOFF PASS hru_eco (31 passed), every own check of both; final.def bcbb7389 and a379de38 as in their release runs; release 1.0's checks read the flow's SPEF (stage spread 56.5 ps, idle 2.64%); its ECO 2 step was stopped and rerun at 0e9bbf7"
eco2_01,2026-12-26,0e9bbf7,ECO 2 route,8.7,0,,0,,,,"make eco2 in the clean clone brought to 0e9bbf7, 32 min: 12,104 cells resized (496 clock leaves), none added, removed or moved, 6,255 nets given to the router; flow timer at SS: worst 8.72 ps, 51 endpoints within 10 ps and 890 within 25 ps (start 9.08, 85, 785); clock report 354.2 ps insertion at SS, over 350"
signoff_eco2_01,2026-12-26,e5e7273,sign-off,11.5,0,1.7,0,,,,"whole sign-off of hru_eco2.toml on the stage's layout of e5e7273: 29 passed; goals failed on power (56.19 mW, pending, 58.12 in release 1.1) and nets_rerouted (16,787 over the first bound of 7,500); record had no row; frozen and equiv pass"
signoff_eco2_02,2026-12-26,0e9bbf7,sign-off,8.7,0,1.9,0,,,,"whole sign-off of hru_eco2.toml with --record on the stage's layout of 0e9bbf7 from the clean clone: SIGNOFF OPEN, 29 passed, open only the power goal (56.28 mW against 55.21; release 1.1 58.12); frozen passes with 12,104 resized, 0 added, removed or moved, 16,793 nets rerouted; hold +1.9 FF, +9.0 TT, +9.0 SS; own checks pass but the clock report (354.2 ps insertion at SS over 350); idle 1.712 mW TT, 2.639 mW SS (1.1: 1.753, 2.823)"
eco2_02a,2026-12-26,14246b0+,ECO 2 route,-8.75,,2.21,,421,,,"uncommitted stage, sizes of one run of the rounds (12,308 resized, 6,208 nets to route): every other net held as special wires while routing; held as they stand, clknet_0_clk rose from 20.6 to 29.8 fF and 17,499 registers passed the insertion cap (384.7 ps); with the root nets widened, 421 violations and detours into SRAM pins (wd_in[104] +152.5 to -7.4 ps); three rounds sent 918, 2,232 and 1,960 cells back; stopped"
eco2_02b,2026-12-26,14246b0+,ECO 2 route,-6.13,,1.70,,417,,,"as eco2_02a, with the global router told only of the cells whose pins moved (6,208 nets, against 23,612) and the other nets held after global routing: 417 violations and the same SRAM detours; stopped after the first route"
eco2_02c,2026-12-26,14246b0+,ECO 2 route,4.89,,2.24,,0,,,"as eco2_02b with no net held: first route +11.89 ps, 41 endpoint checks below their floor, 84 registers over the cap; rerouting the 184 cells sent back moved other wires (worst +4.89 ps, 113 registers over the cap, 21 unexplained); six rounds sent 184 to 1,145 cells back each and 87 checks still missed; stopped"
eco2_02d,2026-12-26,14246b0+,ECO 2 route,4.43,,-1.29,,196,,,"as eco2_02b with only the worst paths of endpoints below a floor (1,780 nets) and the clock network held (2,907 in all): 196 violations, three rounds sent 506, 1,440 and 1,756 cells back; stopped"
eco2_02,2026-12-26,a7b6865,ECO 2 route,9.08,0,,0,,,,"the stage by hand in the working tree with make's inputs (20 min, 8 threads) and through make eco2 in the clean clone of signoff_06, the same final.def (MD5 63dd7596): 17,162 cells to their RVT twins at their own size (407 clock leaves), none added, removed or moved, no net routed again; flow timer at SS: worst 9.08 ps, 55 endpoints within 10 ps and 1,063 within 25 ps (start 9.08, 85, 785); no endpoint check below its floor, insertion 344.6 ps at SS; 33 rounds"
signoff_06,2026-12-27,a7b6865,sign-off,9.1,0,3.4,0,0,,,"make signoff SIGNOFF_RUN_JOBS=8 SIGNOFF_FLAGS=--record from a clean clone with the locked folder beside it, exit 0 after 7,639 s: SIGNOFF PASS hru (29 passed), SIGNOFF PASS hru_eco (30 passed), SIGNOFF OPEN hru_eco2 (29 passed, open only the power goal: 57.64 mW against 55.21); every own check passes on all three layouts; final.def bcbb7389, a379de38 and 63dd7596; ECO 2 layout +9.117 ps setup at SS and +3.399 ps hold at FF (release 1.1 +9.115, +3.399), insertion 344.6 ps at SS, no net rerouted, 17,162 cells resized"
grade_01,2026-12-27,c143130+,sign-off,-33.9,-15750,3.4,,,,,"release 1.1's final.def (a379de38) timed with the 1.5 GHz grade's configuration, signoff run --only slack,clocks -j 6: slack FAIL, 1,130 of 40,920 endpoints below 0 at SS (746 below -10 ps), worst s02 -33.9 ps, s32 -33.3, s27 -29.4; root gate enable -8.1 ps, skid gate enables -8.4 ps, stage gates +5.1, SRAM gates +62.6; hold +3.4 ps; clocks 16 of 16 passed; the Vt route taken on this measurement"
grade_01a,2026-12-27,c143130+,grade Vt stage,0.44,,3.32,0,,,,"first version of flow/grade.tcl, uncommitted: 12 rounds in the flow's timer to +0.44 ps at SS with 2,148 cells changed; stopped at a report command after the rounds"
grade_01b,2026-12-27,c143130+,grade Vt stage,0.44,,3.32,0,,,,"launching registers counted as 0 ps: two lane 0 s11 endpoints left at +0.44 and +2.24 ps with every cell of their paths SLVT"
grade_01c,2026-12-27,c143130+,grade Vt stage,,,,,,,,"launching and capturing registers counted, parasitics read before the constraints; its log mixed with run b's, which ran into the same folder at the same time, so its figures were not used"
grade_01d,2026-12-27,d7fef0b,grade Vt stage,2.50,0,3.32,0,,,,"the committed stage (make grade-layout, 8 threads): start -33.92 ps, 1,132 endpoints below 0; 2,123 cells to a faster twin at their size (1,855 logic LVT to SLVT, 207 scan flops), 6 held back by hold, none added, removed or moved, no wire changed; insertion 344.6 ps at SS; final.def c755dbe6"
signoff_grade_01,2026-12-27,ef57bb2,sign-off,2.5,0,3.4,0,0,,100175,"signoff run signoff/hru_1500.toml -j 8 --release on the grade's layout in the working tree: SIGNOFF FAIL, 28 passed; power failed (the workload ran the bench at 709 ps), ir not run for want of power, record had no row; setup +2.547 ps SS, +94.0 TT, +136.4 FF, hold +14.4, +9.4, +3.4 ps; frozen 2,123 resized, 0 added, removed or moved, 0 nets rerouted; own checks all passed (SLVT 7.46%, idle 3.05% at 1.5 GHz, stage spread 26.7 ps)"
signoff_grade_02,2026-12-27,0b83542,sign-off,,,,,,,,"signoff run signoff/hru_1500.toml --only power,ir -j 4 on the grade's layout with the workload at +period_ns=0.666: power 4 of 4 (117.48 mW at TT, 55.51 in the SRAMs, 61.97 in standard cells), ir 2 of 2 (10.1 mV, 1.44%)"
signoff_grade_03,2026-12-27,3da6f05,sign-off,,,,,,,,"--only frozen,goals -j 2 on the grade's layout with the frozen bounds added: frozen 6 of 6, goals 5 of 8 (the five new bounds pass: 2,123 resized, 0 added, removed, moved, 0 nets rerouted; the three locked goals need figures of checks not run)"
signoff_07,2026-12-27,0b83542,sign-off,9.1,0,3.4,0,0,,,"make signoff SIGNOFF_RUN_JOBS=8 SIGNOFF_FLAGS=--record GRADE_SIGNOFF_FLAGS=--release from a clean clone with the locked folder beside it, exit 2 after 14,738 s: SIGNOFF PASS hru (29 passed), SIGNOFF PASS hru_eco (30 passed), SIGNOFF OPEN hru_eco2 (29 passed, open only its power goal), the grade's run refused (--record and --release at once); every own check passed on all four layouts; final.def bcbb7389, a379de38, 63dd7596, c755dbe6; the grade's and ECO 2's stages and views built by make grade and make eco2 in the same clone while hru_eco's sign-off ran"
signoff_07b,2026-12-27,0b83542,sign-off,2.5,0,3.4,0,0,,100175,"signoff run signoff/hru_1500.toml -j 10 --record in the clone of signoff_07 on the grade's layout (final.def c755dbe6): SIGNOFF PASS hru_1500, 30 passed; setup +2.547 ps SS, +94.0 TT, +136.4 FF, hold +14.4, +9.4, +3.4 ps; power 117.48 mW at TT with the bench at 666 ps; 19 figures recorded in runs/signoff.csv; the release run is still to be made"
release_1_3,2026-12-27,75511bc,sign-off,2.5,0,3.4,0,0,,100175,"signoff run signoff/hru_1500.toml -j 10 --release on the grade's layout (final.def c755dbe6) against the figures of signoff_07b: SIGNOFF PASS hru_1500: 31 passed; not applicable: antenna, levels, faults; views by make grade-views"
flow_27,2026-12-27,ec85360,flow,,,,,,,,"make flow from synthesis on a new build folder with the scan step's corrected comment (13 min, wall): final.def bcbb7389, the same as release 1.0; the eight flops of u_core_reset and u_apb_reset are SDFH scan flops with SI connected, and no DFFASR cell is in the layout (read from final.def and final.v)"
signoff_08,2026-12-28,ac13ae8,sign-off,9.1,0,3.4,0,0,,,"make signoff SIGNOFF_RUN_JOBS=8 from a clean clone with the locked folder beside it, no record or release flag, exit 0 after 16,849 s: SIGNOFF PASS hru (30 passed), SIGNOFF PASS hru_eco (31 passed), SIGNOFF OPEN hru_eco2 (30 passed, open only its power goal, 57.636 mW), SIGNOFF PASS hru_1500 (31 passed); record passed in all four; every own check passed on all four layouts; final.def bcbb7389, a379de38, 63dd7596, c755dbe6; the grade's and ECO 2's stages and views built by make grade grade-views eco2 eco2-views in the same clone while hru_eco's sign-off ran"
