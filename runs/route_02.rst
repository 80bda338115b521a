=====================================================
route_02: repair on extracted routes, Vt recovery
=====================================================

1. Failures
===========

The first whole sign-off of the routed layout at commit 0a94388 failed,
among other checks, on slew and on hold at FF. Both are listed below from its
reports.

===============================  ===========================================  =========
Item                             Finding                                      Limit
===============================  ===========================================  =========
``slew/func/SS``, ``shift/SS``   52 pins over the limit, worst 372.7 ps       320 ps
``hold/func/FF``, ``shift/FF``   -1.9 ps, 2 of 40,734 endpoints               0
===============================  ===========================================  =========

The worst lines of each report::

   rebuffer1085/A     0.320000    0.372664   -0.052664 (VIOLATED)
   rebuffer1082/A     0.320000    0.372618   -0.052618 (VIOLATED)

   Endpoint: u_line.u_slot0_hi.u_macro
   v u_line.u_slot0_hi.u_macro/wd_in[14] (fakeram7_256x256)
                                        -0.0019   slack (VIOLATED)

The routed layout also held 25.9% SLVT cells (27,181 of 104,801), close to
the 28% limit, which an earlier netlist had crossed at 28.1%.

2. Cause
========

Fifty of the 52 pins lie on the buffer tree of ``scan_en``. Its weakest
stage, ``rebuffer6`` (``INVx2_ASAP7_75t_R``), drives 20 inverters over
about 16 fF of wire. Both modes hold ``scan_en`` constant by case analysis, and the
flow's timer computes no slew behind a constant, so the placement and global
route repairs never saw these nets. Sign-off's timer reports the slew all the
same. The other two pins are hold buffer outputs (``hold16909/Y`` at 345 ps,
``hold17004/Y`` at 324 ps), where the routed wires load the buffers more
than the global route estimate did. The flow's own extraction reads 347 ps
at ``hold16909/Y``.

The two hold misses end at SRAM write data pins, which are timed against a
typical view with a 50 ps library hold time. The flow repaired hold on global
route parasitics with a 5 ps margin. The flow's own extraction of the same
layout read +3.8 ps at ``wd_in[14]``, where sign-off read -1.9 ps, so the
margin was smaller than the spread between the two.

The SLVT share grew in setup repair, which changes Vt freely: the route stage
resized 22,881 cells, 17,248 of them to another Vt. The synthesized netlist
has 22.9% SLVT.

3. Changes
==========

The route stage now extracts the routed layout with the kit's rules, reads the
result at both corners, and repairs on it in up to two rounds. Each round runs
``repair_design`` with the 10% slew and capacitance margins of placement and
with the case analysis on ``scan_en`` and ``scan_mode`` lifted, then setup and
hold repair. The wires of every net whose cells changed, moved or were added
are destroyed, and those nets are routed again (incremental global route, then
detailed route) and extracted afresh. The flow counts slew, capacitance and
fanout violations with the case analysis lifted as well.

The SRAM clock pins carry a hold uncertainty of 23 ps in the flow (the
clock's 8 ps and 15 ps more) in the tree and route stages, so that hold
repair pads the paths into the macros by that much. Design and hold repair
choose LVT and RVT cells only, while setup repair may still choose SLVT.
Setup repair in the route stage aims at 10 ps, because a trial at 0 ps left
+2.4 ps in the flow and +6.6 ps at sign-off.

After the repair rounds, a Vt recovery step swaps SLVT cells to their LVT
twins, which have the same footprint and pins, so no wire changes. It works
in steps of 100, 60, 40 and 25 ps: each step swaps every cell whose worst
setup slack (at its outputs and at the drivers of its inputs) is over the
threshold, and swaps back every cell that then falls under a floor of 15 ps
(or the worst slack before the step, if lower). Clock cells keep their
flavor.

4. Results
==========

The flow's figures of the new route stage are listed below (extracted
parasitics after detailed route, worst over SS and FF for hold; the hold
figure includes the SRAM uncertainty).

==============================  ============  ============  ============
Item                            Detailed      Repair        Vt
                                route         round 1       recovery
==============================  ============  ============  ============
Worst setup slack               +15.95 ps     +15.93 ps     +15.04 ps
Worst hold slack                -5.64 ps      +7.74 ps      +7.72 ps
Slew, cap. and fanout misses    8             0             0
Nets routed again                             3,616
Hold buffers added                            1,642
Cells swapped to LVT                                        10,132
==============================  ============  ============  ============

The sign-off figures of the layout before and after the change are listed
below. The first column is the first whole sign-off (signoff_01, commit
0a94388), the second a run of ``signoff run signoff/hru.toml --only
slack,electrical,clocks`` on the new layout.

================================  ================  ================  ===========
Figure                            signoff_01        This run          Limit
================================  ================  ================  ===========
Setup slack, ``func`` SS          +20.2 ps          +12.7 ps          0
Hold slack, ``func`` SS           +5.0 ps           +22.0 ps          0
Hold slack, ``func`` TT           +2.7 ps           +12.3 ps          0
Hold slack, ``func`` FF           -1.9 ps           +7.6 ps           0
Worst SRAM input hold, FF         -1.9 ps           +22.6 ps          0
Pins over the slew limit (SS)     52                0                 0
Worst slew (SS)                   372.7 ps          279.8 ps          320 ps
SLVT share                        25.94%            8.20%             28%
Cells (``vt-share`` count)        104,801           107,387
Cell area                         44,350 um2        44,409 um2
Router DRC violations             0                 0                 0
Clock latency (SS)                318 ps            315 ps            350 ps
Clock skew                        31.2 ps           29.9 ps
Port register skew                11.1 ps           12.2 ps           30 ps
Clock slew at clock pins (TT)     27.9 ps           27.5 ps           60 ps
Checks passed                     clocks            all three
================================  ================  ================  ===========

The cell count is that of the ``vt-share`` check: every logic cell, flops
and clock gates included, without macros, taps and fill. The area in the
first column is that of the old flow run again on the same netlist, which
gave the same layout. The new layout was built with 6 threads and again with 4,
and both runs wrote the same DEF.

Setup at SS has 7.5 ps less in hand than before. The worst path lost under
1 ps to the Vt recovery (+15.93 to +15.04 ps in the flow), so most of the
change comes from the different repair result. The trial with a route setup
margin of 0 ps passed the same three checks with +6.6 ps of setup at SS,
+7.1 ps of hold at FF and 6.5% SLVT.

5. Not run or open
==================

* Only ``slack``, ``electrical`` and ``clocks`` were run. ``drc``, ``lvs``,
  ``antenna``, ``power``, ``ir`` and the other checks were not.
* On the old layout the flow read hold at ``wd_in[14]`` 5.7 ps better than
  sign-off, and setup on the new one 2.3 ps better (4.3 ps worse on the
  trial). The cause of the spread was not traced. The flow's extraction
  sets no cut resistance, which sign-off does.
* The SRAM uncertainty of 23 ps repeats the clock's 8 ps from the
  functional constraints and must follow them if that value changes.
* The flow's violation count with the case analysis lifted is a flow figure
  only. Sign-off's ``electrical`` check judges the limits.
* Leakage was not measured (``idle-power`` was not run), so the gain of the
  Vt recovery is known by cell count only.
* The repair round adds 1,642 hold buffers, and the tree stage 651 more
  than before. Of all hold buffers in the layout, 50 reach an SRAM pin
  through buffers alone (34 before), so most of the new ones pad other
  paths that extraction left under the 5 ps margin at FF.
* The worst hold slack at FF (+7.6 ps) is at solver and reconstruction
  registers, and the worst SRAM input has +22.6 ps.
