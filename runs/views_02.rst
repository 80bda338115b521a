=====================================================
views_02: hand-off views of release 1.1 read back
=====================================================

1. Run
======

The views of release 1.1 were built with ``make eco-views``
(``flow/eco_views.mk``) on 4 threads from the ECO layout of commit c4489fe.
The layout is identified by its files:

==================  ==========================
File                SHA-256, first 8 digits
==================  ==========================
``final.odb``       4ff0f568
``final.def``       ee64c552
``final.v``         8384b512
``6_eco.spef``      5de449f6
``final.gds``       bad3345d
==================  ==========================

The views were loaded as in views_01: the LEF in OpenROAD beside the routed
DEF, the GDS in KLayout, each Liberty view in OpenSTA 3.1.0 as a cell of a
pass-through top with the hand-off ``hru_func.sdc``, and the netlist with the
SPEF and each hand-off SDC in OpenSTA on its own. The netlist run was
compared endpoint by endpoint with a whole sign-off run of the ECO
configuration on the same layout::

   signoff run signoff/hru_eco.toml -j 8 --record --out build/signoff/hru_eco

Its report lists the ``final.def`` and ``final.gds`` above as inputs and gives
the verdict PASS, with 30 checks passed and 4 not applicable. The slack check
passed 36 of 36 items, and the report holds these figures::

   period_ns=0.709 setup_slack_ns=0.009115 hold_slack_ns=0.003399

The netlist run was also compared with the flow's timer (the layout tool)
on the same database, the same SPEF and the source constraints. The
read-back sessions were run from the build folder and are not kept in the
repository.

2. Changes
==========

The views of release 1.1 differ from those of release 1.0 in two files.

* ``hru_ss.spef`` and ``hru_ff.spef`` are copies of ``6_eco.spef``, the ECO
  stage's extraction with OpenROAD's extractor, the kit's rules and the kit's
  cut resistances, as sign-off extracts. Release 1.0 took the layout tool's
  own extraction, which views_01 found 17% above sign-off's on the median net.
* ``hru_func.sdc`` and ``hru_shift.sdc`` end with the lines of
  ``constraints/hru_eco_clock.sdc``, the clock path transition limit of
  100 ps, and name both files as their sources. The timing models are written
  with the same limit added to their constraints.

``flow/views.tcl`` takes two optional variables for this. ``VIEWS_EXTRA_SDC``
lists constraint files that are read after the mode's own and appended to the
copy. A line that would need resolving (a reference pin, the sign-off
procedure, ``::clock_tree_built``) stops the step. A file with such a line was
tried and the step failed without writing the copy. ``VIEWS_EXTRACT=0`` makes
the abstract step skip its extraction. When the variables were added, the
script with neither set wrote the same LEF, SPEF, both Liberty views and
both SDC copies, byte for byte, as the committed script did on the release
1.0 layout that the ECO started from (``final.odb`` 50a62547, 2 threads).

The hand-off SPEF differs from ``6_eco.spef`` only in its ``*DATE`` line,
because ``6_eco.spef`` was written again, with the same body, after the
views were built.
It holds the same 110,319 nets as the SS extraction of the sign-off run, with
the same total capacitance and resistance on every net.

The layout tool's extraction of the ECO layout, as release 1.0 made it, is
compared with the hand-off SPEF below, over the 110,319 nets that both hold.

================================  ==============  ==============
Figure                            Layout tool     Hand-off SPEF
================================  ==============  ==============
Total capacitance                 152.75 pF       140.85 pF
Total resistance                  34.67 Mohm      35.28 Mohm
Net capacitance, median ratio     1.161           1
Net resistance, median ratio      0.980           1
================================  ==============  ==============

3. Read-back
============

3.1 GDS and LEF
---------------

``hru.gds`` is byte for byte ``final.gds``. KLayout reads one top cell,
``hru``, with a bounding box and a 235/0 boundary of (0, 0) to
(233.226, 291.06) um. Of its 305 cells only ``fakeram7_256x256`` is empty,
placed 10 times. Each of the 337 signal pins of the LEF has one label at its
center, and ``VDD`` and ``VSS`` have one each.

``hru.lef`` is byte for byte the abstract of the release 1.0 layout, since
the ECO moves no pin and no supply shape. OpenROAD read it with the kit's
LEF files and the routed DEF without a warning. The macro is a ``BLOCK`` of
233.226 x 291.06 um, and its pins are listed below.

==========================  ======================================
Pins                        Shapes
==========================  ======================================
337 signal pins             equal to the DEF pins, west M4 101,
                            east M4 117, south M5 119
``VDD``                     43 M9 straps, 354 M8 fingers
``VSS``                     42 M9 straps, 332 M8 fingers
Obstructions                M1 to M7 over the die, 85 M8 columns
==========================  ======================================

Every one of the 124,173 M8 supply shapes of the DEF (straps and via
landings) lies inside a supply pin of its own net or an M8 obstruction.

3.2 Liberty
-----------

Both views read in OpenSTA. As in release 1.0, every input but ``clk``,
``pclk``, ``scan_en``, ``scan_mode`` and ``apb_wdata[31:30]`` has setup and
hold arcs, and every output but ``apb_rdata[31]``, which is constant, has a
clock-to-output arc. At SS the minimum period of ``clk`` is 700.3 ps, and the
clock tree path arcs give 293.0 to 342.4 ps at a sharp edge, with a mean
register arrival of 318.3 ps in the ``comment``. The clock pins carry the
library's transition limit (319.7 ps at SS), not the 100 ps clock path limit.

The port slack of the pass-through top is compared below with the netlist run
of section 3.3 and with the flow's timer, in ps.

=================  =====  ========  ========  ========  ========  ========  ========
Port               Check  SS view   SS net    SS flow   FF view   FF net    FF flow
=================  =====  ========  ========  ========  ========  ========  ========
``in_sof``         setup  29.5      29.8      28.9      172.3     172.4     172.8
``in_sof``         hold   29.2      29.2      28.5      14.5      14.5      15.1
``in_r[0]``        setup  172.0     172.2     171.4     265.2     265.2     265.7
``out_ready``      hold   33.5      33.6      32.9      6.6       6.6       7.2
``apb_sel``        setup  3958.4    3960.1    3960.2    4488.5    4490.5    4490.4
``apb_addr[9]``    setup  3817.9    3821.8    3821.6    4417.8    4422.6    4422.3
``scan_in[0]``     hold   58.1      55.4      54.7      16.1      13.4      13.9
``in_ready``       setup  79.5      79.7      41.1      240.5     240.4     219.8
``out_valid``      setup  98.1      98.4      59.7      246.1     246.4     225.6
``out_valid``      hold   231.7     231.5     192.9     113.7     113.8     92.9
``out_w[13]``      setup  237.4     237.8     215.9     324.2     324.4     307.9
``apb_rdata[0]``   setup  4796.3    4796.4    4788.5    4892.1    4892.2    4887.8
``scan_out[0]``    setup  84.3      84.5      54.2      237.4     237.6     227.5
=================  =====  ========  ========  ========  ========  ========  ========

The views agree with the netlist within 0.5 ps on the pixel ports and within
4.8 ps on the APB and scan ports. The flow's timer agrees on the inputs within
1.0 ps. It reads the ``clk`` outputs 22 to 39 ps lower at SS and 10 to 21 ps
lower at FF, and ``apb_rdata[0]`` 7.9 and 4.4 ps lower. It counts an output's
budget from the reference register's early arrival for setup and its late
arrival for hold, with the reconvergence credit, while the copies take the
late arrival for ``-max`` and the early one for ``-min`` (``in_ready`` at SS:
709 + 301.0 - 21 + 12.3 - 285 = 716.4 ps required in the flow, 755.0 ps in
the netlist run). Sign-off follows the copies here, and its output port
slacks are within 0.9 ps of the netlist run (section 3.3). Every port slack
is positive in all three sessions.

3.3 Netlist, SPEF and SDC
-------------------------

OpenSTA read ``hru.v``, ``hru_ss.spef`` and each hand-off SDC, with
``::corner`` set to match and run-time copies of the sequential libraries
without the condition on the ``ICG`` arcs (Leopon-HRU Integration Notes,
section 7.4).
Two endpoints are unconstrained, the first stages of the reset
synchronizers. The 556 drivers without parasitics are 554 pins that drive
nothing (232 ``CON`` and 2 ``SN`` outputs and 320 SRAM ``rd_out`` bits) and
``apb_wdata[31:30]``.

The flow's timer read the database, the SPEF and the source constraints in
one session for each corner and mode, with the SPEF read first. The worst
slack of the netlist run, the sign-off run and the flow is given below, in ps.

================  ========  ========  ========  ========  ========  ========
Mode, corner      Setup,    Setup,    Setup,    Hold,     Hold,     Hold,
                  netlist   sign-off  flow      netlist   sign-off  flow
================  ========  ========  ========  ========  ========  ========
``func`` SS       9.12      9.12      8.78      14.31     14.31     14.34
``func`` FF       172.43    173.07    172.84    3.40      3.40      3.32
``shift`` SS      1313.68   1313.56   1313.45   14.31     14.31     14.34
``shift`` FF      1915.78   1915.71   1915.51   3.40      3.40      3.32
================  ========  ========  ========  ========  ========  ========

The netlist run and the sign-off run time the same 41,086 setup and 41,079
hold endpoints in ``func``, 166 of them output ports. The absolute
differences at the 40,920 setup and 40,913 hold pins are listed below.

=========  ========  ==========  ================  ==========================================================
Corner     Check     Median      99th percentile   Largest
=========  ========  ==========  ================  ==========================================================
SS         setup     0.000 ps    0.001 ps          0.85 ps, ``u_stripe.g_s01[2]``
SS         hold      0.000 ps    0.000 ps          0.77 ps, ``u_stripe.g_s01[13]``
FF         setup     0.000 ps    0.001 ps          0.64 ps, ``g_lane[0].u_solver.u_recip.corr_high_s20[13]``
FF         hold      0.000 ps    0.000 ps          0.62 ps, ``u_stripe.g_s01[3]``
=========  ========  ==========  ================  ==========================================================

Every pin that differs by more than 0.01 ps (393 for setup at each corner,
168 and 163 for hold at SS and FF) has its worst path from an input port. The differences therefore come
from the port delays, which the copies derive from the reference register's
early and late arrival, while sign-off takes its own reference register
(``g_lane[1].u_solver.prod_w_high_s11[20]`` at 326.8 ps at SS). The output
ports differ by -0.28 to +0.85 ps. Sign-off's ``shift`` figures were compared
by their worst slack only.

The flow's timer is compared with the netlist run at the same pins below.

=========  ========  ==========  ================  ================================================
Corner     Check     Median      99th percentile   Largest
=========  ========  ==========  ================  ================================================
SS         setup     0.02 ps     5.20 ps           17.76 ps, ``g_lane[1].u_solver.mant_w_s16[10]``
SS         hold      0.02 ps     16.18 ps          29.25 ps, ``g_lane[0].u_solver.mag_w_s25[0]``
FF         setup     0.01 ps     3.09 ps           8.73 ps, ``u_window.pixel_s05[1][3][44]``
FF         hold      0.01 ps     8.59 ps           13.76 ps, ``g_lane[0].u_solver.mag_w_s25[0]``
=========  ========  ==========  ================  ================================================

The hold path to ``mag_w_s25[0]`` passes two ``AO32x1`` cells whose ``A2``
and ``A3`` share one net. OpenSTA gives their ``A2`` arc 38.8 and 35.2 ps at
SS, the layout tool 23.7 and 20.7 ps, on the same slews and loads. Only this
path was traced.

The clock path limit is read without a message in both timers. The layout
tool checks it: the worst clock network pin is ``clkbuf_2_0__f__3835_/A``
with 85.0 ps at SS, and ``clkbuf_leaf_0_clk/A`` with 67.8 ps at FF. OpenSTA
applies it to no pin. Even set to 10 ps it reported no violation, and its
worst transition check stayed a data pin against the library's 320 ps.

The worst hold at FF is the scan path into ``u_window.center_s08[35]`` in
all three timers. The input paths depend on the reference register of the
input delays. The first flow session, which loads the layout as the
project's checks do (``scripts/load_layout.tcl``, constraints before the
SPEF), picked ``g_lane[1].u_reconstruct.keep_w_s28[10]`` with an early
arrival of 180.5 ps at FF against 185.6 ps in the copy. It read 15 hold
violations at FF, all input paths into ``u_stripe`` (12 bits of ``w_s01``, 2
of ``g_s01`` and ``eof_q``), down to -1.22 ps at ``w_s01[22]``, and 178.27 ps
of setup. With the SPEF read first the flow picks a register at 186.2 ps and
reads 4.48 ps at ``w_s01[22]``, where the netlist run reads 3.98 ps and
sign-off 4.60 ps. The tables above give that second session.

4. Unchecked and open
=====================

* The project's checks read the constraints before the SPEF. A session
  that loads this layout as they do takes a reference register that arrives
  5.1 ps before the copy's at FF, and reads -1.22 ps of hold at
  ``u_stripe.w_s01[22]`` where sign-off reads +4.60 ps. The checks
  themselves were not run.
* The netlist run was compared with sign-off at SS and FF only. TT has no
  view.
* A top timed in OpenSTA gets no check of the 100 ps clock path limit from
  the hand-off SDC, and the Liberty views do not carry it.
* ``make equiv`` was not run on ``hru.v``, which is byte for byte the ECO's
  ``final.v``.
* The read-back of views_01 on a placed and routed top, on DRC and LVS with
  SRAM layouts, and on a ``shift`` Liberty view remains undone, as listed
  there.
