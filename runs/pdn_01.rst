===================================
pdn_01: power grid on M8 and M9
===================================

1. Run
======

``make pdn`` built the grid of section 8.1 of the specification on the
floorplan of the current netlist (core 230.850 x 288.630 um), followed by
placement, clock tree and routing. The earlier grid had M9 straps with via
stacks down to the M1 rails and no M8, because a wide M8 strap of one net
lies over rails of both nets and cuts the other net's stacks (PDN-0179).

Three layouts of M8 were tried on the floorplan database before the one kept.

* Straps of 1.6 um at the specified positions, rails joined to M9: every rail
  of the other net under a strap lost its stack, and the grid failed channel
  repair (PDN-0179) over the whole band.
* One strap of 0.29 to 0.44 um over a rail of its own net, with an M1-M8
  connection: the grid passed ``check_power_grid``, but the via generator
  joins parallel shapes along their whole length. Each strap became a via
  wall from M1 to M8 across the core (one ``via1`` box from x = 1.1 to
  231.9 um), which would close M2 to M7 to every signal crossing it. It was
  dropped.
* Blockages on M2-M7 in the SRAM pin edge strips during ``pdngen``, as in the
  earlier grid: with M8 in the grid, channel repair failed in all three
  channels.

2. Grid kept
============

Each M8 strap is a group of six fingers, 0.1 um wide, that lie in the gaps
between rails and touch none. The rails rise to M9 by stacks at every
crossing of their own net, passing between the fingers, and the fingers join
M9 where they cross it. The grid is built without blockages, and every stack
below M8 whose center lies in a pin edge strip (6 um, widened by half a
strap) is then removed whole. A channel whose middle has no M9 strap of a net
gets one, since channel repair no longer adds it.

The grid of this run is listed below (core coordinates).

=======  ==============================  ==========================================
Layer    Shape                           Position
=======  ==============================  ==========================================
M1       followpin rails, 18 nm          every row boundary
M8       6 fingers of 0.1 um, 0.27 um    VDD group centered at y = 5.4 + 21.6k,
         apart (1.45 um span)            VSS group at y = 16.2 + 21.6k
M9       1.6 um straps, 21.6 um pitch    VDD x = 5.4 + 21.6k, VSS x = 16.2 + 21.6k
M9       extra straps                    VSS 225.450 (east rail ends), VSS 44.160
                                         and 96.240, VDD 184.560 (channels)
=======  ==============================  ==========================================

The log gives::

   pdn: 15096 supply vias and patches taken out of the SRAM pin edge strips
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

3. Open points
==============

* The M8 metal is 0.6 um a group against the 1.6 um strap of the
  specification, and the M1-M8 joint of the plan is not made. The drop has
  not been analyzed (sign-off ``ir`` was not run), so the worth of M8 is
  unmeasured.
* The specification lists followpins on M1 and M2; the grid has M1 only, as
  the earlier one had.
* The extra M9 straps and the wider core (230.850 um against the starting
  221.238 um) change the feed points. ``[power] sources`` in the sign-off
  configuration still lists those of the starting core.
* Spacing between supply shapes is judged only by sign-off ``drc``, which was
  not run.
