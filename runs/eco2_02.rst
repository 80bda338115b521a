=================================================================
eco2_02: ECO 2 at one commit, insertion cap and worst slacks held
=================================================================

1. Run
======

Run record eco2_01 left ECO 2 with its power goal missed after three
attempts, and its committed stage (commit 0e9bbf7) with two faults of its
own: its layout read 354.2 ps of clock insertion at the registers at SS in
the project's clock report, over the specification's 350 ps cap, and
sign-off read +8.7 ps of setup at SS and +1.9 ps of hold at FF on it,
below release 1.1's +9.1 and +3.4 ps, which bind the block. Its whole
``make signoff`` had not run at one commit. This record gives the causes,
the changes to the stage, its new layout and the one-commit run. The power
goal of 55.21 mW is unchanged and no fourth power attempt was made.

2. Causes
=========

2.1 Insertion
-------------

The project's loader read the committed layout's register clock arrivals
at SS alone (``scripts/load_layout.tcl`` with the stage's extraction).
Every register over 350 ps lies under one leaf,
``clkbuf_leaf_8_u_line__2338_``, which the stage had left at ``BUFx8``:
its 15 registers (``u_line.g_read[3].data_s04``) read up to 354.2 ps,
against 343.6 ps in release 1.1. Its clock gate
``u_line.g_read[3].u_gate_read.u_icg`` drives ten leaves, some of them
resized, so the gate's output net was routed again: its load rose from
24.7 to 27.7 fF and its delay by 2.4 ps, and the leaf's own net, moved by
the router, from 14.5 to 16.1 fF, for 6.5 ps more at the leaf. The root
buffers added 2 ps.

The stage read the middle arrival at SS only for the three latest
registers of each leaf that it had resized. A register of an unchanged
leaf, moved through the net above it, was never read.

2.2 Worst slacks
----------------

The stage let an endpoint that started below a floor lose 1 ps before
routing and 1 ps more after, and the router moved wires of paths that no
resized cell lies on: the stage gave it 6,255 nets, and sign-off found
16,793 nets with changed wires. ``scripts/slack_compare.py`` compared
sign-off's endpoint slacks of release 1.1 and of the committed stage's
layout (run signoff_eco2_02; floors 20 ps setup and 5 ps hold, and an
endpoint below its floor at the start counts where it ends lower):

::

   Corner  Check  Worst before  Worst after   Within 10 ps   Within 25 ps  Below floor
   SS      setup           9.1          8.7       85 -> 51     790 -> 886           37
   SS      hold           14.3          8.9             --             --            0
   TT      setup         123.4        119.3       14 -> 13       16 -> 19            0
   TT      hold            9.3          9.0             --             --            0
   FF      setup         173.1        169.8       12 -> 12       16 -> 16            0
   FF      hold            3.4          1.9             --             --           20

The lowest of them::

   SS setup u_input.g_lane[1].prod_b_s02[16]$_DFF_P_/D: 9.1 -> 8.7 ps
   SS setup u_input.g_lane[1].prod_b_s02[18]$_DFF_P_/D: 11.0 -> 10.6 ps
   SS setup u_input.g_lane[1].prod_b_s02[21]$_DFF_P_/D: 13.2 -> 11.4 ps
   SS setup g_lane[1].u_solver.sl_sl_high_s09[22]$_DFF_P_/D: 16.4 -> 11.6 ps
   FF hold g_lane[1].u_solver.sum_r_s09[12]$_DFF_P_/D: 4.4 -> 1.9 ps
   FF hold u_window.center_s08[35]$_DFF_P_/SI: 3.4 -> 2.4 ps
   FF hold g_lane[1].u_solver.sum_r_s09[13]$_DFF_P_/D: 6.0 -> 2.9 ps
   FF hold g_lane[1].u_solver.sum_b_s09[2]$_DFF_P_/D: 4.7 -> 2.9 ps

Release 1.1's worst path, into s02 of lane 1, lost 0.4 ps, the s09
moment registers of lane 1 lost up to 5.0 ps of setup, and the
``sum_*_s09`` registers of lane 1 fell to +1.9 ps of hold at FF; the other
setup endpoints below their floor, in s11 to s33, lost 0.1 to 1.7 ps. The
stage's own log of that run read ten of these checks below their floor
after routing with no resized cell on their worst paths.

3. Routing the resized cells
============================

The committed stage resized 3,524 cells whose pins differ from their start
master's (smaller buffers, inverters and scan flops, and clock leaves from
``BUFx8`` to ``BUFx4``, ``BUFx4f`` or ``BUFx6f``), and their nets had to be
routed again. Four ways of routing them were tried in this work, each on
the same sizes: one run of the sizing rounds with the rules of section 4
(12,308 cells resized, 6,208 nets to route, worst setup +9.58 ps at SS in
the flow's timer before routing). The figures are the stage's, from its
own extraction; each run was stopped once its rounds on the extracted
layout had shown their course.

3.1 Every other net held
------------------------

Every net that kept its wire was held while the router ran: its wire set
aside, its shapes copied as special wires, which the router takes as fixed
and does not route, and the net marked special; after routing each held net
got its wire back, checked by length and shape count. A trial on release
1.1's layout, with 40 inverters resized and their 80 nets unrouted, held
110,239 nets (2,045,839 shapes) and routed the 80 nets with no violation
left. At full size:

* Held as they stand, the clock tree's root nets, which carry a rule of
  double spacing, took new wires at the layer's own spacing: ``clknet_0_clk``
  rose from 20.6 to 29.8 fF, the root buffer's stage by 25 ps, and 17,499
  registers passed the insertion cap (384.7 ps).
* With the root nets' shapes widened by the difference in spacing, the
  router left 421 violations, and nets into the SRAM pins, whose drivers
  were resized, took long detours: ``u_line.u_slot0_lo.u_macro/wd_in[104]``
  fell from +152.5 to -7.4 ps of setup, and the worst setup to -8.75 ps.
  Three rounds sent 918, 2,232 and 1,960 cells back and the violations
  stayed above 300.

3.2 The global router told only of the cells whose pins moved
--------------------------------------------------------------

The global router's incremental mode, which the committed stage started
before the sizing rounds, routes again every net of each cell that it sees
resized, and drops its wire: it saw every cell that any round touched,
those that changed only their Vt or went back to their start included. On
these sizes it routed 23,612 nets, for 6,208 whose pins moved, and 23,532
nets had no wire after it, so the detailed router routed them all anew
(the committed stage's log reads 23,652 such nets, and sign-off counted
16,793 nets with changed wires on its layout). The stage now starts it
only for the cells whose pins move (6,208 nets).

* With every other net held after global routing, the router left 417
  violations and the same detours into the SRAM pins (``wd_in[104]`` at
  -1.5 ps).
* With no net held, the router left no violation, and the first routed
  check read +11.89 ps of worst setup, 41 endpoint checks below their
  floor and 84 registers over the insertion cap, all with a changed cell
  on their path or clock nets. Sending those 184 cells back and routing
  their 262 nets again moved other wires: the worst setup fell to
  +4.89 ps and 113 registers passed the cap, 21 of them with no changed
  cell on their clock nets. Five more rounds sent 1,145, 451, 525, 1,031
  and 291 cells back, and 87 endpoint checks still missed, 49 with no
  change on or beside their path.

3.3 The worst paths and the clock network held
----------------------------------------------

Only the nets of the worst path of each endpoint below a floor at the
start (1,780 nets) and the clock network's (2,907 in all) were held, the
root nets widened as in 3.1. The router left 196 violations, two of them
the widened root net past the die's edge, and three rounds sent 506, 1,440
and 1,756 cells back, with the worst setup at +4.43 ps and the worst hold
at -1.29 ps.

3.4 Outcome
-----------

No way of routing the resized cells held the insertion cap and release
1.1's worst slacks: each reroute moved wires of paths or of the clock
tree that no change lay on, or left violations, and the stage could not
send back what it had not changed. The stage therefore offers each cell
only its RVT twin at its own size, whose pins and outline are the LVT or
SLVT cell's, and clock leaves ``BUFx8_R``; the stage checks that each
option has the same pin shapes. No net is routed again, and the layout's
wires are release 1.1's. The rounds on the extracted layout and the
global router's narrower following stay in the stage for any option that
moves a pin. This gives up the smaller sizes, about 0.45 mW for datapath
buffers and inverters, 0.84 for scan flops and 1.33 for smaller leaves at
most in run record eco2_01's bounds.

4. Changes to the stage
=======================

All changes are in ``flow/eco2.tcl``.

* **Options.** Each cell may go to its RVT twin at its own size, only if
  the twin's pin shapes and width are its own (section 3.4).
* **Every register under the cap.** Each round, before and after routing,
  reads the middle of the early and late arrival at SS of every register
  whose late arrival over all corners passes 348 ps (the late arrival
  bounds the middle from above, so no register over the cap is skipped).
  A register over the cap sends back every changed cell on the nets of its
  clock path: its own leaf, the leaves beside it on the net above, and
  resized registers on its leaf.
* **No loss below a floor.** An endpoint that starts below a floor must
  end no lower than it started, before and after routing; the 1 ps
  tolerance and the 1 ps routing tolerance are gone.
* **Where a path moved.** A missed endpoint with no changed cell on its
  worst path or its nets now also looks at the changed cells on its
  registers' clock nets, then up to four levels up the fan-in of the
  path's nets, since the timer gives a cell's output the worst slew of all
  its inputs. After routing, a miss with none of these sends back the
  changes whose rerouted nets lie within 2 um of the path's nets.
* **The global router** follows only the cells whose pins move
  (section 3.2).
* **Misses that no change explains** are reported and no longer stop the
  stage, which stops only if cells still step back or pins break a limit.
* The log counts the nets whose wires differ from the start's.

5. The stage's result
=====================

The stage of commit a7b6865 ran in the working tree, with the make rule's
inputs and a folder of its own (8 threads, 20 minutes, final.def MD5
63dd7596), and through ``make eco2`` in the clean clone of section 6. Its
log reads,
from the flow's timer at SS on release 1.1's extraction (sized) and on its
own extraction of the result (routed):

==========================================  ======  ======  ======
Figure                                      Start   Sized   Routed
==========================================  ======  ======  ======
Worst setup endpoint (ps)                   9.08    9.08    9.08
Endpoints within 10 ps of the worst         85      55      55
Endpoints within 25 ps of the worst         785     1,063   1,063
Endpoint checks below their floor                   0       0
Registers over the insertion cap                    0       0
Insertion at the registers, SS (ps)         344.6   344.6   344.6
Cells resized                                       17,162  17,162
Nets whose wires differ from the start's                    0
==========================================  ======  ======  ======

The rounds settled after 33, with every check explained. The resized cells,
each to its RVT twin at its own size:

==================================================  ======
Class                                               Cells
==================================================  ======
Logic, LVT to RVT                                   10,379
Logic, SLVT to RVT                                  368
Buffers and inverters, LVT or SLVT to RVT           4,881
Clock leaves ``BUFx8_L`` to ``BUFx8_R``             407
Scan flops, LVT or SLVT to RVT                      784
Tie cells to RVT                                    343
==================================================  ======

Before the clock paths were traced on the start layout, the same rounds
left eight endpoint checks below their floor by 0.02 to 0.08 ps with no
change found, among them the scan input ``u_window.center_s08[35]/SI``,
release 1.1's worst hold endpoint at FF (+3.32 ps in the flow's timer,
+3.25 ps after sizing). A leaf beside its launching register's leaf had
gone to RVT; the walk up the clock path, run after other leaves had been
resized and set back, stopped at the register's own net and never reached
the leaf. Traced once on the start layout, the same endpoint sends that
leaf back.

6. One-commit sign-off
======================

``make signoff SIGNOFF_RUN_JOBS=8 SIGNOFF_FLAGS=--record`` ran in a clean
clone of commit a7b6865 with an empty build folder and the locked folder
beside it, and ended with exit status 0 after 7,639 s (run signoff_06)::

   SIGNOFF PASS hru: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS hru_eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF OPEN hru_eco2 (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record

The one open item of ``hru_eco2`` is the power goal, listed in
``signoff/pending`` (57.636 mW against 55.21); the other eight goals pass,
among them ``cells_resized`` (17,162, at most 19,000) and
``nets_rerouted`` (0, at most 0). The lock check compared the project with
the locked folder on each configuration. Every own check passed on all
three layouts, none failed and none open;
``--record`` wrote the figures of the three runs to ``runs/signoff.csv``.
The final.def files are bcbb7389 (release 1.0) and a379de38 (release 1.1),
as in their release runs, and 63dd7596 for ECO 2, as in the working tree.

Sign-off's figures of release 1.1 and of the ECO 2 layout, both from this
run:

==========================================  ===============  ===============
Figure                                      Release 1.1      ECO 2 layout
==========================================  ===============  ===============
Setup, worst at SS / TT / FF (ps)           +9.1 / +123.4 /  +9.1 / +119.9 /
                                            +173.1           +170.8
Hold, worst at SS / TT / FF (ps)            +14.3 / +9.3 /   +14.4 / +9.3 /
                                            +3.4             +3.4
Setup in shift at SS (ps)                   +1,313.6         +1,312.9
Standard-cell power (mW)                    58.12            57.64
Clock / sequential / combinational (mW)     10.24 / 29.10 /  10.09 / 28.97 /
                                            18.77            18.57
Leakage at TT (mW)                          1.445            1.416
Static drop, worst rail                     1.35% (9.5 mV)   1.35% (9.4 mV)
Port register skew (ps)                     16.8             16.9
Wire length (um)                            856,200          856,200
==========================================  ===============  ===============

Worst setup at SS is +9.117 ps against +9.115 ps, and worst hold at FF
+3.399 ps against +3.399 ps. The project's checks on the ECO 2 layout read
344.6 ps of insertion at the registers at SS (release 1.1: 344.6 ps), a
stage spread of 22.7 ps (63.1), SLVT 4.88% (5.50%), idle power 2.97% at TT
(3.02%), fanout 25 and 20, clock-path transitions 85.0, 72.0 and 67.8 ps,
SRAM clock pins 9.7, 8.7 and 7.5 ps from the register mean at SS, TT and
FF, and the reset and scan runs pass.

``scripts/slack_compare.py`` on the two sign-off runs::

   Corner  Check  Worst before  Worst after   Within 10 ps   Within 25 ps  Below floor
   SS      setup           9.1          9.1       85 -> 54    790 -> 1060            0
   SS      hold           14.3         14.4             --             --            0
   TT      setup         123.4        119.9       14 -> 15       16 -> 19            0
   TT      hold            9.3          9.3             --             --            0
   FF      setup         173.1        170.8       12 -> 12       16 -> 17            0
   FF      hold            3.4          3.4             --             --            1

The one hold endpoint counted, ``u_window.older_kept_0_s06[141]/SI``, ends
at +4.99 ps against its 5 ps floor (+10.0 ps in release 1.1); the stage's
timer read it at or above its floor. No setup endpoint at any corner ends below its
floor, and the setup endpoints within 25 ps of the worst at SS rose from
790 to 1,060.

7. Power
========

The ECO 2 layout saves 0.48 mW (0.8%) of standard-cell power against
release 1.1, against 1.84 mW for the first version of the stage, whose
smaller sizes this stage no longer offers (section 3.4). The goal of
55.21 mW stays missed; the row in ``signoff/pending`` gives this layout's
figure, and names the 56.19 mW of commit e5e7273 only as a layout that broke
the insertion cap. An estimate in the session of run record eco2_01,
section 2, read 57.64 mW for the stage's sizes before sign-off did.

8. Not checked and left
=======================

* Routing the smaller sizes with the wires of every other net held
  failed on pin access at the SRAM edges (section 3.1). Holding all but
  the nets near those pins, or restoring the start's wires of cells sent
  back, was not tried.
* Why the walk up the clock path stopped at the register's own net once a
  leaf had been resized and set back was not found; the stage no longer
  walks during the rounds.
* The estimate of section 7 and the stage's timer use release 1.1's
  extraction or the stage's own; only sign-off judged the final layout.
* Release 1.2 is not made, so no release record or stage table was
  written for it; the views that ``make eco2-views`` writes were built
  inside ``make signoff`` and are not handed off.
