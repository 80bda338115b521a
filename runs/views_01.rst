=====================================================
views_01: hand-off views read back as an integrator
=====================================================

1. Run
======

Every view that ``make views`` writes was built from the routed layout of
commit e38622c and loaded into the tools that a top-level team uses. The LEF
was read in OpenROAD beside the routed DEF, the GDS in KLayout, the Liberty
views in OpenSTA as a cell of a pass-through top level with the hand-off SDC,
and the netlist with the SPEF and the SDC in OpenSTA on its own. The sign-off
timing to compare with came from one run of the sign-off command on the same
layout::

   signoff run signoff/hru.toml --only slack -j 2 --out build/signoff/views_slack
   PASS  slack        36 of 36 items passed, 743 s
   figures: period_ns=0.709 setup_slack_ns=0.017529 hold_slack_ns=0.00752

The views were written on 2 threads. The read-back sessions were run by hand
from the build folder, and are not kept in the repository. Their results
follow.

2. Findings and changes
=======================

Five of the nine views changed (the LEF, both Liberty views and both SDC
copies), all through ``flow/views.tcl``.

* The abstract blocked M1 to M8 over the whole die and gave the supply pins
  on the M9 straps only. M8 holds nothing but the supply fingers and the
  landings of the via stacks, so a full M8 obstruction hid the fingers from
  the top. The abstract now blocks M1 to M7 over the die, adds the fingers
  to the ``VDD`` and ``VSS`` pins, and blocks M8 in one column over the via
  stacks under each M9 strap.
* The SDC copies kept the source's condition on ``::clock_tree_built``, so a
  user who read them without setting that variable timed the routed netlist
  with ideal clocks while the port delays held about 315 ps of insertion
  delay. The copies now propagate the clocks unconditionally.
* The insertion delays were stated as the reference register's arrivals
  only. Each SDC copy now has a table of the mean register arrival and the
  reference register's early and late arrival at SS and FF, and each Liberty
  view gives the mean in its ``comment``, with the clock tree path arcs for
  the range.
* The Liberty ``comment`` was empty. It now names the generator, the corner,
  the mode and how the arcs are derated (section 3.3).

The views before and after are compared below.

=====================  ======================================  ==============================================
View                   Before                                  After
=====================  ======================================  ==============================================
LEF obstructions       M1 to M8 over the die                   M1 to M7 over the die, 84 columns on M8
LEF supply pins        42 M9 straps of each net                42 M9 straps, and 354 (VDD) and 332 (VSS) M8
                                                               fingers
SDC clocks             propagated only with                    always propagated
                       ``::clock_tree_built`` set
SDC insertion delay    reference register, early and late      mean, and reference register early and late
Liberty ``comment``    empty                                   generator, corner, mode, mean insertion delay,
                                                               derates
=====================  ======================================  ==============================================

3. Read-back
============

3.1 GDS
-------

``hru.gds`` read in KLayout has one top cell, ``hru``, with a bounding box of
(0, 0) to (233.226, 291.06) um, which is the DEF's ``DIEAREA``, and a boundary
shape (235/0) on the same outline. Of its 295 cells only
``fakeram7_256x256`` has no shapes. The kit has no layout for that macro:
the platform's GDS folder holds the four standard-cell libraries only, and
the platform itself allows the SRAMs to stay empty. The macro stays an empty
cell of that name, placed 10 times, for the top to fill. The pin labels sit
at the centers of the LEF pins, for example ``clk`` at (99.948, 0.042) on
M5 and ``in_valid`` at (0.042, 126.156) on M4.

3.2 LEF
-------

OpenROAD read the abstract without a warning. The macro is a ``BLOCK`` of
233.226 x 291.06 um, equal to the die. Each of the 337 signal pins has
exactly the shapes of its pin in the routed DEF. The pins lie on the edges
listed below.

==========================================================  ======  =====  =====
Ports                                                       Edge    Layer  Count
==========================================================  ======  =====  =====
``in_*``, ``in_ready``                                      west    M4     101
``out_*``, ``out_ready``                                    east    M4     117
``apb_*``, ``clk``, ``pclk``, ``rst_n``, ``presetn``,       south   M5     119
``scan_*``
==========================================================  ======  =====  =====

Every one of the 120,610 supply shapes on M8 in the DEF (fingers, via
landings and fill under the stacks) lies inside a supply pin or an M8
obstruction::

   obs M7 1 boxes, first 0 0 233226 291060
   obs M8 84 boxes, first 5719 1684 7241 289364
   supply M8 shapes in the DEF: 120610, outside every pin and obstruction: 0

3.3 Liberty
-----------

Both views read in OpenSTA. Every input but ``scan_en``, ``scan_mode`` (held
by case analysis) and ``apb_wdata[31:30]`` (read by no register) has
``setup_rising`` and ``hold_rising`` arcs, and every output a ``rising_edge``
arc, related to ``clk`` for the pixel ports, ``rst_n`` and ``scan_*[14:0]``,
and to ``pclk`` for APB, ``presetn`` and ``scan_*[15]``. The clock pins carry
``min_pulse_width``, ``minimum_period`` (694.1 ps at SS) and the clock tree
path arcs, which at a sharp edge give 285.3 to 427.0 ps on ``clk`` at SS, with
a mean register arrival of 307.0 ps.

Each view was placed in a top level whose ports connect straight to the
block's, with the kit's driver cell and the SRAM view loaded for the SDC, and
timed with the hand-off ``hru_func.sdc`` of its corner. With the block's
instance taken out of the 5% derate, the setup and hold slack of the outputs
came out 16 to 32 ps too large at SS while the inputs matched. The view's
clock-to-output arcs hold no derate, while its setup and hold arcs hold the
block's, so the top must derate the block's instance like any other cell. With
that, the view gives the slack below at the ports, against the netlist run of
section 3.4 and against sign-off. Sign-off's figure for a port is its worst
slack at the endpoints whose worst path the port starts or ends, so it can lie
above the port's own worst path (``in_sof`` hold).

===============  =====  ===========  ===========  ===========  ===========  ===========  ===========
Port             Check  SS view      SS netlist   SS sign-off  FF view      FF netlist   FF sign-off
===============  =====  ===========  ===========  ===========  ===========  ===========  ===========
``in_sof``       setup  23.4         23.4         28.4         176.3        176.3        177.8
``in_sof``       hold   73.6         73.6         86.6         34.1         34.2         33.2
``in_r[0]``      setup  130.2        130.4        136.5        248.1        248.4        250.1
``in_r[0]``      hold   82.5         82.3         78.6         33.4         33.2         30.6
``out_ready``    setup  23.8         23.8         29.1         190.4        190.3        191.5
``out_ready``    hold   78.5         78.6         74.7         27.5         27.6         24.9
``apb_sel``      setup  4223.8       4229.6       4240.5       4609.2       4612.4       4613.8
``scan_in[0]``   hold   75.4         75.2         81.4         23.8         23.5         26.1
``in_ready``     setup  78.3         78.1         82.9         239.8        239.5        242.1
``out_valid``    setup  105.8        106.0        106.1        255.4        255.2        255.2
``out_valid``    hold   180.3        180.4        177.1        91.0         91.1         90.0
``out_w[13]``    setup  255.8        256.2        255.5        333.8        334.0        333.6
``scan_out[0]``  setup  94.8         94.7         105.5        236.2        236.4        241.7
===============  =====  ===========  ===========  ===========  ===========  ===========  ===========

All slacks are in ps. The views agree with the netlist within 0.5 ps but for
``apb_sel`` setup (5.8 ps at SS and 3.2 ps at FF), and with sign-off within 17
ps at SS and 6 ps at FF. Every port slack is positive, so the arcs fit the
port budgets of the Leopon-HRU Highlight Recovery Unit specification, section
6.6, at both corners.

3.4 Netlist, SPEF and SDC
-------------------------

``hru.v`` is byte for byte the flow's ``final.v``. ``make equiv`` run on that
file in this layout ended::

   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0, scan_mode=0

OpenSTA read ``hru.v``, ``hru_ss.spef`` and the hand-off SDC of each mode,
with the libraries of the corner and ``::corner`` set to match. With the
kit's sequential libraries as shipped, 872 endpoints were unconstrained and
the ports ``in_valid``, ``in_r[0]``, ``in_ready`` and ``out_valid`` had no
timed path. The two always-enabled clock gates hold ``ENA`` at 1, and the
condition on the ``ICG`` clock arc then passes no edge in OpenSTA, so every
register behind them is unclocked. Sign-off reads its own copies of those
libraries without the condition. The run was repeated with such copies,
made at run time in the build folder, and gave the worst slacks below. The
two endpoints that ``check_setup`` still lists as unconstrained are the first
stages of the reset synchronizers, which the reset inputs' maximum delay
bounds (826.4 ps of slack at SS at ``u_core_reset``, against 835.6 ps at
sign-off).

===============  ================  ================  ================  ================
Mode, corner     Setup, sign-off   Setup, netlist    Hold, sign-off    Hold, netlist
===============  ================  ================  ================  ================
``func`` SS      17.53             15.15             20.34             20.45
``func`` FF      177.77            176.26            7.52              7.61
``shift`` SS     1670.11           1650.36           20.34             20.45
``shift`` FF     2094.68           2086.33           7.52              7.61
===============  ================  ================  ================  ================

Every endpoint of sign-off (41,183 for setup and 41,176 for hold in ``func``)
is in the netlist run, and no other. The absolute differences per endpoint
are listed below.

=========  ========  ==========  ================  ==========================
Corner     Check     Median      99th percentile   Largest
=========  ========  ==========  ================  ==========================
SS         setup     2.5 ps      18.2 ps           40.0 ps, SRAM ``wd_in``
SS         hold      1.7 ps      16.8 ps           35.6 ps, SRAM ``wd_in``
FF         setup     1.0 ps      9.0 ps            17.3 ps, SRAM ``wd_in``
FF         hold      0.8 ps      8.7 ps            17.4 ps, SRAM ``wd_in``
=========  ========  ==========  ================  ==========================

The netlist, SPEF and SDC therefore reproduce sign-off's worst setup and hold
slack within 2.5 ps in ``func`` and 20 ps in ``shift`` (at 1.65 ns of slack),
and no endpoint differs by more than 40.0 ps at SS and 17.4 ps at FF. The
hand-off SPEF reads more capacitance than sign-off's own extraction with the
same rules. The median net has 1.17 times sign-off's total capacitance and
0.98 times its resistance. On the worst ``shift`` path (``apb_addr[9]`` to
``u_regs.apb_rdata[25]``) the data path is 19.2 ps longer with the hand-off
SPEF, while the input delay and the capture clock differ by 1.5 and 1.1 ps.
With the same libraries and constraints, the clock arrival at sign-off's
reference register of ``clk`` differs by 7 ps (314.2 ps here against 321.3 ps
midway between early and late).

3.5 One extraction for SS and FF
--------------------------------

Sign-off extracts once with the kit's single rule set and writes the same
SPEF for SS, TT and FF (the three files are byte for byte equal). The
views do the same, so ``hru_ff.spef`` is a copy of ``hru_ss.spef``.

4. Clean build
==============

``make views NUM_THREADS=2`` from an empty build folder, in a fresh checkout
with the views script of this record and held to two cores, ran synthesis,
the layout flow and every view step in 7 min 16 s. Its netlist, SPEF, LEF,
both Liberty views and both SDC copies are byte for byte those of the build
above. Its GDS file differs, but KLayout's layout comparison finds the same
cells, instances, shapes and labels in both.

5. Unchecked and open
=====================

* No top level placed and routed against the LEF, so pin access from a
  top's router is untried.
* The GDS keeps the SRAMs as empty cells. DRC and LVS of a top that holds
  the block depend on the SRAM layout that the top supplies.
* The Liberty views hold the ``func`` mode only. There is no ``shift`` view,
  and ``scan_en`` and ``scan_mode`` have no arcs.
* ``max_clock_tree_path`` of ``clk`` at SS (427.0 ps at a sharp edge) is set
  by the SRAM clock pins. In the netlist run they see the clock at 364 to
  403 ps early and 417 to 459 ps late, about 100 ps after the registers'
  mean of 315 ps, while sign-off counts no macro among the tree's sinks.
  Whether the SRAMs should sit closer to the registers is a question for the
  clock tree.
* The hand-off SPEF comes from the layout tool's extraction, which reads
  about 17% more capacitance on the median net than sign-off's. A top that
  times the block flat sees its paths a few ps slower than sign-off, and its
  hold at the SRAM write data pins up to 36 ps better.
* The figures here hold for the layout of commit e38622c. A later layout
  needs the views and this read-back again.
