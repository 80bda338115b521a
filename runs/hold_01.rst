==========================================
hold_01: hold padding by cause and fix
==========================================

1. Run
======

Main's layout (commit e38622c, rebuilt with ``make flow`` on 6 threads, the
same DEF as main's own build) held 9,917 hold buffers in 107,809 placed cells
(9.2%). Each hold buffer was followed through the hold buffers behind it to
the end it pads, and that end's path was classed by what drives it
(``scripts/hold_padding.tcl``, run in the layout tool on the final database
with the flow's SPEF at FF). For the paths without a register at hand, the
worst early path through the buffer named the launching and capturing
registers. The skew column is the capturing register's late clock arrival
less the launching one's early arrival, without pessimism removal.

The hold buffers of main's layout are listed below by path type.

==================================  ========  ========  ==========  ==========
Path type                           Buffers   Ends      Skew        Same leaf
==================================  ========  ========  ==========  ==========
Scan stitching (SI pins)            5,813     4,931     29.1 ps     2
Behind a gate input                 1,612     252       35.4 ps     1
SRAM inputs                         1,205
Register to register, no logic      1,128     950       33.3 ps     0
Through logic                       155       41        34.4 ps     0
Port inputs                         4
==================================  ========  ========  ==========  ==========

By the capturing register's stage they sat in s10 (669), s04 (665), s06 (610),
s09 (482), s05 (412), s12 (407), control registers (301), s22 (265), s07
(257) and s13 (218), and fewer in each other stage. The largest groups were
the scan inputs of the line-store read registers (``data_s04``, 580) and of
the window (``pixel_s05``, 332; ``column_s06``, 207), and the sum delay lines
of the solver (``sum_c_s10``, 263 over both types).

2. Cause
========

Three causes, in order of size.

* Scan chains crossed leaf nets. They were stitched by location after global
  placement, before the tree existed, and 12,716 of the 19,328 shift paths
  joined registers on two leaf nets. A shift path has no logic, so the
  skew and on-chip variation of two leaf branches (29 ps on the padded ones)
  had to be padded. Only 2 padded scan ends shared a leaf net.
* The hold repair padded ends that already met its margin. At a margin of
  zero or more it also pads every end that meets hold narrowly. In main's
  route stage it added 3,301 buffers on global routes where 18 ends missed
  the 5 ps margin, and 1,907 in the first repair round where none missed.
  The register-to-register paths without logic are mostly pipeline delay
  lines (``center``, ``sum``, ``mant_x``, ``k``). Their two registers belong
  to consecutive stages behind their own stage gates (section 6.3 of the
  specification), so only 45 of 7,427 such pairs can share a leaf net, and
  their 33 ps of skew is not a clustering fault.
* The SRAM clock pins arrived 82 to 129 ps after the register mean at SS
  (cts_02), and the flow added 15 ps of hold uncertainty at them, because its
  extraction read their hold better than sign-off (extract_01). Both padded
  the 2,670 macro inputs.

3. Changes
==========

* After the tree is built, the scan chains are stitched again in the order of
  the leaf nets: leaf nets in a serpentine of their centers over 10 um
  strips, the registers of each along the strip. Each chain keeps its first
  and last register, so the paths from and to the scan ports keep their
  length, and its length within one register of the others. 18,421 of the
  19,328 shift paths now stay within one leaf net.
* The hold repair runs at a margin of -0.01 ps, which ends the padding of
  ends that meet hold. The 1 ps hold margin, derived from the flow's
  remaining error against sign-off (extract_01), is added to the clocks'
  hold uncertainty instead, which the flow reads from the constraints.
* The SRAM clock pins arrive at the register mean (cts_02) and have no hold
  uncertainty of their own.

The tree itself was left as the builder makes it. No skew bound or cluster
change was tried, since the delay lines cannot share a leaf and the padding
on them went with the margin.

4. Results
==========

The figures of three layouts of the netlist of e38622c are listed below. The
middle column is the new route stage, tree and scan order with main's
margins, the last the flow of commit 8760780.

================================  ============  ============  ============
Figure                            e38622c       New tree,     New flow
                                                old margins
================================  ============  ============  ============
Hold buffers                      9,917         3,077         182
Placed cells (no fill or taps)    107,809       100,828       97,823
Cell area (flow)                  44,613 um2    44,001 um2    43,845 um2
SLVT share                        8.01%         8.25%         7.93%
Hold buffers, tree stage          4,339         510           122
Hold buffers, route stage         5,578         2,567         60
Hold buffers at SRAM inputs       1,205         53            5
================================  ============  ============  ============

The 182 hold buffers of the last layout pad register-to-register paths
without logic (111, of which 72 in ``sum_c_s10``, ``sum_lw_s10`` and
``mant_s_s10``), scan stitching (59), SRAM inputs (5), port inputs (3) and
gate inputs and logic (4).

Sign-off of main's and of the last layout (``--only slack,electrical,clocks``)
is listed below. The worst hold at FF is the delay line ``sum_lw_s09`` to
``sum_lw_s10``.

================================  ============  ============  ============
Figure                            e38622c       New flow      Limit
================================  ============  ============  ============
Setup, ``func`` SS                +17.5 ps      +15.4 ps      0
Hold, ``func`` SS                 +20.3 ps      +16.6 ps      0
Hold, ``func`` TT                 +12.9 ps      +9.6 ps       0
Hold, ``func`` FF                 +7.5 ps       +3.5 ps       0
Setup, ``shift`` SS               +1,670.1 ps   +1,638.3 ps   0
Hold, ``shift`` (worst corner)    +7.5 ps       +3.5 ps       0
Worst slew, SS                    256.3 ps      287.5 ps      320 ps
Port register skew, SS            19.0 ps       21.0 ps       30 ps
Clock slew at clock pins, TT      28.0 ps       28.6 ps       60 ps
Checks passed                     3 of 3        3 of 3
Router DRC violations             0             0             0
================================  ============  ============  ============

5. Stage slack
==============

The stage tables (``make stage-slack``, worst setup slack at SS of each
datapath stage) of main's layout and of two layouts of the same netlist with
the new tree stage are listed below. The first of these is an earlier trial
of this branch, whose feed search still took other macros' feed nets as
candidates. The check extracts with the layout tool; the last column reads
the flow's own SPEF, equal to sign-off's (``CHECK_SPEF``).

=========================  ============  ============  ============  ============
Figure                     e38622c       Trial         New flow      New flow,
                                                                     flow SPEF
=========================  ============  ============  ============  ============
Worst stage                15.0 (s11)    7.5 (s22)     7.2 (s04)     15.1 (s11)
s06                        63.4          83.1          78.5          88.1
s07                        82.0          51.3          70.4          77.7
s25                        26.9          99.3          47.0          51.1
Spread                     66.9          91.8          71.3          73.0
Verdict (70 ps)            pass          fail (s06,    fail (s06)    fail (s06)
                                         s25)
=========================  ============  ============  ============  ============

The hold buffers were not what moved the table. In main's layout only one
stage's worst path (s09) ran through a hold buffer. Two other causes showed.

* The repair leaves paths that meet their margin wherever its sizing and
  rebuilt cones put them. ``k_s25[35]``, s25's worst end in main's layout,
  has the same registers and clock arrivals there and in the trial, but its
  data arrived at 940.7 ps there and at 810.0 ps in the trial, through other
  cells and a rebuilt cone (26.9 and 168.9 ps of slack).
* The Vt recovery swaps SLVT cells with slack to spare to LVT, which brings
  light stages down, but only while the worst slack stays at its floor of
  15 ps or, where the repair left less, at the worst slack itself. In the
  trial the route stage ended at 12.09 ps, and the 40 and 25 ps steps were
  taken back whole (1,774 swaps kept, s25 at 99.3 ps). In the new flow it
  ended at 16.83 ps and 22,606 swaps were kept (s25 at 47.0 ps). With the
  route setup margin now at 1 ps instead of 10, the routed worst slack can
  fall on either side of the 15 ps floor, so this step now adds to the
  spread's movement.

s06 is over the bar in the last layout. Its worst ends (``older_s06``) carry
no hold buffer.

6. Final layout
===============

The branch was rebased onto the stage rebalancing of the RTL (commit
8efbba2, 92,935 synthesized cells, 19,111 flops) and the whole flow was run
again (commit 8760780, 6 threads). Its figures are listed below, the last
five from ``signoff run signoff/hru.toml --only slack,electrical,clocks -j 3``,
whose slack and electrical checks passed. That run ended without its clocks
check, which passed in a run of its own (``--only clocks``, 16 of 16 items).
The worst hold end is the port register ``u_stripe.g_s01[4]`` at FF (run
extract_01, section 5).

================================  ==================  ==========
Figure                            8760780             Limit
================================  ==================  ==========
Hold buffers                      157 (87 tree,
                                  70 route)
Placed cells (no fill or taps)    99,208
Cell area (flow)                  43,914 um2
SLVT share                        5.83%               28%
Router DRC violations             0                   0
SRAM pin offset, SS / TT / FF     18.3 / 14.5 /       30 ps
                                  12.5 ps
Port register offset, SS          10.8 ps             30 ps
Register insertion at SS          337.2 ps            350 ps
Clock report runs passed          6 of 6
Setup, ``func`` SS                +15.5 ps            0
Hold, ``func`` SS / TT / FF       +12.8 / +9.4 /      0
                                  +2.4 ps
Setup, ``shift`` SS               +1,624.5 ps         0
Worst slew, SS                    279.1 ps            320 ps
================================  ==================  ==========

The 157 hold buffers pad register-to-register paths without logic (84),
scan stitching (51), paths through logic (19) and port inputs (3). No SRAM
input has one.

The stage table of the final layout is listed below (worst setup slack at
SS, in ps, and the distance above the worst stage). It passes the 70 ps bar
with both extractions.

========  ===================  ===================
Stage     Check's extraction   Flow SPEF
========  ===================  ===================
s02       11.0 (+2.0)          18.1 (+2.9)
s03       11.8 (+2.8)          20.1 (+4.9)
s04       13.0 (+4.0)          16.9 (+1.7)
s05       57.4 (+48.4)         62.8 (+47.6)
s06       70.8 (+61.8)         81.7 (+66.5)
s07       46.7 (+37.7)         61.2 (+46.0)
s08       70.6 (+61.6)         80.6 (+65.4)
s09       9.7 (+0.7)           15.9 (+0.7)
s10       9.0 (+0.0)           16.3 (+1.1)
s11       9.9 (+0.9)           15.2 (+0.0)
s12       23.7 (+14.7)         30.3 (+15.1)
s13       9.7 (+0.7)           17.0 (+1.8)
s14       13.1 (+4.0)          16.6 (+1.4)
s15       13.6 (+4.6)          20.5 (+5.2)
s16       36.8 (+27.8)         44.9 (+29.7)
s17       10.9 (+1.9)          16.6 (+1.4)
s18       10.4 (+1.4)          15.6 (+0.4)
s19       18.1 (+9.0)          20.5 (+5.3)
s20       10.1 (+1.1)          16.5 (+1.3)
s21       24.2 (+15.2)         24.9 (+9.7)
s22       9.3 (+0.3)           15.4 (+0.2)
s23       13.7 (+4.7)          18.0 (+2.8)
s24       9.7 (+0.7)           16.6 (+1.4)
s25       44.1 (+35.1)         51.7 (+36.5)
s26       10.7 (+1.7)          16.1 (+0.9)
s27       11.6 (+2.6)          19.7 (+4.5)
s28       13.3 (+4.3)          18.1 (+2.9)
s29       14.4 (+5.4)          20.2 (+5.0)
s30       19.0 (+10.0)         23.1 (+7.9)
s31       10.6 (+1.6)          16.3 (+1.1)
s32       12.0 (+3.0)          19.5 (+4.3)
s33       12.6 (+3.6)          16.1 (+0.8)
s34       12.0 (+3.0)          18.3 (+3.0)
s35       12.8 (+3.8)          17.0 (+1.8)
Spread    61.8 (s06)           66.5 (s06)
========  ===================  ===================

7. Not run or open
==================

* Sign-off ran only slack, electrical and clocks.
* The remaining delay-line padding sits in s10, whose gates were not
  examined.
* The Vt recovery's all-or-nothing step was not changed. A floor that does
  not follow the routed worst slack, or a recovery that takes back only the
  cells under it, was not tried.
* The floorplan and scan check reads the placed DEF, whose chains are those
  of the location order. ``make scan-sim`` on the routed layout of the new
  flow passed (16 chains of 1,270, 1,271 and 283 registers, 200 bits
  through each), and ``make scan-sim-test`` failed on the cut chain 7 as it
  must. On the final layout of section 6 it passed with 16 chains of 1,255,
  1,256 and 282 registers.
* Shift hold and setup were judged only by sign-off. The flow times the
  scan inputs' hold in the functional mode, where the hold arc of the scan
  input has no condition.
