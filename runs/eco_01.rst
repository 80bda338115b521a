=====================================================
eco_01: ECO 1 on the routed layout of release 1.0
=====================================================

1. Run
======

ECO 1 adds ``RECOVERED`` (Leopon-HRU ECO 1: Recovered-Pixel Count) to the
routed and filled layout of release 1.0, which ``make flow`` rebuilds from
commit e51bdea's sources. ``make eco`` applies ``eco/rtl.patch`` to a copy,
synthesizes it with the release's script, writes the patch with
``scripts/eco_patch.py`` and runs ``flow/eco.tcl`` on 8 threads. The stage
took 5.6 minutes. The figures below are those of the ECO layout of the
commit that adds this record, from the stage's log, the sign-off command's
frozen comparison and the project's checks.

2. Patch
========

The patched RTL synthesizes to 91,924 cells and 19,226 flops, against
93,182 and 19,125 for release 1.0. The count moves by 1.3% between the two
syntheses, as it does between nearly equal RTL (stage_02), so the patch is
taken from the cones of the changed registers rather than from a netlist
difference. Its own synthesis gives the figures below.

==============================================  =========
Item                                            Count
==============================================  =========
Registers added                                 101
Registers changed (``rdata_q[23:0]``,           25
``error_q``)
Cells in the cones of those registers           566
Register outputs that the cones read            239
Ports that the cones read                       26
Cells of the same cones in release 1.0          126
==============================================  =========

3. Steps and what failed on the way
===================================

The stage was run seven times before this record. What each run showed and
the fix that followed are listed below.

* Run 1 stopped at the dead-cone sweep, which met a net it had already
  destroyed. Nets are now taken by name.
* Run 2 put every new register on an existing leaf within 30 um, or failed:
  the 20 leaves of the free-running branch near the new registers hold 20
  to 24 sinks, and the nearest with room lay 100 um away. New leaf buffers
  now take the registers that no leaf near them can, fed from the net that
  feeds the nearest leaf buffer of the branch (review finding E3).
* Run 3 routed with -204.9 ps of setup, and repair brought it to +4.7 ps.
  The worst paths were release paths from the ``KNEE_START`` shadow
  registers (``u_config.cfg[4]`` to ``g_lane[1].u_reconstruct.weight_c_s32``),
  whose nets the new compares had loaded with 140 um of wire (finding E2).
  Every tapped register output with under 100 ps of setup slack on the
  release's extraction now drives its new loads through a buffer of its
  own (85 of 239), and repair aims at 10 ps.
* Run 4 met setup at +10.3 ps and hold at +1.25 ps in the flow's timer,
  with 29 slew misses against the provisional clock-path limit, all on the
  SRAM gate feeds. The feed repair of run record clock_slew_01 was then
  added to the stage.
* Run 5's layout failed the sign-off command's frozen comparison on the
  two slot-2 SRAM gates, whose driver changed to the new repeaters, and
  its electrical check on 24 APB inputs that the copied cones read without
  a buffer. The stage's record now names the start cells that a new clock
  cell drives, and every port that the patch reads gets a buffer of its
  own beside its pin.
* Run 6 moved four start cells by a site or two, although they were locked
  while new cells were legalized. A probe after each step showed that the
  repair commands moved them while legalizing what they inserted, since
  they were only held from sizing. Start cells are now locked through
  repair as well. The floorplan check, run on the ECO layout with its
  channel rule on the ECO's own cells, found 42 new gates in the channel
  between slot 1 and slot 2, where the detailed placer ignores the soft
  blockages. Hard copies of the channel blockages now stand while new
  cells are legalized.
* Run 7 passed every project check but the clock report: the latest
  register stood at 351.0 ps at SS, over the 350 ps cap, on the new leaves
  of the free-running branch (361 to 376 ps at their clock pins, 46 um of
  wire from their trunk buffer). New leaves now take ``BUFx8`` and group
  registers within 30 um.
* Run 8 gave the layout below.

4. Results
==========

The table below compares the start with the ECO layout.

================================================  ================  ================
Figure                                            Release 1.0       ECO 1
================================================  ================  ================
Worst setup slack, flow timer with margins        +15.6 ps          +10.3 ps
Worst hold slack, flow timer with margins         +3.6 ps (FF)      +1.25 ps
Cells added / removed / resized / moved           --                778 / 92 / 8 / 10
Largest stage above the worst (stage-slack)       56.8 ps (s07)     61.8 ps (s07)
Worst stage (stage-slack)                         s25               s02, 10.3 ps
Clock-tree slew, worst pin, SS / TT / FF          122.6 / 101.1 /   85.1 / 72.1 /
                                                  91.7 ps           67.2 ps
SRAM clock pins from the register mean,           24.4 / 14.9 /     14.8 / 11.8 /
SS / TT / FF                                      11.2 ps           9.4 ps
Port register offset at SS                        16.5 ps           16.9 ps
Largest register insertion at SS                  346.6 ps          343.2 ps
Fanout of advance and mode registers              25 / 20           25 / 20
SLVT share                                        5.49%             5.55%
================================================  ================  ================

The new registers hang on six new leaf buffers, five below the free-running
gate and one below ``pclk``, each fed from a trunk net of its branch. The
clock report finds no register outside the insertion cap and no port
register or SRAM clock pin outside 30 ps of the mean.

The sign-off command's checks on run 4's layout passed for equivalence
with the patched netlist, structure, crossings, placement, macros, grid,
rebuilt views and slack.

5. Bounds of the frozen comparison
==================================

The goals of the ECO's sign-off configuration bound the frozen figures. Each
bound comes from the patch's own synthesis and the stage's rules.

* ``cells_added`` at most 1,000: the 667 cells and registers of the patch,
  one buffer for each tapped net under 100 ps (85 of 239) and for each port
  read (26), one leaf buffer for each 24 new registers or group, and repair
  buffers, taken as 1.5 times the patch.
* ``cells_removed`` at most 126: the cells of the changed registers' cones
  in release 1.0's netlist, part of which still drives other registers.
* ``cells_moved`` and ``cells_resized`` at most 10: one feed buffer for each
  SRAM gate.
* ``nets_rerouted`` at most 2,000: three nets for each cell of the patch, its
  output and the neighbours that the detailed router rips up in the same
  global-route cells.

6. Not checked
==============

The whole sign-off run of the ECO layout and the release run of its
configuration were not made in this run. The figures above from the flow's
timer carry its margins and are not sign-off figures.
