=========================================
pdn_03: static drop at the channel ends
=========================================

1. Run
======

The worst static drop rose from 1.08% at signoff_02 (layout of commit
34271d0) to 2.09% at signoff_03 (layout of commit b8af207) on the same grid.
The layout of commit 34271d0 was built again from its own checkout
(``make synth flow``, 4 threads), and ``signoff run signoff/hru.toml --only ir
-j 3`` was run on it. It gave the figures of signoff_02 again::

   drop/VDD  0.97814 % (at most 2.5), 6.85 mV at hold14930 (106.515, 84.51)
   drop/VSS  1.0814 % (at most 2.5), 7.57 mV at clkbuf_0_u_input__0367_ (77.004, 145.8)

The signoff_03 figures were read from the whole run of that layout::

   drop/VDD  1.3279 % (at most 2.5), 9.29 mV at hold13940 (57.105, 258.93)
   drop/VSS  2.0884 % (at most 2.5), 14.6 mV at rebuffer12969 (57.078, 258.66)

The drop maps (``ir/VDD.voltage.csv`` and ``VSS.voltage.csv``) and the
supply wires of both routed DEFs were compared.

2. Cause
========

The feed points did not move. Both layouts have the same 252 points a net
at the same places, and the M9 straps lie at the same x in both. The
macro columns moved by at most 0.11 um.

The grid itself has a weak spot at every channel rail beside an SRAM pin
edge. No stack below M8 stood within 6 um of the edge (6.8 um to a stack's
center) on either side, and the channel rails end 1.1 um from the edge, so
each rail end ran on M1 and M2 alone for its last 6.2 to 10.4 um. The hold
buffers of the SRAM inputs and the drivers of the pins are placed exactly
there. Away from these rail ends, the drop peaked at 7.3 to 7.6 mV in the
band's middle in both layouts.

In signoff_03 the worst point lay at the east end of channel A, beside the
west pin edge of column 1 in the north row. Five repair buffers (BUFx4,
BUFx4f, BUFx5, INVx1 and INVx5) and five hold buffers sat between x = 54.1
and 56.9 um on the VSS rail at y = 258.66 um, 38 uW (54 uA) in all. The
rail's last stack was at x = 46.98 um, 10.4 um from its end. The stack there was 1.9 mV down, and the rail added 12.7 mV
along its last 10 um. In signoff_02 the largest such load stood closer to
its stack. The worst rail end there was VDD at the mouth of channel C
(6.85 mV), and VSS peaked in the band.

The current times the distance beyond the last stack of each channel rail
end tells the two layouts apart. It is listed below, with the rail drop it
gives at 28 ohm/um of M1 and M2.

=============  ================================  ================================
Net            signoff_02 layout                 signoff_03 layout
=============  ================================  ================================
VDD            235 uA um, about 6.6 mV           278 uA um, about 7.8 mV
VSS            166 uA um, about 4.6 mV           463 uA um, about 13.0 mV
=============  ================================  ================================

The drop therefore followed where placement and repair put a few buffers,
and not the grid's design.

3. Fix
======

The grid now feeds every rail end near its end, in ``flow/pdn.tcl``.

* The pin edge strip is 6 um wide over the macro, as before, but only
  1.2 um wide on the channel side, so a stack's center may stand 2 um from
  the edge, 0.9 um inside the rail end. In the signoff_03 layout 3,506 of
  the 4,470 signal vias from M4 to M5 within 6 um of a pin edge on the
  channel side lay within 1.8 um of it, and 2,997 within the halo.
* The M9 straps stay one lattice, with VDD and VSS alternating and at least
  1.1 um apart. Its pitch (5.4 to 6.0 um a net) and offset are searched on
  the outline so that every rail end, at a channel or at the core edge, has
  a stack of each net as near as possible. The fixed outline gets a strap
  every 2.73 um from x = 0.81 um (43 VDD, 42 VSS), against 42 of each net
  before.
* The grid stage fails when a rail end lies more than 4.8 um from a stack of
  its net, or two stacks along a rail are more than 9.6 um apart. The old
  grid's rules for an extra strap at the east core edge or in a channel's
  middle are dropped, since the search covers both.

Straps placed one by one, with a stripe definition each, were tried first.
The grid generator drops a strap that comes within about 2 um of a strap of
another definition (a gap of 1.9 um dropped it, 2.1 um kept it), so such
straps cannot sit 1.1 um apart, and the lattice was kept.

The grid log gives::

   pdn: M9 straps every 2.730 um from 0.81 um, rail ends within 4.70 um of a strap of their net
   pdn: 19716 supply vias and patches taken out of the SRAM pin edge strips
   pdn: rail ends up to 4.69 um from a stack of their net, stacks up to 5.46 um apart

The channel rail ends now lie 0.9 to 4.7 um from a stack of each net,
against 6.2 to 10.4 um before. The floorplan check judges the stacks
against the new strips, and it failed as expected with the channel-side
strip set to 3 um (5,616 vias). The grid stage failed as expected with the
reach set to 3 um (1,796 rails).

The layout was built again with the new grid on the netlist of commit
e38622c (``make flow``, 4 threads). Routing was clean, and timing and
congestion did not get worse (section 4). ``signoff run signoff/hru.toml
--only ir -j 3`` gave::

   drop/VDD  0.83186 % (at most 2.5), 5.82 mV at clkbuf_1_0__f_u_window__03838_ (64.53, 154.17)
   drop/VSS  1.4766 % (at most 2.5), 10.3 mV at rebuffer6943 (106.758, 85.86)

The final check, ``signoff run signoff/hru.toml --only grid,ir,drc -j 3``
after a rebase on the main branch (the layout and its feed points were
unchanged by it), gave the same drop and passed all three checks::

   PASS  grid         7 of 7 items passed, 330 s
   PASS  ir           2 of 2 items passed, 1051 s
   PASS  drc          3 of 3 items passed, 2174 s
         note: the deck ran on 144 of the die's 720 windows; --seed draws others
         note: 183863 markers lie in 16 rules that stock blocks break too, and are not judged

4. Results
==========

The figures before and after are listed below. Power is the workload's at
TT with 3 mW a macro.

=============================  ================  ================  ================
Figure                         signoff_02        signoff_03        New grid
=============================  ================  ================  ================
Commit of the layout           34271d0           b8af207           e38622c netlist
Power, TT                      113 mW            110.7 mW          113 mW
VDD worst drop                 6.85 mV (0.98%)   9.29 mV (1.33%)   5.82 mV (0.83%)
VSS worst drop                 7.57 mV (1.08%)   14.6 mV (2.09%)   10.3 mV (1.48%)
Worst channel rail end         10.4 um           10.4 um           4.7 um
M9 straps, VDD / VSS           42 / 42           42 / 42           43 / 42
=============================  ================  ================  ================

The route of the new grid is compared below with the layout of the same
netlist on the old grid (the build of commit e38622c, made on 8 threads
where the new one took 4).

===============================================  ===========  ===========
Figure                                           Old grid     New grid
===============================================  ===========  ===========
Gcell edges over capacity, first global route    668          510
Same, after repair on global routes              631          420
Detailed route violations                        0            0
Signal wire length                               867,357 um   865,731 um
Signal vias                                      1,048,850    1,054,245
Setup slack after Vt recovery (max corner)       15.05 ps     15.04 ps
Hold slack after Vt recovery (min corner)        7.61 ps      7.01 ps
===============================================  ===========  ===========

5. Open points
==============

* VSS is at 1.48%, not back to the 1.1% that the grid gave at signoff_02.
  The worst point is now the mouth of channel C, beside the west pin edge of
  column 2 in the south row. Ten drivers between x = 103.7 and 106.8 um draw
  99 uA from one VSS rail at y = 85.86 um, whose last stack is 4.07 um from
  its end. That stack is already 4.5 mV down, since a stack has one V5 cut
  (about 18 ohm a stack). The alternating lattice puts one net at least
  2.73 um further from a rail end than the other, so the nearer net reaches
  0.9 to 1.3 um and the farther 3.6 to 4.7 um. A second V5 cut or a stack
  of the farther net closer to the channel ends would be the next step.
  Both are untried.
* The layout of the same netlist on the old grid was not analyzed with
  ``ir``, so the before figures are those of signoff_02 and signoff_03.
* The deck ran on 144 of the 720 windows, the sign-off's default draw, so the
  other windows are unchecked by this run.
* The escapes now climb next to stacks 2 um from the pin edge. Routing was
  clean here, but only on this layout.
