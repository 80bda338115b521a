# Leopon-HRU

Leopon-HRU is the RGBW highlight recovery unit of the camera ISP. It takes
co-sited 12-bit R, G, B and W pixels, two a cycle, fits white against luma
over the unclipped pixels of a 5x5 window, rebuilds saturated white from the
fit and clipped colors from white times the window's color-to-white ratios,
and blends the result across a soft knee into 14-bit outputs. It is one flat
level, `hru`, on ASAP7 at 1.41 GHz (709 ps at SS), with ten
`fakeram7_256x256` line SRAMs.

<img src="doc/hru_layout.png" width="300" alt="Placed cells of hru by unit">

The picture shows release 1.1's layout (`make eco`), with the placed cells
coloured by unit (input stage orange, line store yellow, window accumulator
cyan, solver lanes 0 and 1 blue and violet, reconstruction green, control
and registers red, layout buffers grey), the ten SRAMs, the pins (white) and
the routing on M4 to M7, without the power straps. A routed picture with the straps is in `runs/`.

## Status

| Release | Commit | Built by | Sign-off |
|---|---|---|---|
| 1.0 | 6850d4d | `make flow`, from `rtl/` | SIGNOFF PASS hru, 29 passed (runs/release_1_0) |
| 1.1 | 913ab28 | `make eco`, ECO 1 on 1.0's routed layout | SIGNOFF PASS hru_eco, 30 passed (runs/release_1_1) |
| 1.2 | not made | `make eco2`, ECO 2 on 1.1's routed layout | SIGNOFF OPEN hru_eco2, 29 passed, power goal open (runs/eco2_01) |

**Release 1.0** is the layout that `make flow` builds from the RTL. Its
known weakness is the clock-tree slew at the SRAM clock gates, up to 122.6
ps at SS, where no constraint bounded clock-path transitions
(runs/clock_slew_01).

**Release 1.1** adds the read-only register `RECOVERED` (Leopon-HRU ECO 1:
Recovered-Pixel Count) as a functional ECO on release 1.0's routed layout
and bounds clock-path transitions to 100 ps (runs/eco_01). `make eco`
patches a copy of the sources with `eco/*.patch`, synthesizes it and runs
`flow/eco.tcl`. Its configuration is `signoff/hru_eco.toml`.

**ECO 2** (`flow/eco2.tcl`, `signoff/hru_eco2.toml`) resizes cells of
release 1.1's routed layout for power, with no cell added, removed or
moved. Its goal is 55.21 mW of standard-cell power at full load, 5% below
release 1.1's 58.12 mW. Three attempts reached at best 56.19 mW in
sign-off (-3.3%), on the stage's layout of commit e5e7273, and the
committed stage's layout reads 56.28 mW (run signoff_eco2_02). Sizing
could give about 3.9 mW with timing not held, and three quarters of the LVT
logic lies on paths within 75 ps of a miss at SS, where RVT, about a
quarter slower, fits on few cells (runs/eco2_01). The goal stands in
`signoff/pending`, and release 1.2 is not made. The stage's layout at the
current commit also misses the 350 ps insertion cap at SS (354.2 ps in the
project's clock report), since the stage reads that arrival only for the
latest registers of the leaves that it resizes.

Releases 1.0 and 1.1 were signed off again from a clean clone of commit
8ba4abe, with the locked files compared: SIGNOFF PASS hru (30 passed) and
SIGNOFF PASS hru_eco (31 passed), every own check passing and both
final.def files equal to their release runs' (run signoff_05).

The own checks read a layout through a loader that now matches sign-off's
timing within 1.4 ps at every stage's worst endpoint, and release 1.0's
checks are run with the flow's extraction again (runs/loader_01).

Open: release 1.1's worst setup path is in s02 at +9.1 ps, from the s01
pixel registers that the new compares tap; the clock-path limit is checked
by the project's clock report alone, since OpenSTA judges no pin against
it (runs/views_02); the mutant survivors of the stripe controller's reset
values and of the clock-gate enables (runs/mutants_01); SRAM timing and
power rest on the macro's typical-only view.

## Targets and measured figures

The figures below come from the release runs of both releases in one clean
checkout of commit 913ab28 (runs/release_1_1; release 1.0's own record is
runs/release_1_0) and from the project's own checks on the same layouts,
with the stage balance of both read again through the corrected loader
(runs/loader_01).

| Target | Limit | Release 1.1 (ECO layout) | Release 1.0 | Measured by |
|---|---|---|---|---|
| Core clock setup, SS 0.63 V 100 C, 5% OCV, 21 ps | 709 ps | +9.1 ps slack | +15.6 ps | sign-off slack |
| Hold at SS, TT and FF, 8 ps | no miss | +14.3 SS, +9.3 TT, +3.4 FF ps | +11.7, +8.8, +3.6 ps | sign-off slack |
| APB 100 MHz; scan shift 200 MHz | no miss | +1,313.6 ps setup in shift at SS | +1,589.1 ps | sign-off slack |
| Pixel ports 320 ps in, 285 ps out; APB 5 ns | from the mean arrival | met | met | sign-off sdc, slack |
| Port register skew | 30 ps | 16.8 ps | 16.4 ps | sign-off clocks |
| SRAM clock pins against the register mean | 30 ps | 14.8 (SS), 11.8 (TT), 9.4 (FF) ps | +24.4, +14.9, -11.2 ps | make clock-report |
| Clock-path transition, from release 1.1 | 100 ps at every pin | 85.0 / 72.0 / 67.8 ps (SS / TT / FF) | 122.6 ps at SS, no limit set | make clock-report |
| Latency, every pixel | at most 36 cycles | 36 cycles | 36 cycles | bench (workload) |
| Throughput at W = 1024 | at least 1.986 pixels a cycle | 1.9964 | 1.9964 | bench (workload) |
| Outline | height 1.25 x width, 62% start, die at most 67,900 um2 | core 231.066 x 288.900 um, die 67,883 um2 | the same | floorplan check, sign-off goals |
| Routing layers | signals M1-M7, power M8-M9 | met | met | sign-off routing, floorplan check |
| Static IR drop, 3 mW a macro | 2.5% a rail | 1.35% (9.5 mV), worst rail | 1.40% VSS (9.8 mV) | sign-off ir |
| SLVT share | at most 28% of cells | 5.50% | 5.49% | make vt-share |
| Idle standard-cell power | at most 15% of full load | 3.02% at TT | 2.64% | make idle-power |
| Stage balance | within 70 ps of the worst stage | 63.1 ps (s07), run loader_01 | 56.5 ps, run loader_01 | make stage-slack |
| Fanout of advance and mode registers | at most 32 loads | 25 (advance), 20 (mode) | 25, 20 | make fanout |
| DRC, LVS | no class beyond a stock block's | 0 judged markers, LVS clean | the same | sign-off drc, lvs |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | sign-off mutants |
| Coverage | 90% lines and branches | 99.8% / 99.3% | 100% / 100% | sign-off coverage |
| Size | about 85,000 cells | 91,914 synthesized, 100,175 placed | 93,172, 99,458 | sign-off size, placement |
| Power, workload at TT | (figure) | 110.3 mW, SRAMs 52.2 mW (estimate) | 109.9 mW | sign-off power |
| ECO change against release 1.0 | goals of the ECO's configuration | 809 cells added, 92 removed, 8 moved, 8 resized, 2,081 nets rerouted | -- | sign-off frozen, goals |

The per-stage slack table is `doc/stage_table.rst`, generated from release
1.1's ECO layout by `make stage-table` with the variables of `make
eco-stage-table` (run loader_01).

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | The plan: formats, pipeline, stripe geometry, clocking, floorplan, power, sign-off targets |
| `doc/interface.rst` | Ports, registers, commit and status handshakes, resets |
| `doc/integration.rst` | Clocks, resets, sideband, pins, feed points, hand-off views |
| `doc/eco.rst` | ECO 1 (release 1.1): the count, its RTL, the layout stage and its sign-off |
| `doc/design_review.rst` | Review findings, their fixes and the tests or runs that cover them |
| `doc/stage_table.rst` | Worst setup and hold slack of every pipeline stage (generated) |
| `runs/` | Run table (`runs.csv`) and a record of each run that decided something |

## Building and testing

The test command, which CI runs from a clean checkout, is

    bash .ci/run

It calls `make ci`: the bench, mutants and coverage through the sign-off
command, synthesis, the layout flow at full size to GDS, equivalence of the
flow's last netlist with the RTL, the early sign-off check on the placed
layout, the layout checks of the sign-off command on the routed layout, the
floorplan and scan check, and the reset and scan simulations. It ends with
a line `N passed, N failed`.

CI runs independent steps side by side, four at a time, and took 27.7
minutes on a clean clone of commit aa800c7, 16 steps passed (row ci_02 of
the run table; runs/ci_01 gives the method).

CI also runs the ECO's bench on the patched copy and its two proofs.

Other targets: `make synth`, `make flow` (floorplan to GDS of release 1.0;
stages restart from the one whose inputs changed), `make views` (the
hand-off views), `make eco` and `make eco-views` (release 1.1's layout and
views), `make eco2` and `make eco2-views` (ECO 2's layout and views),
`make signoff` (the whole sign-off of the three layouts and the project's
own checks on each; `SIGNOFF_FLAGS=--release` gives the release runs),
`make stage-table`, `make checks-test` (the own checks, each seen to fail
on a bad input).

`build/` holds every generated file. It may be a link to a cache folder;
without one, `.ci/run` makes a plain folder.

## Tools

The project needs the installed sign-off command `signoff` (its
configurations are `signoff/hru.toml`, `signoff/hru_eco.toml` for release
1.1 and `signoff/hru_eco2.toml` for ECO 2, with the locked limits in
`signoff/hru.limits.toml`), OpenROAD for the routed layout's extraction and
the pictures, KLayout for the GDS merge, Verilator, Python 3 and GNU make. Synthesis, place and route,
simulation and equivalence tools are named only in `tools/`, whose
`README.rst` gives their versions and which tool runs each step.
