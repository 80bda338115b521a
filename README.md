# Leopon-HRU

Leopon-HRU is the RGBW highlight recovery unit of the camera ISP. It takes
co-sited 12-bit R, G, B and W pixels, two a cycle, fits white against luma
over the unclipped pixels of a 5x5 window, rebuilds saturated white from the
fit and clipped colors from white times the window's color-to-white ratios,
and blends the result across a soft knee into 14-bit outputs. It is one flat
level, `hru`, on ASAP7 at 1.41 GHz (709 ps at SS), with ten
`fakeram7_256x256` line SRAMs.

<img src="doc/hru_layout.png" width="300" alt="Routed layout of hru">

## Status

The design is **not signed off**. The last whole run of the sign-off command
on the layout of commit b8af207 ended `SIGNOFF OPEN hru`: every check
passed but two that stand in `signoff/pending` with their figures and causes.

* Mutants: 25 of 30 caught, against 26. The five survivors change no output
  in any run, by reasoning and a side-by-side simulation, but no proof settled
  them (`signoff/pending`).
* Stage balance, the project's own check: the quotients' last stage (s25) is
  75.9 ps above the worst datapath stage, against 70 ps; the spread moves by
  30 to 60 ps between layouts with no logic change (runs/stage_01).

Everything else is closed: setup and hold in `func` and `shift` at SS and FF,
ports, clocks, slew, the grid and its static drop, routing, DRC and LVS,
equivalence, crossings, coverage, gate-level runs, and the own checks of SLVT
share, idle power, fanout, clock tree, floorplan and scan, and the reset and
scan simulations. SRAM timing and power rest on the macro's typical-only view
and are estimates.

The RTL is frozen at commit a8065e0. From there on an RTL change needs a
reason from a report, a review or a failing test, recorded in `runs/`.

## Targets and measured figures

The figures below come from the whole sign-off run on the layout of commit
b8af207 (runs/signoff_03), and from the project's own checks on the same layout.

| Target | Limit | Measured | Measured by |
|---|---|---|---|
| Core clock setup, SS 0.63 V 100 C, 5% OCV, 21 ps | 709 ps | +18.8 ps slack | sign-off slack |
| Hold at SS and FF, 8 ps | no miss | +8.1 ps worst (FF) | sign-off slack |
| APB 100 MHz; scan shift 200 MHz | no miss | +1607.0 ps setup in shift at SS | sign-off slack |
| Pixel ports 320 ps in, 285 ps out; APB 5 ns | from the mean arrival | met | sign-off sdc, slack |
| Port register skew | 30 ps | 8.7 ps | sign-off clocks |
| Latency, every pixel | at most 36 cycles | 36 cycles | bench (workload) |
| Throughput at W = 1024 | at least 1.986 pixels a cycle | 1.9964 | bench (workload) |
| Outline | height 1.25 x width, 62% start | core 231.1 x 288.9 um (aspect 1.250), die 67,883 um2 | floorplan check, sign-off placement |
| Routing layers | signals M1-M7, power M8-M9 | met | sign-off routing, floorplan check |
| Static IR drop, 3 mW a macro | 2.5% a rail | 2.09% (14.6 mV) | sign-off ir |
| SLVT share | at most 28% of cells | 6.17% | make vt-share |
| Idle standard-cell power | at most 15% of full load | 2.47% | make idle-power |
| Stage balance | within 70 ps of the worst stage | 75.9 ps (s25), open | make stage-slack |
| Fanout of advance and mode registers | at most 32 loads | 26 (advance), 20 (mode) | make fanout |
| DRC, LVS | no class beyond a stock block's | 0 judged markers, LVS clean | sign-off drc, lvs |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, 19 of 20, open | sign-off mutants |
| Coverage | 90% lines and branches | 100% / 100% | sign-off coverage |
| Size | about 85,000 cells | 91,030 synthesized, 105,478 placed | sign-off size |
| Power, workload at TT | (figure) | 110.7 mW, SRAMs 52.1 mW (estimate) | sign-off power |

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | The plan: formats, pipeline, stripe geometry, clocking, floorplan, power, sign-off targets |
| `doc/interface.rst` | Ports, registers, commit and status handshakes, resets |
| `doc/integration.rst` | Clocks, resets, sideband, pins, feed points, hand-off views |
| `doc/design_review.rst` | Review findings, their fixes and the tests or runs that cover them |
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

Other targets: `make synth`, `make flow` (floorplan to GDS; stages restart
from the one whose inputs changed), `make signoff` (the whole sign-off and
the project's own checks), `make checks-test` (the own checks, each seen to
fail on a bad input).

`build/` holds every generated file. It may be a link to a cache folder;
without one, `.ci/run` makes a plain folder.

## Tools

The project needs the installed sign-off command `signoff` (its
configuration is `signoff/hru.toml`, with the locked limits in
`signoff/hru.limits.toml`), OpenROAD and KLayout for pictures and the GDS
merge, Verilator, Python 3 and GNU make. Synthesis, place and route,
simulation and equivalence tools are named only in `tools/`, whose
`README.rst` gives their versions and which tool runs each step.
