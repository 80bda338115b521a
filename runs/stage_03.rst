=========================================
stage_03: window sums between s07 and s08
=========================================

1. Run
======

``make stage-slack`` on the routed layout of commit 42977d1, read with the
flow's extraction, found two window stages far above the worst datapath
stage::

   s06   datapath   1589   80.1   65.0  u_window.older_kept_0_s06[60]$_DFF_P_/D
   s08   datapath    419   74.6   59.4  u_window.window_s08[0][28]$_DFF_P_/D
   Worst datapath stage slack 15.1 ps, largest stage above it 65.0 ps, limit 70 ps

s07 held 29.2 ps between them. Its worst path runs from the column words of
s06 through the three full-adder levels of lane 1 and then up the ripple of
the four low bits to bit 3 of the green sum::

   column_kept_s06[0][181] QN        100.4
   FAx1 SN                           154.8   first level, new columns only
   FAx1 CON, SN                      118.9
   FAx1 SN, OR2                      148.6
   FAx1 SN                            51.9   low bits, ripple to bit 3
   partial_s07[1][78] slack           29.2

The adder cells of these trees take 85 to 155 ps a level on this layout.
Every move was judged first on the placed database and the database after
the clock tree, then on the routed layout, all from ``scripts/stage_slack.tcl``
with the settings of ``make stage-slack``. The flow ran at four threads.

2. Change
=========

Commit af245ac adds three low bits of each window-sum field in s07 instead
of four, so s08 adds one bit more with the carry in. The carry words keep
that bit, which adds 14 flops. No port, result, stage count or latency
changes.

A trial with two low bits (not committed) made s07 lighter still, 91.3 ps
placed against 54.2 ps for s08, and its routed layout is not comparable. The
worst slack after repair started at 13.7 ps, under the 15 ps margin of the
Vt recovery, so every step of the recovery was taken back::

   route: Vt recovery above 100 ps kept 6036 swaps, worst setup slack 13.68 ps
   route: Vt recovery above 60 ps kept 0 swaps, worst setup slack 13.68 ps

Most stages kept SLVT cells and stood 30 to 65 ps higher than on the other
layouts (spread 72.9 ps, s07 at +86.6 ps). The layout of af245ac kept
16,858 swaps over the four steps.

The worst slack of each endpoint group of the window, in ps, is listed
below for the layouts of 42977d1 and af245ac.

==========================  =========  =========  =========  =========
Endpoints                   Clock tree            Routed
--------------------------  --------------------  --------------------
                            42977d1    af245ac    42977d1    af245ac
==========================  =========  =========  =========  =========
``older_kept_0_s06``        72.6       22.0       80.1       86.7
``older_kept_1_s06``        72.8       20.4       81.8       59.8
``column_kept_s06``         108.4      101.6      98.5       88.3
``partial_s07``             47.4       64.4       29.2       71.7
``into_s07``                71.4       113.7      47.9       116.7
``window_s08``              77.6       53.4       74.6       53.9
``mode_s08``                77.1       34.2       90.1       43.2
==========================  =========  =========  =========  =========

The add in s08 (``window_s08``) lost 21 to 24 ps on both databases and s07
gained 17 to 43 ps, so the two stages now lie within 18 ps of each other.
The other moves in the table come from the layout alone: the logic of s06
and of ``mode_s08`` did not change, yet the older-column sums of s06 moved
by 40 to 65 ps between the clock tree and the routed layout of af245ac.

3. Figures
==========

The worst setup slack of each datapath stage, in ps, is listed below for
the layouts of both commits.

======  =========  =========  =========  =========  =========  =========
Stage   Routed                Clock tree            Placed
------  --------------------  --------------------  --------------------
        42977d1    af245ac    42977d1    af245ac    42977d1    af245ac
======  =========  =========  =========  =========  =========  =========
s02     15.2       15.1       13.9       12.4       24.2       19.2
s03     22.3       21.6       27.7       23.9       62.9       39.6
s04     16.2       16.5       23.2       12.5       29.3       25.1
s05     17.4       39.9       80.9       62.0       56.6       76.3
s06     80.1       59.8       72.6       20.4       78.5       86.3
s07     29.2       71.7       47.4       64.4       40.9       80.0
s08     74.6       43.2       77.1       34.2       68.7       65.2
s09     15.2       17.0       17.3       13.2       24.7       20.9
s10     19.0       21.3       32.6       21.0       42.6       27.7
s11     15.4       15.1       14.9       12.0       20.1       23.8
s12     19.5       20.4       74.4       61.4       72.5       59.3
s13     18.4       15.9       13.9       13.8       29.5       22.3
s14     21.5       18.5       25.2       27.0       39.9       47.0
s15     21.7       17.1       40.7       24.9       80.0       44.1
s16     46.3       24.0       84.1       33.0       87.9       82.4
s17     15.2       15.0       16.0       12.9       25.4       18.5
s18     15.7       15.4       18.6       13.0       30.5       16.8
s19     18.5       19.3       24.3       19.5       46.4       46.0
s20     15.3       15.5       15.3       11.8       32.8       22.5
s21     20.0       20.4       53.9       33.4       19.8       64.2
s22     15.6       15.9       15.4       12.3       26.5       17.0
s23     18.1       20.9       34.6       13.9       55.4       33.0
s24     15.6       16.3       82.3       61.0       73.5       69.3
s25     48.5       37.4       78.9       71.0       83.7       64.1
s26     22.4       15.5       74.5       48.4       106.4      62.8
s27     18.5       19.1       26.8       14.0       67.5       51.9
s28     17.9       15.5       19.8       12.8       28.5       29.6
s29     19.8       19.6       26.0       18.5       26.8       35.3
s30     21.1       17.8       18.6       16.4       37.8       24.9
s31     18.0       19.6       23.0       13.7       35.1       18.9
s32     16.1       15.5       18.2       12.4       29.0       22.5
s33     15.3       15.9       19.4       11.7       23.9       21.8
s34     15.1       15.0       21.5       13.9       42.8       26.8
s35     15.4       18.6       15.7       13.7       24.9       28.1
Worst   15.1       15.0       13.9       11.7       19.8       16.8
Spread  65.0       56.7       70.2       59.2       86.6       69.5
======  =========  =========  =========  =========  =========  =========

On the routed layout of af245ac every datapath stage lies within 56.7 ps of
the worst (s07 at +71.7 ps). Of the window stages, only s07 and s08 owe
their move to the change.

The sizes are listed below. Standard cells are counted in the routed
database without fill, tap and decap cells.

============================  ================  ================
Figure                        42977d1           af245ac
============================  ================  ================
Synthesized cells             92,935            93,182
Synthesized flops             19,111            19,125
Synthesized area              41,055.3 um2      41,101.6 um2
Standard cells after route    98,992            99,792
Design area after route       43,711 um2        43,853 um2
============================  ================  ================

4. Checks
=========

The checks on commit af245ac are listed below.

=================================  ==================================================
Check                              Result
=================================  ==================================================
``make synth``                     passed, estimate met with 0 ps to spare
``make mutants`` (bench included)  16 of 16 bench items passed, 27 of 30 caught
                                   (bar 26), 19 of 20 in control, survivors
                                   13, 23, 28 and 105 as before
``make coverage``                  100% of 1,052 lines and of 255 branches
``make equiv``                     the routed netlist equal to the RTL
                                   (``EQUIVALENT (exit 0)``)
``make stage-slack``               passed, 56.7 ps
=================================  ==================================================

In each group the mutant run proved one drawn mutant equivalent to the
design and counted it in neither figure. The two-bit
trial of section 2 ran no checks.

5. What is left
===============

* s06 is unchanged in logic. Its worst paths, the older-column sums and the
  column sums, are three adder levels each. The work left in s07 for lane 1
  starts with a level that takes new columns only, so no level of it can move
  into s06, and a whole level (85 to 155 ps) would overshoot the 65 ps that
  s06 has to spare. Moving the clean-record mask from s05 into s06 would
  add a fan-out of 108 bits per pixel to s06 and take the flag compare,
  about 110 ps, out of the worst path of s05, so s05 would then be the light
  stage. Neither was tried.
* The add of s08 is a logarithmic carry tree, so a bit more or less changes
  it by about 20 ps. Loading it further would take the last adder level of
  s07 for the upper bits of each field, at an estimated 230 flops. This was not tried.
* ``mode_s08`` compares the center pixel with the knee and moved between
  34.2 and 90.1 ps with no change to its logic. On two of the layouts above
  it was the worst path of s08.
* The Vt recovery of the route stage takes back every step when the worst
  slack after repair starts under its margin (section 2), which raised most
  stages by 30 to 65 ps on one layout.
* s05 and s06 moved by 20 to 65 ps between layouts of the same logic, so
  a single routed table decides little about a stage within 20 ps of the
  70 ps bar.
