==============================================
stage_02: stage balance and constant registers
==============================================

1. Run
======

``make stage-slack`` on the routed layout of commit b8af207 (RTL a8065e0)
found the quotients' last stage 75.9 ps above the worst datapath stage, and
490 unconstrained register data pins::

   s25   datapath   258   91.0   75.9   g_lane[0].u_solver.mag_w_s25[18]$_DFF_P_/D
   Worst datapath stage slack 15.0 ps, largest stage above it 75.9 ps, limit 70 ps

The routed layout of commit e38622c put s25 at +26.9 ps and s07 at +82.0 ps
(66.9 ps above the worst) with no change to either stage's logic, so each
move below was judged on the placed database with ideal clocks and on the
database after the clock tree (``make stage-slack CHECK_DB=...``) before the
routed layout. The placed figures carry no clock skew and no Vt recovery and
move least between layouts.

Three commits changed the RTL. None changes a port, a result, a stage count
or the latency. The layout flow ran at four threads, but for one rerun of
layout C (section 3) at eight, which a make call without the thread count
started and which gave the same stage table.

2. Constant registers
=====================

Every unconstrained data pin outside the SRAMs belonged to a flop whose D
input was tied to a constant in the synthesized netlist. Registers are kept
by name in synthesis, so none of them had been removed. The groups, their
causes and the fixes of commit 1db66ad are listed below.

=========  =====  ==============================  ======================================  =====================================
Group      Pins   Registers                       Cause                                   Fix
=========  =====  ==============================  ======================================  =====================================
s06        124    ``column_s06`` (60),            carry-save bits that zero-extended      the window runs its reductions on
                  ``older_s06`` (40),             fields never set: top bits of a sum     masks and keeps only the bits that
                  ``pair_sum_s06`` (24)           word, low bits of a carry word          can be set
s07        21     ``carry_s07``                   low bits of the carry word              as s06
s16        6      ``mant_n_s16``, bit 0 of kR,    the mantissa of a 17-bit sum ends in    the register holds 16 bits, the zero
                  kG, kB                          a zero                                  is appended after it
s13        2      ``part_p_high_s13`` bit 0       mS ends in a zero                       mS enters the product without that
                                                                                          bit, the sum of the halves is doubled
s17        2      ``part_x_high_s17`` bit 0 (wq)  mS ends in a zero                       stays, see below
s09        2      ``sl_sl_low_s09`` bit 1         SL * SL[8:0] agrees with SL * SL in     bit 1 is not registered
                                                  its low nine bits, and bit 1 of a
                                                  square is zero
s04        2      ``luma_sq_s04`` bit 1           bit 1 of a square is zero               bit 1 is not registered, the record
                                                                                          bit is written as a constant
control    1      ``apb_rdata[31]``               no register has a field in bit 31,      the read data register holds bits
                                                  and the ID value has it clear           30:0, bit 31 is tied low
=========  =====  ==============================  ======================================  =====================================

The masks follow the registers, so the flops that the constant ones fed went
as well (the odd column copy, and the s06 and s07 words built from the pair
sum). The window lost 240 flops and the design 255.

The two s17 flops were first left in place. Removing them as in s13 changes
the s17 product lines, and the mutant drawn from those lines then falls on
bit 3 of the high partial product of kR, which reaches the kept bits of mX
only through a carry. No bench run of that time showed it, and the caught
count fell from 25 to 24 of 30. A mutant is no reason to keep a cell, so
they were removed afterwards in the same way as in s13 (wq's partial
products are formed from the half cofactor and the sum doubled). With the
bench's later Newton-carry windows and SRAM schedule check, the mutant run
on that commit caught 27 of 30 (bar 26) and 19 of 20 in control (bar 14),
the moved mutant among them (caught by ``test=backpressure``). Synthesis of that
commit gave 92,935 cells against 90,109 before, with 0.65% more area
(41,055.3 against 40,790.7 um2): the adders were mapped differently (771
fewer full adders and 647 more majority cells), although only the four wq
product bits changed.

On the final layout the unconstrained data pins are these two flops and 340
SRAM pins. The 20 SRAM pins beyond the former 320 are the LL bit 1 of both
records on the write data of the ten macros, now driven by a constant.

3. Stage moves
==============

Between the layouts of e38622c and of the final commit dd6c856, two
intermediate layouts were built: B with the shift split of section 3.1, and
C with both moves. Both carried the s17 products in a form that was later
put back to its frozen text (section 2), which leaves s06 to s08 and s24 to
s26 unchanged.

3.1 Quotient shift, s24 and s25
-------------------------------

s24 formed the shift count s = eX - eP - 35 + F, clamped it and shifted u by
multiples of four. s25 formed the two low bits of the count again, shifted by
up to three and saturated the colors. Commit 54d524d splits the shift at its
three low bits: s24 shifts by multiples of eight and keeps 26 bits, and s25
shifts by up to seven. The bits of wq above the 22 that s25 passes to s26 fold
into the wq overflow flag, so s26 is unchanged. The change adds 40 flops.

The figures of the three stages, in ps, are listed below for the layouts of
e38622c and B.

=====  ===============  ===============  ===============
Stage  Placed           Clock tree       Routed
=====  ===============  ===============  ===============
s24    52.8 to 91.2     29.3 to 54.7     15.6 to 73.0
s25    107.2 to 86.0    103.4 to 80.1    26.9 to 65.0
s26    64.1 to 78.0     60.9 to 67.0     18.7 to 75.3
=====  ===============  ===============  ===============

The placed figures of s24, s25 and s26 now lie within 14 ps of each other,
60 to 70 ps above the heavy stages. The three stages together hold only the
count, the shift, the saturation and the sign, so no split between them
brings all three closer to the worst stage. That would take work from s23
(the sum of the partial products of u) or earlier.

3.2 Window sums, s07 and s08
----------------------------

s07 reduced the carry-save words to two, three full-adder levels deep, and
s08 added up every field. On the routed layouts of e38622c and B s07 stood at
+82.0 and +85.7 ps. Commit dd6c856 adds the low four bits of every field in
s07 and registers their carries, so the carry word loses those bits and s08
adds the rest with the carry in.

The figures of the window stages, in ps, are listed below for the layouts B
and C.

=====  ===============  ===============  ===============
Stage  Placed           Clock tree       Routed
=====  ===============  ===============  ===============
s06    88.1 to 93.2     79.1 to 67.9     77.4 to 74.9
s07    89.6 to 64.5     54.1 to 19.6     85.7 to 60.1
s08    67.3 to 85.2     49.6 to 65.3     75.9 to 81.7
=====  ===============  ===============  ===============

4. Figures
==========

The worst setup slack of each datapath stage, in ps, is listed below. The
routed figures of b8af207 are those of the last whole sign-off, the others
come from ``make stage-slack`` on the databases of each flow.

======  =========  =========  =========  =========  =========  =========  =========
Stage   Routed                           Clock tree            Placed
------  -------------------------------  --------------------  --------------------
        b8af207    e38622c    dd6c856    e38622c    dd6c856    e38622c    dd6c856
======  =========  =========  =========  =========  =========  =========  =========
s02     15.0       15.3       15.1       12.1       13.5       24.0       23.6
s03     19.3       23.1       21.9       33.3       19.4       81.4       48.6
s04     15.3       17.5       15.2       12.2       15.7       21.2       23.5
s05     21.9       33.6       15.2       31.4       17.7       83.6       52.2
s06     64.7       63.4       70.6       24.5       79.3       74.9       87.8
s07     51.9       82.0       35.4       36.8       39.9       89.4       54.8
s08     21.3       30.6       41.0       55.2       31.8       80.4       84.8
s09     15.4       15.1       15.4       12.2       13.1       27.2       28.6
s10     20.2       19.7       16.4       22.5       44.5       66.6       51.1
s11     15.4       15.0       15.1       11.5       9.4        22.7       25.2
s12     24.1       17.3       19.0       45.8       48.7       71.2       88.6
s13     16.1       15.4       16.0       11.9       9.0        24.6       25.0
s14     16.3       19.5       17.0       18.2       35.1       53.7       62.7
s15     19.4       17.2       20.7       24.8       36.3       68.4       62.2
s16     50.4       36.6       40.6       34.3       70.4       83.3       85.6
s17     15.0       15.3       15.2       11.9       11.9       22.0       22.0
s18     15.9       17.4       15.6       11.7       14.0       22.9       27.9
s19     22.7       18.9       21.5       14.4       15.8       38.8       39.9
s20     15.0       15.7       15.1       12.3       12.2       20.9       20.9
s21     22.2       19.5       20.6       23.3       32.5       46.8       52.7
s22     15.4       15.1       15.1       12.0       12.8       20.2       18.8
s23     17.2       20.6       21.3       13.8       17.3       33.1       40.7
s24     17.2       15.6       16.2       29.3       66.4       52.8       85.6
s25     91.0       26.9       24.0       103.4      59.3       107.2      81.8
s26     21.4       18.7       15.2       60.9       69.8       64.1       77.1
s27     17.6       21.1       18.8       15.2       25.9       42.6       38.6
s28     17.2       18.1       16.7       12.8       18.6       30.1       29.1
s29     15.8       18.1       23.1       15.6       38.9       44.4       47.1
s30     15.7       18.8       17.2       11.9       19.9       24.6       25.9
s31     15.9       20.4       16.7       12.4       21.7       29.9       29.9
s32     15.4       15.6       15.7       12.7       17.6       24.1       30.3
s33     15.2       16.3       16.4       12.1       13.9       26.2       24.5
s34     16.1       15.1       15.7       12.6       15.5       37.1       29.0
s35     17.2       16.5       19.0       11.8       10.9       25.6       27.7
Worst   15.0       15.0       15.1       11.5       9.0        20.2       18.8
Spread  75.9       66.9       55.6       91.9       70.2       87.0       69.8
======  =========  =========  =========  =========  =========  =========  =========

On the final routed layout every datapath stage lies within 55.6 ps of the
worst (s06 at +70.6 ps), and ``make stage-slack`` passes. After the clock
tree the spread is 70.2 ps (s06), and placed with ideal clocks 69.8 ps
(s12, whose logic did not change).

The routed spread depends on the layout's Vt recovery. On layout C the worst
slack was already under the 15 ps recovery margin, so every swap of a step
was taken back once the worst path moved at all::

   route: Vt recovery above 100 ps kept 2097 swaps, worst setup slack 12.56 ps
   route: Vt recovery above 60 ps kept 0 swaps, worst setup slack 12.56 ps

Stages whose cells then stayed SLVT (s05, s08, s16, s21, s26) sat 20 to 60 ps
higher than on the other layouts, and the spread was 74.9 ps (s16 at
+87.4 ps). The final layout kept 8,949 swaps over all four steps.

The sizes are listed below.

============================  ================  ================
Figure                        e38622c           dd6c856
============================  ================  ================
Synthesized cells             90,931            90,109
Synthesized flops             19,344            19,115
Synthesized area              40,949.0 um2      40,790.7 um2
Standard cells after route    107,819           105,664
Design area after route       44,613 um2        44,167 um2
Unconstrained data pins       160 (+320 SRAM)   2 (+340 SRAM)
============================  ================  ================

5. Checks
=========

The checks on commit dd6c856 are listed below.

=================================  ==================================================
Check                              Result
=================================  ==================================================
``make bench``                     15 of 15 runs passed
Solver unit testbench              40,620 records passed, seeds 1 and 2
``make mutants``                   25 of 30 caught (bar 26), 19 of 20 in control,
                                   the same five survivors as before
``make coverage``                  100% of 1,046 lines and of 255 branches
``make equiv``                     the flow's last netlist equal to the RTL
                                   (``EQUIVALENT (exit 0)``)
``make stage-slack``               passed, 55.6 ps
=================================  ==================================================

The bench and the unit testbench passed on every commit, but mutants,
coverage and equivalence ran on the final one alone. The sign-off
``constrained`` check was not run on a layout with ``apb_rdata`` bit 31 tied
low.

6. What is left
===============

* s06 is the lightest stage of the final layout, routed (+70.6 ps) and after
  the clock tree (+79.3 ps). Its worst
  path is the older-column reduction, three full-adder levels from
  ``column_kept_s06``, while its column reduction from ``pixel_s05`` held
  +145.5 ps placed on layout C, since the masks let synthesis drop the adders
  of bits that are never set. Merging the new columns into the window sums
  one level earlier, in s06, would use that time and free a level of s07,
  which could then take more of the s08 add. This was not tried.
* s24, s25 and s26 are light together (section 3.1).
* The Vt recovery of the route stage takes back a whole step when the worst
  slack starts under its margin (section 4).
* Untouched stages moved by up to 60 ps between the layouts above, so a
  single routed table decides little about a stage within 20 ps of the bar.
