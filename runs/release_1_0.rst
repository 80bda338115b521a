=========================
release_1_0: release 1.0
=========================

1. Run
======

Release 1.0 is the layout that ``make signoff`` builds at commit 6850d4d.
The run started from a clean clone of that commit with an empty build folder
and an empty home folder::

   make signoff SIGNOFF_FLAGS=--release NUM_THREADS=8 SIGNOFF_RUN_JOBS=8

It synthesized the RTL, built the layout to GDS with 8 threads, wrote the
hand-off views, ran ``signoff run signoff/hru.toml -j 8 --release`` and then
the project's own checks. The whole target took 38m08s of wall time, of
which the sign-off command took about 28 minutes. The layout is byte for
byte the one that the flow built in the working tree at the same commit
(same ``final.def``). The verdict was::

   SIGNOFF PASS hru: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Every own check passed on the same layout::

   PASS floorplan-check
   PASS reset-sim
   PASS scan-sim
   PASS stage-slack: every datapath stage within 56.8 ps of the worst
   PASS fanout: 96 registers, worst u_stripe.adv_bus_q[0] with 25 loads (limit 32)
   PASS vt-share: SLVT is 5.49% of 99458 cells (limit 28%)
   PASS idle-power: idle standard-cell power is 2.64% of full load (limit 15%)
   clock-report: 0 of 6 corner and mode runs failed

``signoff/pending`` was empty.

2. Figures
==========

The main figures of the run are listed below.

================================  =======================================
Figure                            Value
================================  =======================================
Setup slack, ``func``             +15.6 ps SS, +119.3 ps TT, +169.4 ps FF
Hold slack, ``func``              +11.7 ps SS, +8.8 ps TT, +3.6 ps FF
Setup slack, ``shift``, SS        +1,589.1 ps
Clock latency, ``clk`` at SS      328.6 ps (mean register arrival)
Clock skew, port register skew    35.5 ps, 16.4 ps
Clock slew at clock pins, TT      29.8 ps
Static drop, VDD / VSS            6.1 mV (0.88%) / 9.8 mV (1.40%)
Power, workload at TT             109.9 mW, 52.1 mW of it in the SRAMs
Synthesized cells                 93,172 (19,125 registers)
Placed standard cells             99,458
Die, core                         67,883 um2, 231.066 x 288.900 um
Wire length                       843,982 um on M2 to M7
DRC markers in judged rules       0 (144 of 720 windows)
Mutants                           27 of 30, 19 of 20 in control
Coverage                          100% of lines and branches
Throughput, latency               1.9964 pixels a cycle, 36 cycles
Stage balance                     56.8 ps (s07) above the worst (15.3 ps)
SRAM clock pins from the mean     24.4 ps SS, 14.9 ps TT, 11.2 ps FF
Idle / full-load cell power, TT   1.52 / 57.69 mW (2.64%)
SLVT share                        5.49%
================================  =======================================

The record check compared 21 figures with ``runs/signoff.csv`` (signoff_04)
and found all within its bounds, so the file was not rewritten.

The own checks were run again on the same layout in run loader_01 (row
loader_01b of the run table), at commit 6dca02c, whose loader reads the
flow's SPEF before the constraints. Stage balance reads 56.5 ps (s07)
above the worst datapath stage (15.5 ps, s11), and idle standard-cell power
2.64% (1.521 of 57.692 mW at TT). The 58.4 ps and 2.61% of the release run
of release 1.1 were read on the layout tool's own extraction, since that
run's make passed the checks no SPEF (runs/loader_01).

3. Not run or not judged
========================

* ``lock`` was not applicable, since the clean clone has no locked folder
  beside it to compare with. The working tree's copy of the limits equals
  the locked one.
* ``antenna``: the kit has no antenna rules. ``levels``: the block has no
  hardened partition. ``faults``: the configuration lists no fault.
  ``frozen``: nothing is frozen.
* DRC ran the kit's deck on 144 of the die's 720 windows, which the command
  draws, and did not judge 182,136 markers in 17 rules that stock blocks
  break too. The SRAMs are black boxes taken as their LEF pins.
* SRAM timing, the SRAM clock pin arrivals and SRAM power rest on the
  macro's typical-only view and are estimates.
* The hand-off views were built by the run but were not loaded again. Their
  read-back in the tools was done on an earlier layout (runs/views_01).

4. Before this run
==================

A first release run at commit d49e403 ended ``SIGNOFF FAIL`` on ``rebuilt``
alone, because ``make signoff`` did not build the feed-point file that the
configuration compares, and its clock report failed with an SRAM clock pin
41.1 ps from the register mean at SS. The sign-off target now builds the
whole flow, and the SRAM feed search of the clock tree stage was widened
(runs/cts_03). Every other check of that run passed.
