=====================================================
views_02: hand-off views of release 1.1 read back
=====================================================

1. Run
======

The views of release 1.1 were built with ``make eco-views NUM_THREADS=4``
(``flow/eco_views.mk``) from the ECO layout that the ECO stage wrote on top of
commit 51f709a, before that stage was committed. The layout is identified by
its files:

==================  ==========================
File                SHA-256, first 8 digits
==================  ==========================
``final.odb``       9e9f5f8f
``final.def``       2dd54319
``final.v``         616e6ad2
``6_eco.spef``      67cc6997
``final.gds``       077595eb
==================  ==========================

The nine views took 39 s. They were then loaded as in views_01: the LEF in
OpenROAD beside the routed DEF, the GDS in KLayout, each Liberty view in
OpenSTA 3.1.0 as a cell of a pass-through top with the hand-off
``hru_func.sdc``, and the netlist with the SPEF and each hand-off SDC in
OpenSTA on its own. The ECO's sign-off configuration was not in this branch,
so no sign-off run was made. The netlist run was compared with the flow's
timer (the layout tool) on the same database, the same SPEF and the source
constraints. The read-back sessions were run from the build folder and are
not kept in the repository.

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
the abstract step skip its extraction. With neither set, the script wrote the
same LEF, SPEF, both Liberty views and both SDC copies, byte for byte, as the
committed script did on the release 1.0 layout that the ECO started from
(``final.odb`` 50a62547, 2 threads).

The layout tool's extraction of the ECO layout, as release 1.0 made it, is
compared with the hand-off SPEF below, over the 110,288 nets that both hold.

================================  ==============  ==============
Figure                            Layout tool     Hand-off SPEF
================================  ==============  ==============
Total capacitance                 152.95 pF       141.08 pF
Total resistance                  34.68 Mohm      35.29 Mohm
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
clock-to-output arc. At SS the minimum period of ``clk`` is 698.8 ps, and the
clock tree path arcs give 291.8 to 341.5 ps at a sharp edge, with a mean
register arrival of 317.1 ps in the ``comment``. The clock pins carry the
library's transition limit (319.7 ps at SS), not the 100 ps clock path limit.

The port slack of the pass-through top is compared below with the netlist run
of section 3.3 and with the flow's timer, in ps.

=================  =====  ========  ========  ========  ========  ========  ========
Port               Check  SS view   SS net    SS flow   FF view   FF net    FF flow
=================  =====  ========  ========  ========  ========  ========  ========
``in_sof``         setup  28.3      28.4      29.6      171.4     171.5     171.6
``in_sof``         hold   30.6      30.7      31.9      15.3      15.3      15.5
``in_r[0]``        setup  170.8     171.0     172.2     264.4     264.4     264.5
``out_ready``      hold   33.6      33.7      35.0      6.2       6.2       6.4
``apb_sel``        setup  3938.5    3939.4    3939.8    4475.1    4476.3    4476.1
``apb_addr[9]``    setup  3789.5    3794.3    3794.1    4404.5    4408.3    4408.0
``scan_in[0]``     hold   58.2      55.5      56.7      16.2      13.5      13.6
``in_ready``       setup  78.1      78.4      41.6      240.2     240.2     219.1
``out_valid``      setup  100.7     101.0     64.2      247.8     248.0     226.9
``out_valid``      hold   231.2     231.2     194.4     114.0     114.1     92.8
``out_w[13]``      setup  237.4     237.8     209.5     324.2     324.5     312.4
``apb_rdata[0]``   setup  4797.2    4797.3    4789.8    4892.6    4892.6    4888.1
``scan_out[0]``    setup  83.8      83.9      55.6      237.1     237.3     220.4
=================  =====  ========  ========  ========  ========  ========  ========

The views agree with the netlist within 0.5 ps on the pixel ports and within
4.8 ps on the APB and scan ports. The flow's timer agrees on the inputs within
1.6 ps. It reads the ``clk`` outputs 28 to 37 ps lower at SS and 12 to 21 ps
lower at FF, and ``apb_rdata[0]`` 7.4 and 4.5 ps lower. It counts an output's
budget from the reference register's early arrival for setup and its late
arrival for hold, with the reconvergence credit, while the copies take the
late arrival for ``-max`` and the early one for ``-min`` (``in_ready`` at SS:
709 + 300.0 - 21 + 12.2 - 285 = 715.2 ps required in the flow, 753.7 ps in the
netlist run). views_01 found the copies' convention equal to sign-off on
release 1.0 (``out_valid`` setup at SS 106.0 ps against 106.1 ps). Every port
slack is positive in all three sessions.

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
one session for each corner. The worst slack of both sessions is given below,
in ps.

===============  ================  ================  ================  ================
Mode, corner     Setup, netlist    Setup, flow       Hold, netlist     Hold, flow
===============  ================  ================  ================  ================
``func`` SS      10.60             10.30             14.31             14.34
``func`` FF      171.54            171.58            2.42              2.41
``shift`` SS     1266.88           1266.72           14.31             14.34
``shift`` FF     1894.73           1894.36           2.42              2.41
===============  ================  ================  ================  ================

Both sessions time the same 41,086 setup and 41,079 hold endpoints in
``func``. The absolute differences at the 40,920 setup and 40,913 hold pins
are listed below (ports as in section 3.2).

=========  ========  ==========  ================  ================================================
Corner     Check     Median      99th percentile   Largest
=========  ========  ==========  ================  ================================================
SS         setup     0.02 ps     5.19 ps           17.76 ps, ``g_lane[1].u_solver.mant_w_s16[10]``
SS         hold      0.02 ps     16.19 ps          29.25 ps, ``g_lane[0].u_solver.mag_w_s25[0]``
FF         setup     0.01 ps     3.09 ps           8.68 ps, ``g_lane[1].u_solver.mant_w_s16[10]``
FF         hold      0.01 ps     8.58 ps           13.76 ps, ``g_lane[0].u_solver.mag_w_s25[0]``
=========  ========  ==========  ================  ================================================

The hold path to ``mag_w_s25[0]`` passes two ``AO32x1`` cells whose ``A2``
and ``A3`` share one net. OpenSTA gives their ``A2`` arc 38.8 and 35.2 ps at
SS, the layout tool 23.7 and 20.7 ps, on the same slews and loads. Only this
path was traced.

The clock path limit is read without a message in both timers. The layout
tool checks it: the worst clock network pin is ``clkbuf_2_0__f__3835_/A``
with 85.2 ps at SS and 67.2 ps at FF. OpenSTA applies it to no pin. Even set
to 10 ps it reported no violation, and its worst transition check stayed a
data pin against the library's 320 ps.

The worst hold at FF, 2.42 ps, is the input path from ``in_g[20]`` to
``u_stripe.g_s01[20]``. It depends on the reference register of the input
delays. The first flow session, which loads the layout as the project's
checks do (``scripts/load_layout.tcl``, constraints before the SPEF), picked
``g_lane[1].u_reconstruct.keep_w_s28[10]`` with an early arrival of 179.2 ps
against 184.8 ps in the copy, and read -3.36 ps there. With the SPEF read
first the flow picks a register at the copy's arrival and reads 2.41 ps. The
table above gives that second session.

4. Unchecked and open
=====================

* No sign-off run. The ECO's sign-off slack, with its own choice of the
  reference register, decides the FF hold of the ``in_g`` ports.
* The project's checks read the constraints before the SPEF, so on the ECO
  layout their reference registers, and the port register slack, can differ
  from sign-off's by several ps (-3.36 against 2.41 ps above).
* A top timed in OpenSTA gets no check of the 100 ps clock path limit from
  the hand-off SDC, and the Liberty views do not carry it.
* ``make equiv`` was not run on ``hru.v``, which is byte for byte the ECO's
  ``final.v``.
* The read-back of views_01 on a placed and routed top, on DRC and LVS with
  SRAM layouts, and on a ``shift`` Liberty view remains undone, as listed
  there.
