=====================================================
signoff_08: one-commit sign-off of all four layouts
=====================================================

1. Run
======

``make signoff`` ran in a clean clone of commit ac13ae8 with an empty build
folder and the locked folder beside it, with no record or release flag::

   make signoff SIGNOFF_RUN_JOBS=8

It rebuilt release 1.0, release 1.1, ECO 2 and the 1.5 GHz grade, ran the
sign-off command on each configuration and then each layout's own checks.
While release 1.1's sign-off ran, ``make grade grade-views eco2
eco2-views`` built the grade's and ECO 2's stages and views in the same
clone from release 1.1's database that the target had built (3,186 s,
ended before the target reached them), and the target found them up to
date. It ended with exit status 0 after 16,849 s::

   SIGNOFF PASS hru: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS hru_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF OPEN hru_eco2 (not signed off): 30 passed; open: goals; not applicable: antenna, levels, faults
   SIGNOFF PASS hru_1500: 31 passed; not applicable: antenna, levels, faults

The ``record`` check ran in each configuration and passed against the
figures in ``runs/signoff.csv``. ECO 2's open item is its power goal alone
(57.636 mW of standard-cell power against 55.21), as ``signoff/pending``
lists it. Every own check of the four layouts passed (32 checks, eight a
layout), none failed and none was open.

2. Layouts
==========

The four final.def files equal those of the releases and of ECO 2's and
the grade's earlier runs: bcbb7389 (release 1.0), a379de38 (release 1.1),
63dd7596 (ECO 2) and c755dbe6 (the grade). Commit ac13ae8 differs from
the releases' commits in documents, run records and one comment of the
scan step, which is an input of every layout stage; run flow_27 had
already shown that the flow with that comment gives release 1.0's
final.def.

3. Figures
==========

The figures that sign-off printed agree with those of runs signoff_07 and
signoff_07b: release 1.1 setup +9.1 ps and hold +3.4 ps at 709 ps, 110.28
mW at TT; release 1.0 setup +15.6 ps, hold +3.6 ps; ECO 2 setup +9.1 ps,
57.636 mW in standard cells; the grade setup +2.5 ps and hold +3.4 ps at 666 ps, 117.48 mW at TT.

4. Not checked
==============

SRAM timing and power rest on the macro's typical-only view and are
estimates. The clock-path transition limit is judged by the project's
clock report alone. No release was made by this run; it gives the verdicts
of one commit.
