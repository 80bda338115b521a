=====================================================
clock_slew_01: SRAM gate feed slew and its ECO repair
=====================================================

1. Run
======

The runs below used copies of release 1.0's layout (commit 6850d4d): the
filled database and the extraction that the flow made of it. The clock report
(``make clock-report``, both modes at SS, TT and FF) ran on it with and
without the ECO constraints. Every clock tree pin's slew was also collected in
one session of the layout tool for each corner, in ``func``.

The repair of commit 728163e then ran on the same layout in a scratch script.
That script read the database and the extraction at the slow and fast corners,
with the functional and ECO constraints. It removed the fillers, called
``repair_sram_feeds`` between ``global_route -start_incremental`` and
``-end_incremental``, routed the changed nets in detail, filled, and extracted
with the flow's extraction script. The clock report then ran on the result
with ``CLOCK_EXTRA_SDC=constraints/hru_eco_clock.sdc``. The whole script took
about a minute on 4 threads. No sign-off run was made.

2. Cause
========

Each SRAM clock gate stands in the channel beside its macro, at the top or
bottom edge of the die. Its feed buffer stands beside the driver of the gated
tree's top net, ``clknet_0__3835_``, in the middle of the die, where the tree
stage found the best arrival. The 140 to 161 um between them are one net,
almost all of it on M7. On eight feeds the tree stage's clock net repair put a
``BUFx6f_ASAP7_75t_R`` at the corner of that path, still 140 um or more from
the gate. The two slot 2 feeds have only their ``BUFx4_ASAP7_75t_L`` feed
buffer. In the extraction, slot 2 hi's 152 um come to 2,090 ohm and 23.1 fF,
and the slew grows along them at SS::

   arrival  slew
     225.2  92.1  u_line.u_slot2_hi.u_macro__clk_feed_buffer/Y (BUFx4_ASAP7_75t_L)
     254.5 122.6  u_line.u_slot2_hi.u_gate.u_icg/CLK (ICGx2_ASAP7_75t_L)

The wire sets most of that slew, and its resistance and capacitance are the
same at every corner, so the gate still reads 101.1 ps at TT and 91.7 ps at
FF. Nothing bounded it, because the constraints set no clock path transition.

The feeds of release 1.0 are listed below. The load is the wire and the gate's
clock pin, and the SRAM pin offset is the clock report's (the mean of early
and late arrival against that of the registers).

====  ===========  =======================  =======  ====================  ====================
Slot  Feed driver  Wire                     Load     Gate slew (ps)        SRAM pin offset (ps)
                                                     SS / TT / FF          SS / TT / FF
====  ===========  =======================  =======  ====================  ====================
0 hi  BUFx6f, RVT  145.1 um, M7 143, M6 2   20.7 fF  89.0 / 74.4 / 68.4    +22.2 / +13.6 / +8.7
0 lo  BUFx6f, RVT  146.6 um, M7 145, M6 1   23.1 fF  108.2 / 92.9 / 86.6   +23.5 / +14.9 / +9.9
1 hi  BUFx6f, RVT  159.2 um, M7 143, M6 16  23.9 fF  113.2 / 97.6 / 91.3   +20.3 / +12.6 / +8.2
1 lo  BUFx6f, RVT  160.8 um, M7 146, M6 15  21.7 fF  101.4 / 87.0 / 81.2   +17.4 / +10.4 / +6.3
2 hi  BUFx4, LVT   152.3 um, M7 144, M6 9   25.3 fF  122.6 / 101.1 / 91.7  -5.3 / -7.7 / -8.8
2 lo  BUFx4, LVT   152.6 um, M7 145, M6 8   23.9 fF  113.0 / 92.1 / 83.0   -8.3 / -10.2 / -11.2
3 hi  BUFx6f, RVT  140.2 um, M7 139, M6 1   19.6 fF  89.7 / 76.3 / 70.8    +14.4 / +7.4 / +3.2
3 lo  BUFx6f, RVT  142.1 um, M7 141, M6 1   21.4 fF  91.0 / 75.7 / 69.5    +16.0 / +8.1 / +3.7
4 hi  BUFx6f, RVT  152.3 um, M7 143, M6 8   22.1 fF  98.7 / 83.6 / 77.4    +21.4 / +13.0 / +8.1
4 lo  BUFx6f, RVT  154.7 um, M7 145, M6 9   24.6 fF  106.5 / 89.4 / 82.5   +24.4 / +14.9 / +9.8
====  ===========  =======================  =======  ====================  ====================

The register mean was 328.7 ps at SS, 247.7 ps at TT and 201.8 ps at FF. The
rest of the tree at SS is summed up below, by kind of pin.

==========================  ======  ======  =====  =====  =======================================================
Pins at SS                   Count  Median    99%  Worst  Worst pin
==========================  ======  ======  =====  =====  =======================================================
Register clock pins         19,125    30.6   36.9   39.9  ``u_window.window_s08[0][29]$_DFF_P_/CLK``
Tree buffer inputs             948    48.7   73.3   85.0  ``clkbuf_2_0__f__3835_/A``
Tree buffer outputs            938    30.4   47.2   62.8  ``clkbuf_0__3835_/Y``
Clock gate clock pins          140    35.7   69.4   70.7  ``g_lane[1].u_solver.g_gate[19].u_gate_hold.u_icg/CLK``
Clock gate outputs             140    27.7   68.7   72.3  ``u_line.g_read[5].u_gate_read.u_icg/GCLK``
SRAM gate outputs               10    11.4   11.7   11.8  ``u_line.u_slot2_hi.u_gate.u_icg/GCLK``
SRAM leaf buffer outputs        10    83.9   84.1   84.1  ``u_line.u_slot3_hi.u_macro__clk_leaf_buffer/Y``
SRAM clock pins                 10    63.0   63.2   63.2  ``u_line.u_slot3_hi.u_macro/clk``
SRAM feed repeater outputs       8    65.1   70.0   73.5  ``wire11584/Y``
SRAM gate clock pins            10   101.4  113.2  122.6  ``u_line.u_slot2_hi.u_gate.u_icg/CLK``
==========================  ======  ======  =====  =====  =======================================================

The worst tree buffer input sits on the gated tree's top net (17 loads, 48 fF),
whose loads include the ten feed buffers. At TT the worst register pin read
29.8 ps, the SRAM leaf buffer outputs 55.7 ps and the worst tree buffer input
74.6 ps. These give the ratios from which section 6.5 of the specification
derives the limit of 100 ps.

3. Repair
=========

``repair_sram_feeds`` repairs each feed whose gate clock pin reads more than
85 ps, the limit less a margin of 15 ps, at the slow corner, so all ten were
taken. The first buffer of each feed, on the shared tree net, stays as it is.
The repeaters behind it take one clock buffer size and places along the path
(across the logic, then down the channel), and repeaters are added only when
no shape of the existing ones keeps every feed pin under 85 ps with the SRAM
pin within 25 ps of the register mean. Each trial is timed with its own
estimate of the feed nets, and the choice weighs the slew and the offset
against their bounds. On this layout the eight wire repeaters moved mid-way
down the path as ``BUFx12_ASAP7_75t_L``, and each slot 2 feed gained one
``BUFx12_ASAP7_75t_L`` at 0.6 of the even spacing from its weaker
``BUFx4`` feed buffer. The cells moved at most 1.6 um in legalization, and the
router left no violation on the 20 nets that it routed again.

The routed and extracted feeds are listed below, beside the repair's own
estimate. The estimate is the late arrival at the slow corner against the
register mean, which the routed layout gave as well.

====  =====================  ==================  =====================  ==========================
Slot  Gate driver            Gate slew (ps)      SRAM pin offset (ps)   Estimate / routed (ps)
                             SS / TT / FF        SS / TT / FF           slew, offset
====  =====================  ==================  =====================  ==========================
0 hi  moved, (36.4, 110.4)   46.4 / 41.4 / 39.8  +15.5 / +12.7 / +10.3  58.4 / 46.4, +12.6 / +12.8
0 lo  moved, (35.7, 179.8)   47.4 / 42.6 / 41.1  +3.9 / +2.5 / +0.8     59.3 / 47.4, +10.4 / +0.4
1 hi  moved, (55.6, 101.0)   47.2 / 41.9 / 40.1  +8.3 / +5.4 / +3.1     51.7 / 47.2, +10.9 / +5.2
1 lo  moved, (56.8, 190.1)   44.5 / 39.2 / 37.3  +9.8 / +6.4 / +3.9     52.5 / 44.5, +11.6 / +6.8
2 hi  added, (105.5, 106.1)  67.3 / 61.6 / 59.5  +15.3 / +8.6 / +4.3    55.0 / 67.3, +1.8 / +12.7
2 lo  added, (105.1, 185.5)  53.9 / 48.2 / 46.0  +8.4 / +2.5 / -1.2     54.3 / 53.9, +2.2 / +5.4
3 hi  moved, (176.1, 105.0)  44.3 / 39.8 / 38.3  -0.8 / -1.8 / -3.1     54.5 / 44.3, +6.5 / -4.5
3 lo  moved, (176.6, 184.4)  51.2 / 45.8 / 43.8  +4.6 / +2.8 / +1.1     55.5 / 51.2, +8.9 / +1.3
4 hi  moved, (195.6, 115.3)  50.2 / 45.2 / 43.5  +9.4 / +7.5 / +5.6     62.1 / 50.2, +13.6 / +6.3
4 lo  moved, (195.9, 173.3)  58.9 / 53.1 / 51.0  +15.2 / +12.1 / +9.6   64.0 / 58.9, +15.1 / +12.4
====  =====================  ==================  =====================  ==========================

4. Results
==========

The clock report's figures (``func``; ``shift`` gave the same) and those of
the layout tool's timer on the flow's extraction, both corners in one session,
are listed below.

============================  ================  ================  ======
Figure                        Release 1.0       Repaired          Limit
============================  ================  ================  ======
SRAM gate clock pins, SS      89.0 to 122.6 ps  44.3 to 67.3 ps   100 ps
SRAM gate clock pins, TT      74.4 to 101.1 ps  39.2 to 61.6 ps   100 ps
SRAM gate clock pins, FF      68.4 to 91.7 ps   37.3 to 59.5 ps   100 ps
Worst clock tree pin, SS      122.6 ps          85.0 ps           100 ps
Worst clock tree pin, TT      101.1 ps          74.6 ps           100 ps
Worst clock tree pin, FF      91.7 ps           72.3 ps           100 ps
SRAM pin from the mean, SS    24.4 ps           15.5 ps           30 ps
SRAM pin from the mean, TT    14.9 ps           12.7 ps           30 ps
SRAM pin from the mean, FF    -11.2 ps          10.3 ps           30 ps
Register insertion at SS      346.6 ps          346.6 ps          350 ps
Skew of ``clk``, SS           42.0 ps           35.5 ps
Clock report runs, ECO limit  2 of 6 passed     6 of 6 passed
Clock tree pins measured      21,367 of 21,367  21,371 of 21,371
Worst setup, slow             15.3 ps           15.3 ps
Worst hold, fast              3.50 ps           3.45 ps
SRAM input setup, slow        107.8 ps          94.5 ps
SRAM input hold, fast         22.9 ps           21.3 ps
SRAM read setup, slow         314.1 ps          317.5 ps
SRAM read hold, fast          157.9 ps          162.7 ps
Standard cells                99,458            99,460
============================  ================  ================  ======

The worst clock tree pins after the repair are those of the tree itself,
``clkbuf_2_0__f__3835_/A`` at SS and ``clkbuf_leaf_0_clk/A`` at TT and FF,
which the repair did not touch. The worst SRAM pin came closer to the
register mean at every corner. Where a pin moved earlier (slot 3 hi, from
+14.4 to -0.8 ps at SS), the SRAM write setup slack at SS fell by 13 ps to
94.5 ps. Release 1.0's worst SRAM offset at FF was that of slot 2 lo, which the
added repeater moved from -11.2 to -1.2 ps.

The check test ``tests/checks/clock_report_slew.sh`` was seen to fail the
report as required on both layouts. With the slot 0 hi feed driver swapped to
``BUFx2_ASAP7_75t_R``, the gate read 179.7 ps at SS on the release layout (9
misses) and 129.8 ps on the repaired one (3 misses).

5. Not run or open
==================

* No sign-off ran on the repaired layout. The setup and hold figures above are
  the layout tool's, with both corners in one session, and not sign-off's.
  Sign-off judges the clock path transition only once its modes read the ECO
  constraints.
* The repair's estimate was within 12 ps of the routed layout on both the slew
  and the SRAM offset, either way. The offset keeps a margin of only 5 ps
  within its 30 ps tolerance, so a feed estimated near 25 ps could land over 30
  ps once routed. Here the worst routed offset was 15.5 ps. The clock report on
  the routed ECO layout remains the judge.
* The repair ran here on release 1.0's layout alone, not in the ECO stage with
  the functional change, and only in ``func``'s constraints.
* ``tests/checks/clock_report_unbalanced.sh`` needs ``3_place.odb``, which this
  build lacks. It passed on a database read from ``placed.def``.
