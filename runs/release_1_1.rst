=========================
release_1_1: release 1.1
=========================

1. Run
======

Release 1.1 is the ECO layout that ``make signoff`` builds at commit
913ab28, on the routed layout of release 1.0 that the same target builds
first. The run started from a clean clone of that commit with an empty
build folder::

   make signoff SIGNOFF_FLAGS=--release NUM_THREADS=8 SIGNOFF_RUN_JOBS=8

It synthesized release 1.0's RTL, built its layout to GDS, wrote its views,
ran ``signoff run signoff/hru.toml -j 8 --release`` and release 1.0's own
checks. It then applied the ECO's patches to a copy, synthesized it, ran the
ECO stage on release 1.0's routed database, wrote release 1.1's views, ran
``signoff run signoff/hru_eco.toml -j 8 --release`` and the own checks on
the ECO layout. The whole target took 74m42s of wall time and ended with
exit status 0. Both layouts are byte for byte those that the flow built in
the working tree (the same ``final.def`` for each: release 1.0's that of its
own release run, and the ECO's that of run 8 in run record eco_01). The
verdicts were::

   SIGNOFF PASS hru: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS hru_eco: 30 passed; not applicable: lock, antenna, levels, faults

The lock check had no locked folder beside the clone, which stands alone.
Every own check passed on both layouts::

   PASS floorplan-check, reset-sim, scan-sim, stage-slack, fanout,
        vt-share, idle-power, clock-report                  (release 1.0)
   PASS eco-floorplan-check, eco-stage-slack, eco-fanout, eco-vt-share,
        eco-idle-power, eco-clock-report, eco-reset-sim,
        eco-scan-sim                                        (release 1.1)

``signoff/pending`` was empty.

2. Figures
==========

The main figures of release 1.1 are listed below, from the sign-off run of
``signoff/hru_eco.toml`` and the own checks on the same layout.

=====================================  =========================================
Figure                                 Value
=====================================  =========================================
Setup slack, ``func``                  +9.1 ps SS, +123.4 ps TT, +173.1 ps FF
Hold slack, ``func``                   +14.3 ps SS, +9.3 ps TT, +3.4 ps FF
Setup slack, ``shift``, SS             +1,313.6 ps
Clock latency, ``clk`` at SS           326.8 ps (mean register arrival)
Clock skew, port register skew         35.8 ps, 16.8 ps
Clock slew at clock pins, TT           30.5 ps
Clock-path transition, worst pin       85.0 / 72.0 / 67.8 ps (SS / TT / FF),
                                       limit 100 ps
Static drop, worst rail                9.5 mV (1.35%)
Power, workload at TT                  110.3 mW, 52.2 mW of it in the SRAMs
Synthesized cells                      91,914 (19,226 registers)
Placed standard cells                  100,175
Frozen comparison with release 1.0     809 cells added, 92 removed, 8 moved,
                                       8 resized, 2,081 nets rerouted
Wire length                            856,200 um on M2 to M7
DRC markers in judged rules            0 (144 of 720 windows)
Mutants                                27 of 30, 19 of 20 in control
Coverage                               99.8% of lines, 99.3% of branches
Throughput, latency                    1.9964 pixels a cycle, 36 cycles
Stage balance                          63.4 ps (s07) above the worst (8.8 ps)
Idle standard-cell power, TT           3.02% of full load
=====================================  =========================================

Release 1.0's figures in the same run are those of its own release record,
apart from two own checks: stage balance 58.4 ps (56.8 in the release
record) and idle power 2.61% (2.64%). The cause was later found in the make
rules, not in the loader: the checks of release 1.0 ran without the flow's
extraction and read the layout tool's own (run record loader_01, section 6).
Run through the corrected loader on the same layout, they read 56.5 ps and
2.64%.

3. Not checked
==============

The lock check did not compare the locked limits, since the clone has no
locked folder beside it. The saturation of ``RECOVERED`` rests on the proofs
of ``make eco-formal``, which CI runs, and no bench run reaches it. SRAM
timing and power rest on the macro's typical-only view and are estimates.
