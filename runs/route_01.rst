==============================
route_01: routing, fill, GDS
==============================

1. Run
======

``make flow`` took the current netlist from the floorplan to GDS: global
route with layer adjustments, repair on the global routes, detailed route on
M2 to M7, filler cells of all three Vt flavors, ``global_connect``, the final
database, DEF and netlist, and the GDS merge with the kit's cell layouts. The
whole flow took 1 min 36 s on 8 threads, detailed routing 8 s of it.

2. Global route and congestion
==============================

M2 keeps half its tracks in reserve for pin access (adjustment 0.5), M3 and
M4 keep 0.3, and M5 to M7 keep 0.2 for the SRAM escapes over the macros. The
router reported::

   [INFO GRT-9010] 2295 gcell edges exceed the adjusted capacity by 2990 tracks; all have free tracks.

Every gcell over its adjusted capacity still has free tracks, so the global
route has no overflow against the real track count. The picture
``route_01_congestion.png`` is drawn by ``scripts/congestion_picture.py`` from
``build/hru/congestion.rpt`` of this run over the placed DEF. The SRAMs are
drawn in blue, and a gcell in yellow, orange or red is 1-2, 3-4 or 5 and more
tracks over its adjusted capacity. Of the 2,228 gcells, 2,026 are horizontal.
They lie in the middle of the band, over x = 90 to 140 um (the column sums and
row sums of the window accumulator), not at the channel mouths. The overflow
at the north mouth of the middle channel seen on the earlier placement does
not recur, so the adjustments were kept as they are and were not raised there.

3. Results
==========

The figures of this run are listed below (slack from global route
parasitics, worst over SS and FF for hold).

==============================  ==============  ==============  ===============
Item                            Global route    After repair    Detailed route
==============================  ==============  ==============  ===============
Worst setup slack               -4.8 ps         +15.0 ps        +15.1 ps
Worst hold slack                -7.2 ps         +7.0 ps         +6.8 ps
Setup TNS                       not reported    0               0
Router DRC violations                                           0
Cell area                                                       44,290 um2
Cells (no fill or taps)                                         104,162
==============================  ==============  ==============  ===============

The GDS has 1,922,987 instances under ``hru`` (cells and vias) in 271 cells.
The kit has no layout for ``fakeram7_256x256``, so the SRAM cell is empty in
the GDS and the decks take it as a black box. Pin shapes stay on datatype 251,
which the layer map and the ASAP7 decks use. The picture ``final.png``
(249 kB) is drawn from the final DEF.

4. Sign-off checks
==================

``signoff run signoff/hru.toml --only slack,electrical,clocks`` was run on
this layout (15 min 22 s on 8 cores). It read the same ``final.def`` that the
flow wrote, extracted it afresh and timed each mode and corner alone. All
three checks passed, and the run ended ``SIGNOFF PARTIAL`` since the other
checks were not asked for. Its figures are listed below.

==============================  ============  ==================================
Figure                          Value         Limit
==============================  ============  ==================================
Setup slack, ``func`` SS        +21.2 ps      0
Setup slack, ``func`` TT, FF    +132.9, +186.6 ps
Setup slack, ``shift`` SS       +1,522.7 ps   0
Hold slack, ``func`` SS         +18.4 ps      0
Hold slack, ``func`` TT         +7.8 ps       0
Hold slack, ``func`` FF         +1.6 ps       0
Clock latency                   301.4 ps      350 ps at SS (specification)
Clock skew                      28.4 ps
Port register skew              8.6 ps        30 ps
Clock slew at clock pins        28.7 ps       60 ps at TT
Electrical items                13 of 13
==============================  ============  ==================================

The worst FF hold path ends at an SRAM input (``u_line.u_slot3_lo.u_macro``),
and every path through an SRAM is an estimate, because its view is typical
only.

5. Not run or open
==================

* Slack after detailed route is from global route parasitics. The sign-off
  ``slack`` check extracts the routed layout.
* ``drc``, ``lvs``, ``antenna``, ``power`` and ``ir`` were not run.
* A new synthesis replaced ``build/hru/synth.v`` while the first flow run was
  going. These figures and the sign-off run are of the flow run again on the
  new netlist (cell counts and area as above).
* A trial without the clock wire repair in the tree stage (which adds no
  buffer at this size, but estimates and legalizes once more) gave +6.9 ps
  of setup after detailed route instead of +15.1 ps. Slack of this size
  moves with small changes of placement, and the sign-off margin of 21.2 ps
  at SS should be read with that in mind.
* Hold at FF has 1.6 ps in hand at an SRAM input, which leaves nothing for
  the spread between this estimate and a later extraction.
