# Leopon-HRU

Leopon-HRU is the RGBW highlight recovery unit of the camera ISP. It takes
co-sited 12-bit R, G, B and W pixels, two a cycle, fits white against luma
over the unclipped pixels of a 5x5 window, rebuilds saturated white from the
fit and clipped colors from white times the window's color-to-white ratios,
and blends the result across a soft knee into 14-bit outputs. It is one flat
level, `hru`, on ASAP7 at 1.41 GHz (709 ps at SS), with ten
`fakeram7_256x256` line SRAMs, and a 1.5 GHz grade (666 ps at SS) made from
the same layout.

<img src="doc/hru_layout.png" width="300" alt="Placed cells of hru by unit">

Release 1.1's layout: cells coloured by unit (input orange, line store
yellow, window cyan, solver lanes blue and violet, reconstruction green,
control red, layout buffers grey), the SRAMs, the pins and M4 to M7.

## Releases

| Release | Commit | Built by | Sign-off |
|---|---|---|---|
| 1.0 | 6850d4d | `make flow`: synthesis, floorplan, placement, clock tree, routing | SIGNOFF PASS hru |
| 1.1 | 913ab28 | `make eco`: ECO 1, the `RECOVERED` register, on 1.0's routed layout, with clock-path transitions bounded to 100 ps | SIGNOFF PASS hru_eco |
| 1.2 | not made | `make eco2`: ECO 2, power recovery by Vt swaps on 1.1's routed layout | SIGNOFF OPEN hru_eco2: the power goal alone |
| 1.3 | 75511bc | `make grade`: the 1.5 GHz grade, faster Vt twins at their own size on 1.1's routed layout, at 666 ps | SIGNOFF PASS hru_1500 |

The verdicts are those of `make signoff` in a clean clone of commit
ac13ae8 with the locked files beside it (run signoff_08 of
`runs/runs.csv`, record `runs/signoff_08`), which rebuilt every layout
and gave all four verdicts in one run: the four final.def files equal
those of the release runs and of ECO 2's runs (MD5 bcbb7389, a379de38,
63dd7596 and c755dbe6), the record check passed in each configuration,
and every own check passed on all four layouts. The release runs were
made on the same layouts, release 1.3's at commit 75511bc (record
`runs/release_1_3`). Release 1.2 is not made: ECO 2's layout holds every
target of the specification but misses its own power goal, which stands
in `signoff/pending` (figures in `runs/eco2_02`).

## Targets and measured figures

Figures of release 1.1 from run signoff_07, and of the grade from run
signoff_07b and the own checks of run signoff_07. The grade's limits are
those of the specification with `clk` at 666 ps and 3.2 mW a macro for
the drop.

| Target | Limit | Release 1.1 | Grade (release 1.3) | Measured by |
|---|---|---|---|---|
| Core clock setup, SS 0.63 V 100 C, 5% OCV, 21 ps uncertainty | 709 ps; grade 666 ps | +9.1 ps slack (SS), +123.4 (TT), +173.1 (FF) | +2.5, +94.0, +136.4 ps | sign-off slack |
| Hold at SS, TT and FF, 8 ps uncertainty | no miss | +14.3, +9.3, +3.4 ps | +14.4, +9.4, +3.4 ps | sign-off slack |
| APB 100 MHz; scan shift 200 MHz | no miss | +1,313.6 ps setup in shift at SS | +1,313.6 ps | sign-off slack |
| Pixel ports 320 ps in, 285 ps out; APB 5 ns | from the mean register arrival | met | met | sign-off sdc, slack |
| Port register skew | 30 ps | 16.8 ps | 16.8 ps | sign-off clocks |
| Clock insertion at the registers, SS | 350 ps | 344.6 ps | 344.6 ps | make clock-report |
| SRAM clock pins against the register mean | 30 ps | 14.8 (SS), 11.8 (TT), 9.4 (FF) ps | 14.8, 11.8, 9.4 ps | make clock-report |
| Clock-path transition | 100 ps at every pin | 85.0, 72.0, 67.8 ps (SS, TT, FF) | 85.0, 72.0, 67.8 ps | make clock-report |
| Gate enables, setup at SS | no miss | not listed | +3.0 root, +3.9 stage, +6.7 skid, +63.2 SRAM ps | make stage-slack |
| Latency, every pixel | at most 36 cycles | 36 cycles | 36 cycles | bench (workload) |
| Throughput at W = 1024 | at least 1.986 pixels a cycle | 1.9964 | 1.9964 | bench (workload) |
| Outline | height 1.25 x width, 62% start, die at most 67,900 um2 | core 231.066 x 288.900 um, die 67,883 um2 | the same | floorplan check, sign-off |
| Routing layers | signals M1-M7, power M8-M9 | met | met | sign-off routing, floorplan check |
| Static IR drop | 2.5% a rail; 3 mW a macro, grade 3.2 mW | 1.35% (9.5 mV) | 1.44% (10.1 mV) | sign-off ir |
| SLVT share | at most 28% of cells | 5.50% | 7.46% | make vt-share |
| Idle standard-cell power | at most 15% of full load | 3.02% at TT | 3.05% at TT, 1.5 GHz | make idle-power |
| Stage balance | within 70 ps of the worst stage | 63.1 ps | 26.7 ps | make stage-slack |
| Fanout of advance and mode registers | at most 32 loads | 25, 20 | 25, 20 | make fanout |
| DRC, LVS | no class beyond a stock block's | 0 judged markers, LVS clean | 0 judged markers, LVS clean | sign-off drc, lvs |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | the same bench | sign-off mutants |
| Coverage | 90% lines and branches | 99.8%, 99.3% | the same bench | sign-off coverage |
| Size | about 85,000 cells | 91,914 synthesized, 100,175 placed | the same cells | sign-off size, placement |
| Power, workload at TT | (figure) | 110.3 mW, 52.2 in the SRAMs, 58.12 in standard cells | 117.5 mW at 1.5 GHz, 55.5 in the SRAMs, 61.97 in standard cells | sign-off power |
| Change against the start layout | goals of each configuration | against 1.0: 809 cells added, 92 removed, 8 moved, 8 resized, 2,081 nets rerouted | against 1.1: 2,123 cells to a faster Vt at their size, none added, removed or moved, no net rerouted | sign-off frozen |

## Open

* ECO 2's power goal, 55.21 mW of standard-cell power at full load (5%
  below release 1.1), is missed: its layout reads 57.64 mW. The stage swaps
  cells to RVT at their own size only, since rerouting smaller sizes broke
  the insertion cap and release 1.1's worst slacks (runs/eco2_02), and most
  of the power lies in flop clock pins and net switching (runs/eco2_01).
* Release 1.1's worst setup path is in s02 at +9.1 ps, from the s01 pixel
  registers that ECO 1's compares tap. The grade holds +2.5 ps at SS, its
  stage's target. The worst s11 paths of lane 0 are SLVT from end to end,
  so a faster grade on this layout would need upsizing or retiming
  (runs/grade_01).
* The clock-path transition limit is judged by the project's clock report
  alone, since OpenSTA judges no pin against it (runs/views_02).
* Mutant survivors of the stripe controller's reset values and of the
  clock-gate enables (runs/mutants_01).
* SRAM timing and power rest on the macro's typical-only view.

## Building and testing

The test command, which CI runs from a clean checkout, is

    bash .ci/run

It calls `make ci`: the bench, mutants and coverage through the sign-off
command, synthesis, the layout flow to GDS, equivalence of the flow's last
netlist with the RTL, the early and layout checks of the sign-off command,
the floorplan and scan check, the reset and scan simulations, and ECO 1's
bench and proofs, and the lock check of the grade's configuration. It ends
with a line `N passed, N failed`.

`make signoff` builds every layout from the RTL and runs the sign-off
command and the project's own checks on each (`SIGNOFF_FLAGS=--release`
for release runs, `GRADE_SIGNOFF_FLAGS` for the grade's run alone). The
command takes `--record` and `--release` only in separate runs: figures
are recorded and committed first. Other
targets: `make flow`, `make views`, `make eco`, `make eco-views`, `make
eco2`, `make eco2-views`, `make grade`, `make grade-views`, `make
stage-table`, `make grade-stage-table` and
`make checks-test` (each own check seen to fail on a bad input). `build/`
holds every generated file and may be a link to a cache folder.

## Documents

`doc/` holds the specification, the interface specification, the
integration notes, ECO 1's plan, the design review and the per-stage slack
tables of release 1.1 and of the grade. `runs/` holds the run table
(`runs.csv`), the sign-off figures (`signoff.csv`) and a record of each run
that decided something: the releases (`release_1_0`, `release_1_1`,
`release_1_3`), ECO 1
(`eco_01`), ECO 2 (`eco2_01`, `eco2_02`), the grade (`grade_01`) and the
one-commit sign-offs (`signoff_07`, and `signoff_08`, the last).

## Tools

The project needs the installed sign-off command `signoff` (configurations
`signoff/hru.toml`, `signoff/hru_eco.toml`, `signoff/hru_eco2.toml` and
`signoff/hru_1500.toml`, with the locked limits in `signoff/hru.limits.toml`
and `signoff/hru_1500.limits.toml`), OpenROAD for the
extraction and pictures, KLayout for the GDS merge, Verilator, Python 3 and
GNU make. Synthesis, place and route, simulation and equivalence tools are
named only in `tools/`, whose `README.rst` gives their versions and which
tool runs each step.
