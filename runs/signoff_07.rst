=====================================================
signoff_07: one-commit sign-off with the 1.5 GHz grade
=====================================================

1. Run
======

``make signoff`` ran in a clean clone of commit 0b83542 with an empty build
folder and the locked folder beside it::

   make signoff SIGNOFF_RUN_JOBS=8 SIGNOFF_FLAGS=--record GRADE_SIGNOFF_FLAGS=--release

It rebuilt release 1.0, release 1.1 and ECO 2, signed each off and ran its
own checks, then built the grade and ran its own checks. While release
1.1's sign-off ran, ``make grade grade-views`` and ``make eco2
eco2-views`` built the grade's and ECO 2's stages and views in the same
clone, from release 1.1's database that the target had built, and the
target found them up to date when it reached them. It ended with exit
status 2 after 14,738 s::

   SIGNOFF PASS hru: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS hru_eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF OPEN hru_eco2 (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The grade's run was refused before any check: ``--record`` and
``--release`` cannot be given together, and the grade had no recorded
figures yet, so its release needs a recording run first. Every own check
passed on all four layouts, none failed and none open. The final.def files
are bcbb7389 (release 1.0), a379de38 (release 1.1), 63dd7596 (ECO 2) and
c755dbe6 (the grade), as in their earlier runs. Release 1.1's sign-off
figures equal those of run signoff_06, and ECO 2's open item is still its
power goal (57.64 mW against 55.21).

The grade's whole sign-off then ran in the same clone on the same layout
with ``signoff run signoff/hru_1500.toml -j 10 --record`` (run
signoff_07b, 3,118 s to its last check) and passed::

   SIGNOFF PASS hru_1500: 30 passed; not applicable: antenna, levels, faults, record

Its ``record`` check wrote the grade's 19 main figures to
``runs/signoff.csv``, among them setup +2.547 ps and hold +3.399 ps,
117.478 mW of power at the grade's period and 82,171 timed endpoints.
The release run against the recorded figures followed and made release
1.3 (run record release_1_3).

2. Earlier runs of the grade
============================

A whole run of ``signoff/hru_1500.toml --release`` on the grade's layout in
the working tree (commit ef57bb2, the same final.def) passed 28 checks and
failed three::

   FAIL  power   fail period/clk: the workload test=workload runs clk at 0.709 ns,
                 and the mode func signs it off at 0.666 ns; pass the bench that
                 period in power.workload
   ERROR ir      the workload's power is not known
   ERROR record  runs/signoff.csv has no row for hru_1500: run once with --record

The configuration's power workload then passed the bench ``+period_ns=0.666``
(commit 0b83542), so that the power and the drop are those at 1.5 GHz, and
the release run records its figures. ``--only power,ir -j 4`` on the same
layout with the corrected configuration passed both: 117.48 mW at TT over
the workload's full-load window at 666 ps (1,325.3 to 4,057.3 ns), and a
worst static drop of 10.1 mV (1.44%) with 3.2 mW taken for each SRAM.

Bounds on the frozen comparison were added to the configuration after
commit 0b83542 (in commit 3da6f05: no cell added, removed or moved, no net
rerouted, at most 2,400 resized). ``--only frozen,goals -j 2`` on the
grade's layout passed ``frozen`` and the five new goals (2,123 resized, 0
added, removed, moved or rerouted); the three locked goals read figures of
checks that the partial run left out and were not judged there.

3. Figures of the grade
=======================

The main figures of the grade are listed below, from run signoff_07b, runs signoff_grade_02 and 03 (power and drop in
detail, frozen bounds) and the own checks of run signoff_07.

=====================================  =========================================
Figure                                 Value
=====================================  =========================================
Setup slack, ``func``                  +2.5 ps SS, +94.0 ps TT, +136.4 ps FF
Hold slack, ``func``                   +14.4 ps SS, +9.4 ps TT, +3.4 ps FF
Setup slack, ``shift``, SS             +1,313.6 ps
Clock latency, ``clk`` at SS           326.8 ps (mean register arrival)
Clock skew, port register skew         35.8 ps, 16.8 ps
Insertion at the registers, SS         344.6 ps (cap 350 ps)
SRAM clock pins from the mean          14.8 / 11.8 / 9.4 ps (SS / TT / FF)
Clock-path transition, worst pin       85.0 / 72.0 / 67.8 ps (SS / TT / FF)
Gate enables, setup at SS              +3.0 ps root, +3.9 stage, +6.7 skid,
                                       +63.2 SRAM
Static drop, worst rail                10.1 mV (1.44%), 3.2 mW a SRAM
Power, workload at TT, 1.5 GHz         117.5 mW: 55.5 in the SRAMs, 61.97 in
                                       standard cells (clock 10.90,
                                       sequential 31.00, combinational
                                       20.07)
Idle standard-cell power, TT           3.05% of full load (1.888 of 61.943 mW)
SLVT share                             7.46% of 100,175 cells (5.50% in 1.1)
Frozen comparison with release 1.1     2,123 cells resized, none added,
                                       removed or moved, no net rerouted
DRC markers in judged rules            0
Mutants                                27 of 30, 19 of 20 in control
Coverage                               99.8% of lines, 99.3% of branches
Throughput, latency                    1.9964 pixels a cycle, 36 cycles
Stage balance                          26.7 ps above the worst (+2.5 ps)
final.def                              MD5 c755dbe6
=====================================  =========================================

Against release 1.1 at 709 ps the grade gives up 6.6 ps of worst setup
slack at SS on a period 43 ps shorter. Hold, the clock tree, the ports'
register skew and the floorplan are release 1.1's. The idle and full-load
power come from the workload run with the bench's clock at 666 ps.

4. Not checked
==============

SRAM timing and power rest on the macro's typical-only view and are
estimates. The clock-path transition limit is judged by the project's clock
report alone. The hand-off views were built by ``make grade-views``; no top
was timed with them.
