==================================
place_01: first placement at size
==================================

1. Run
======

``make place`` took the full netlist (90,466 cells, 19,170 flops, the RTL of
the working tree between commits bd6af0f and c6a0881, with the re-pipelined
solver) through the floorplan, the scan swap, the grid and placement with
repair at SS. Clocks are ideal, with 5% derates and 21 ps of setup
uncertainty, and wires are estimated. A first run on the netlist of commit
9346ccd had missed the clock by about 90 ps in synthesis, in the solver's
Newton step and the window's column sums; those stages were re-pipelined
before this run.

2. Figures
==========

The placed design is summarized below.

==============================  ==============================
Figure                          Value
==============================  ==============================
Instance area from synthesis    41,278 um2
Core                            230.796 x 288.630 um
Starting utilization            0.620, aspect 1.2506
Utilization after placement     65%
Setup WNS / TNS at SS           +21.4 ps / 0
Worst stages                    s13 +21.4, s16 +22.8, s29 +23.6 ps
SLVT share                      12.9%
Scan chains                     15 of about 1,259 flops on clk,
                                one of 283 on pclk
==============================  ==============================

A side run of global routing on this placement overflowed 35,682 tracks on
its first passes and ended with none after eight more, with the tightest
gcell at 115% of capacity at the north mouth of the middle channel. The
routing stage that followed (route_01) lowered the layer adjustments and
saw no overflow there.

3. Decision
===========

Placed timing is within 5% of the period (the bar was WNS no worse than
-35 ps), so the floorplan and the pipeline were kept. The floorplan check
passed, and failed as it should on a DEF with ``in_valid`` moved to the
east edge. Hold, the clock tree and parasitics were not judged here.
