==================================
Leopon-HRU Integration Notes
==================================

1. Block
========

Leopon-HRU is delivered as one hard block, ``hru``, on ASAP7. It takes
co-sited 12-bit R, G, B and W pixels from the interpolation stage, two a
cycle, and gives 14-bit R, G, B and W to the next stage at the same rate. Each
of the two ISP pipes holds one instance. The instances share nothing and can
be clocked from the same core clock.

The block's outline follows the floorplan rule of the Leopon-HRU Highlight
Recovery Unit specification, section 7.1, and was fixed at RTL freeze. The
die is 233.226 x 291.060 um (67,883 um2), with a core of 231.066 x 288.900 um
that starts 1.08 um inside each edge. The block uses every routing layer from M1 to
M9 (signals to M7, power straps on M8 and M9), so the top routes nothing over
it.

2. Clocks and resets
====================

The block has two clocks and two resets, listed below.

===========  ========================  ==========================================
Port         Rate                      Relation
===========  ========================  ==========================================
``clk``      1.41 GHz (709 ps)         core clock of the pixel ports
``pclk``     100 MHz (10 ns)           APB clock, asynchronous to ``clk``
``rst_n``    asynchronous, active low  core reset, synchronized to ``clk``
``presetn``  asynchronous, active low  APB reset, synchronized to ``pclk``
===========  ========================  ==========================================

Inside the block ``clk`` passes a root clock gate and a second gate level
before every register. The port budgets count from the mean arrival at the
registers, so the block's insertion delay, both gate levels included, is the
clock latency that the Liberty views give from the ``clk`` pin. The SoC clock
tree must balance that latency against the neighbours' registers, as for any
sink.

Each reset can be asserted alone, in any cycle, with both clocks running.

* ``rst_n`` alone clears the core. Pixels in flight are lost, ``in_ready``
  falls one edge before the core enters reset and ``out_valid`` is low while
  it is in reset. APB accesses keep completing. When the reset ends, the core
  reloads the last committed settings without a new commit (a commit
  pending at the reset is delivered instead), and ``in_ready`` stays low
  until they are loaded. The core then discards every
  pair until one carries ``in_sof``, so the upstream block must restart the
  frame.
* ``presetn`` alone returns the register file and status to their defaults,
  and ``apb_ready`` is low until it ends. The core keeps its settings and
  keeps processing pixels. A commit that the core had not yet loaded is lost,
  so software must write the settings and commit again.
* Both together reset the whole block, and the core loads the default
  settings when both have ended.

The SoC reset controller must hold each reset input low for at least the
length below, with both clocks running. The lengths are derived in the
Leopon-HRU Interface Specification, section 6.5, which also gives the exact
behaviour of each reset.

===========  ===================  ========================================
Reset        Minimum low time     Cycles
===========  ===================  ========================================
``rst_n``    45.4 ns              64 ``clk`` cycles
``presetn``  60.0 ns              6 ``pclk`` cycles
===========  ===================  ========================================

The two resets need no order. They can be asserted and released in either
order or together. At power-up both are held low until both clocks run and
the lengths above have passed. The core then loads the default settings once
both have been released, and ``PENDING`` reads 1 until it has. Software that
polls ``PENDING`` after a reset waits 6 ``pclk`` cycles after the later of
the two releases before its first read.

3. Sideband
===========

The pixel streams carry frame and line markers with each pair, as listed
below.

===========  ================================  =====================================
Marker       Input pair                        Output pair
===========  ================================  =====================================
``*_sof``    first pair of the frame           first center pair of the frame
``*_eol``    last pair of each line            last center pair of each line
``*_eof``    last pair of the frame            last center pair of the frame
===========  ================================  =====================================

The stripe controller derives each output marker from the position of its
center and delays it with the center's result by the pipeline's fixed count,
so the output markers follow the frame geometry, not the input markers.
Results leave in the input order and pairing, one output pair for each input
pair, and the frame ends with the ``out_eof`` pair.

With ``out_ready`` high and no pause in the input, the result of a center
leaves 36 cycles after the pair that completes its 5x5 window was taken, the
same for every pixel, borders included. Under backpressure the count holds in
pipeline advances (35 advances from the input register to the output
register), and the block keeps every result until it is taken.

``in_ready`` is low for one cycle after each line (two when the stripe is two
pixels wide) and for two flush rows after each frame, which take
2 x (W/2 + 1) cycles at stripe width W (6 when W = 2). A stripe of 1,024
pixels therefore runs at 1.996 pixels a cycle, and the flush must fall in
vertical blanking.
``in_ready`` is also low between frames while new settings are loaded and
around a core reset. A marker in the wrong place is reported in the status
register and does not change the frame geometry. Pairs that arrive before
the ``in_sof`` of a frame are discarded.

4. Pins
=======

Pixel inputs enter on the west edge and results leave on the east edge, both
centered on the logic band. APB, clocks, resets and scan are on the south
edge. The positions are given in the Leopon-HRU Highlight Recovery Unit
specification, section 7.5.

The pins are grouped by edge as below. Positions are the pin centers along
the edge, in um from the die's lower left corner (y on the west and east
edges, x on the south edge), on a pitch of 0.384 um. They come from the
floorplan script and are the same in every layout of the fixed outline.

=====  ================================================  =====  =====  ===================
Edge   Ports, in order along the edge                    Count  Layer  Position (um)
=====  ================================================  =====  =====  ===================
West   ``in_valid``, ``in_sof``, ``in_eol``, ``in_eof``  4      M4     126.156 to 127.692
West   ``in_r[11:0]`` of both lanes (24 bits)            24     M4     128.076 to 136.908
West   ``in_ready``                                      1      M4     137.292
West   ``in_g``, ``in_b``, ``in_w`` (24 bits each)       72     M4     137.676 to 164.940
East   ``out_valid``, ``out_sof``, ``out_eol``,          4      M4     123.084 to 124.620
       ``out_eof``
East   ``out_r[13:0]`` of both lanes (28 bits)           28     M4     125.004 to 135.372
East   ``out_ready``                                     1      M4     135.756
East   ``out_g``, ``out_b``, ``out_w`` (28 bits each)    84     M4     136.140 to 168.012
South  ``scan_en``, ``scan_mode``                        2      M5     79.884 to 80.268
South  ``scan_in[15:0]``, ``scan_out[15:0]``             32     M5     80.652 to 92.556
South  ``clk``                                           1      M5     99.948
South  ``rst_n``, ``pclk``, ``presetn``                  3      M5     106.908 to 107.676
South  ``apb_*``                                         81     M5     108.060 to 138.780
=====  ================================================  =====  =====  ===================

``clk`` enters at the south end of the channel between SRAM columns 1 and 2,
98.9 um from the core's west edge. The top must bring it to that pin.

5. Power feed points
====================

The block has one supply, VDD, and its ground, VSS. They are reached only
through the block's M9 straps. The SoC grid feeds each M9 strap from above
through V9 at fixed points, and the block's static drop is analyzed with
exactly these points and no others.

The feed points follow one rule. Every vertical M9 strap of a net has a
feed point every 50 um along it, at 25, 75, 125, 175, 225 and 275 um above
the core's lower edge. The straps of the two nets alternate in one lattice
whose pitch and offset the layout flow sets on the outline. On the fixed
outline VDD lies at 0.81 + 5.46k um and VSS at 3.54 + 5.46k um from the
core's west edge (43 VDD and 42 VSS straps), so each net is fed every
5.46 um across the block and every 50 um along it.

The points of the routed layout are generated from its DEF into the sign-off
configuration's feed-point file, and sign-off checks that the committed list
equals the one rebuilt from the layout. The top must provide a via to M9 at
every one of these points.

Inside the block the standard-cell rails are 18 nm followpins on M1 and M2
on every row boundary, joined by V1 along their length. M8 carries groups
of six 0.1 um fingers, one group of each net every 10.8 um, and M9 carries
the 1.6 um straps above. Every rail rises to each M9 strap of its net that
crosses it, so a rail meets a stack of its net every 5.46 um (Leopon-HRU
Highlight Recovery Unit specification, section 8.1).

The drop limit of 2.5% of the supply on each rail is the block's own share.
The drop of the SoC grid up to these points comes on top of it and must be
budgeted at the top. Each SRAM macro is taken at the power of its view plus
3 mW. With these points and the workload's power at TT (109.9 mW, SRAMs
included), the release run measured a worst static drop of 6.1 mV (0.88%)
on VDD and 9.8 mV (1.40%) on VSS (runs/release_1_0). The worst VSS point
lies in the middle of the band, where the ten SRAM clock feed buffers stand
together beside the driver of the tree net that feeds them, and the worst
VDD point beside a clock buffer 18 um away. The figure has moved between
0.9% and 1.5% with placement on the same grid (runs/pdn_03, signoff_04).

6. Settings from software
=========================

Software sees the settings as a register file behind a commit. The core
never uses the register file directly. It uses a copy that it loads between
frames, so a frame is always processed with one set of settings. A change
runs as follows:

1. Write ``CTRL``, ``WIDTH``, ``WEIGHT``, ``THRESH_RG``, ``THRESH_BW`` and
   ``KNEE`` in any order. A write to ``WIDTH`` of an odd value, or of one
   outside 2 to 1024, ends with ``apb_slverr`` and changes nothing.
2. Write 1 to ``COMMIT``. ``PENDING`` reads 1 from the edge that completes
   the write.
3. Poll ``COMMIT`` until ``PENDING`` reads 0. The core loads the settings at
   the first frame boundary after the flush of the frame in progress, with
   ``in_ready`` low until the load is done.
4. Start the frame that needs the new settings only after ``PENDING`` reads
   0. A frame whose ``in_sof`` pair was taken before the load runs with the
   old settings.

A second ``COMMIT`` write while ``PENDING`` is 1 ends with ``apb_slverr`` and
is ignored. Writes to the register file while ``PENDING`` is 1 are kept and
go to the core with the next commit. After a core reset the core loads the
last committed settings by itself, and ``PENDING`` reads 1 until it has. After
an APB reset alone a commit that the core had not loaded is lost, and
software must write the settings and commit again. The bounds on each step
are given in the Leopon-HRU Interface Specification, section 4.4.

7. Hand-off views
=================

7.1 Files
---------

``make eco-views`` builds the hand-off views of release 1.1 into
``build/eco/views/`` from the ECO layout and the files written with it in
``build/eco/`` (``final.odb``, ``final.def``, ``final.gds``, ``final.v`` and
the extraction ``6_eco.spef``), so all of them describe the same layout. The
views are written again when the hash of an input in ``build/eco/views.inputs``
changes, or when the extraction, the GDS or the netlist is newer than its copy.
None of them is kept in the repository. The views of release 1.0 came from
``make views``, into ``build/hru/views/``, with the same script.

The files are listed below.

=================  =========================================================  ========================================
File               Content                                                    Made by
=================  =========================================================  ========================================
``hru.gds``        routed layout with the kit's cell layouts, top cell        copy of ``final.gds``, the GDS merge of
                   ``hru`` on the die outline. The kit has no layout for      ``final.def``
                   ``fakeram7_256x256``, which stays an empty cell.
``hru.lef``        abstract of ``hru`` on the die outline: signal pins on     ``write_abstract_lef``, then the M8
                   their layers (M4 west and east, M5 south), ``VDD`` and     fingers added to the supply pins and
                   ``VSS`` pins on the M9 straps and the M8 fingers,          the obstructions replaced
                   obstructions over the whole block on M1 to M7, and on M8
                   over the via stacks under each M9 strap
``hru_ss.lib``     timing model at SS, 0.63 V, 100 C                          ``write_timing_model`` in a session with
                                                                              the SS libraries only
``hru_ff.lib``     timing model at FF, 0.77 V, 0 C                            ``write_timing_model`` in a session with
                                                                              the FF libraries only
``hru.v``          final netlist with scan, clock tree, fill and SRAM         copy of ``final.v``
                   instances
``hru_ss.spef``    parasitics of the routed layout                            copy of ``6_eco.spef``, the extraction
                                                                              made as sign-off extracts
``hru_ff.spef``    the same parasitics                                        copy of ``6_eco.spef``
``hru_func.sdc``   constraints of the ``func`` mode, with the port delays     resolved copy of the mode's sign-off
                   resolved, the clock insertion delays stated and the        constraints and the clock path
                   clock path transition limit                                transition limit
``hru_shift.sdc``  constraints of the ``shift`` mode, with the port delays    resolved copy of the mode's sign-off
                   resolved, the clock insertion delays stated and the        constraints and the clock path
                   clock path transition limit                                transition limit
=================  =========================================================  ========================================

Two kinds of view changed in release 1.1. The SPEF files are the sign-off
style extraction, where release 1.0 handed over the layout tool's own. On
the ECO layout that extraction reads 1.161 times the median net capacitance
of the hand-off SPEF and 8.4% more in total (runs/views_02). The SDC copies
and the constraints of the timing models hold the clock path transition
limit of release 1.1. The other views are made as in release 1.0.

7.2 Abstract
------------

The top must route nothing over the block. Every signal layer is blocked
over the whole die. M8 and M9 carry only the supply, so there the abstract
gives the straps as ``VDD`` and ``VSS`` pins and blocks M8 in one column
over the via stacks under each M9 strap, where the stacks land between the
fingers. The ECO moves no pin and no supply shape, and the abstract of
release 1.1 equals that of release 1.0 byte for byte (runs/views_02).

7.3 Timing models
-----------------

Each Liberty view is written in a session that loads only its own corner,
because a session with several corners gives the fast view the slow
clock-to-output and hides hold misses at the top. Each session reads the LVT,
RVT and SLVT libraries of its corner, the SRAM's single view and the hand-off
parasitics. The constraints are the ``func`` constraints and the clock path
transition limit, copied without the ``set_driving_cell`` lines, because the
driving cell on the clock port would otherwise be counted into every arc.
The models therefore hold the arcs of the ``func`` mode, in which
``scan_en`` and ``scan_mode`` are held at 0 and have none, and
``apb_wdata[31:30]``, which no register reads, have none either. Every other
input has setup and hold arcs and every output but the constant
``apb_rdata[31]`` a clock-to-output arc, against ``clk`` or ``pclk`` as the
port budgets assign them (Leopon-HRU Highlight Recovery Unit specification,
section 6.6). The library's ``comment`` gives the mean clock insertion delay
from each clock pin to the registers, and ``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk`` and ``pclk`` give its range. The SRAM
macros have a typical-only timing view, so every figure in the block's views
that passes through an SRAM is an estimate.

The setup and hold arcs already hold the block's own derates (Leopon-HRU
Highlight Recovery Unit specification, section 6.2). The clock-to-output arcs
do not, so the top must apply its 5% cell derate to the block's instance as to
any other cell. The top's clock uncertainty is applied to the block's checks
as well. Placed in a top that way, the views give port slacks within 0.5 ps of
the flat netlist on the pixel ports and within 4.8 ps on the APB and scan
ports (runs/views_02).

The clock path transition limit is not in the Liberty views. Their ``clk``
and ``pclk`` pins keep the transition limit of the kit's tables, 319.7 ps at
SS. The top must drive both clocks as section 8 requires and keep their
transition at the block's pins within 100 ps (Leopon-HRU Highlight Recovery
Unit specification, section 6.5).

7.4 Parasitics and netlist
--------------------------

From release 1.1 the SPEF is extracted as sign-off extracts, with OpenROAD's
extractor, the kit's rules and the kit's cut resistances on the via layers.
The kit has one set of extraction rules, so ``hru_ss.spef`` and
``hru_ff.spef`` hold the same parasitics. The top reads them with its SS and
FF corners, which take the cell delays from their own libraries. The
netlist with this SPEF and the hand-off SDC gives the flow's worst setup and
hold slack within 0.4 ps in both modes at SS and FF (runs/views_02).

The two always-enabled clock gates of the free-running branch (Leopon-HRU
Highlight Recovery Unit specification, section 6.3) hold their enable at 1.
The clock arcs of the kit's ``ICG`` cells carry the condition
``(ENA) + (!ENA * SE)``, and OpenSTA passes no clock edge through such a
gate, so every register behind it is left unclocked. A top that times the
block's netlist flat must therefore read run-time copies of the sequential
libraries without that condition on the ``ICG`` timing arcs.

7.5 Constraints
---------------

The sign-off constraints count the port delays from the clock arrival at a
reference pin, the register nearest the mean clock arrival, which a procedure
of the sign-off command finds on the layout. The handed-over copies need no
such procedure. They count each port delay from the clock port, with the
arrival at that register added for an input (subtracted for an output), the
late arrival for ``-max`` and the early one for ``-min``. A table at the top
of each copy gives the clock insertion delays of both clocks at SS and FF,
the mean over all registers and the reference register's arrivals. The copy
reads as SS unless the Tcl variable ``corner`` is set to ``fast`` before it
is read. It propagates the clocks unconditionally, since the netlist holds
the clock tree. Everything else, the input driving cell included, is as in
the source.

From release 1.1 each copy ends with the lines of the clock path transition
limit, 100 ps at every pin of the clock network, which name their own source
file. The layout tool's timer checks it on the layout, where the worst pin
reads 85.2 ps at SS. OpenSTA reads it without a message but checks no pin
against it, so a top timed in OpenSTA gets no report of it (runs/views_02).

8. Top-level constraints
========================

The integrator must keep the top within the budgets below, which are the
block's own assumptions.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Constraint at the top
   * - ``clk``
     - 709 ps, with the block's clock latency from its Liberty view balanced
       against the pixel neighbours' registers
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``. No port path runs between the two
       clocks.
   * - Pixel inputs
     - at most 320 ps after the mean clock arrival, from the upstream register
       through its driver and the wire to the pin, at SS with derates. The
       block's hold check takes 0 ps as the earliest arrival.
   * - Pixel outputs
     - the block's outputs, ``in_ready`` included, are valid at most 403 ps
       after the mean clock arrival (709 - 21 - 285 ps). The downstream wire
       and register setup must fit in the remaining 285 ps.
   * - Drive and load
     - every input driven by a ``BUFx2_ASAP7_75t_R`` or stronger, every output
       loaded with at most 4 fF. The neighbours must be adjacent.
   * - APB
     - 5 ns each way within the 10 ns ``pclk`` period
   * - Resets
     - asynchronous, each held low for its minimum length with both clocks
       running
   * - Scan
     - ``scan_en`` = 0 and ``scan_mode`` = 0 in functional use. In shift both
       are 1, both clocks run at 200 MHz at most, and every port has 2.5 ns
       each way. Chains 0 to 14 shift on ``clk`` and chain 15 on ``pclk``.
   * - Power
     - VDD and VSS fed at the points of section 5, with the SoC grid's own
       drop budgeted on top of the block's 2.5%
   * - Routing
     - no top-level wire over the block on any layer

9. Clock insertion and port timing
==================================

The clock insertion delays of the released layout are listed below, as the
release run's sign-off ``clocks`` check measures them (the mean arrival at
the registers) and as the project's clock report measures the latest clock
pin and the SRAM clock pins (runs/release_1_0). The ``shift`` mode uses the
same tree and gives the same figures.

=====================================  ==========  ==========  ==========
Figure (ps)                            SS          TT          FF
=====================================  ==========  ==========  ==========
``clk``, mean register arrival         328.6       247.6       201.8
``clk``, latest clock pin              375.7       281.6       231.2
``clk``, SRAM pins from the mean       +24.4       +14.9       -11.2
``clk``, port registers from the mean  16.5        12.0        10.0
``pclk``, mean register arrival        129.5       98.2        80.2
=====================================  ==========  ==========  ==========

The ECO layout of release 1.1 keeps the tree of release 1.0 and adds seven
leaf buffers for the new registers and repeaters on the SRAM gate feeds. Its
figures, from the project's clock report on that layout (runs/eco_01), are
listed below. The top uses them for release 1.1.

=====================================  ==========  ==========  ==========
Figure, release 1.1 (ps)               SS          TT          FF
=====================================  ==========  ==========  ==========
``clk``, mean register arrival         326.8       245.9       200.2
``clk``, latest clock pin              369.3       279.6       229.4
``clk``, SRAM pins from the mean       14.8        11.8        9.4
``clk``, port registers from the mean  16.9        12.3        9.8
``pclk``, mean register arrival        132.8       100.4       81.9
Clock-path transition, worst pin       85.0        72.0        67.8
=====================================  ==========  ==========  ==========

The port budgets count from the mean register arrival, so the top balances
the block's ``clk`` pin to its neighbours' registers with the mean arrival
above as the block's latency, as the Liberty views state it. The SRAM clock
pins lie within 30 ps of the mean at every corner (Leopon-HRU Highlight
Recovery Unit specification, section 6.5) and concern the top only through
the block's own timing.

The worst port paths of the release run are listed below, setup at SS and
hold at FF in ``func``, each against its budget from the mean arrival. Every
figure is the slack left inside the block.

=========================  ================  =================================  ================  =================================
Ports                      Setup, SS (ps)    Worst path                         Hold, FF (ps)     Worst path
=========================  ================  =================================  ================  =================================
Pixel inputs               +24.9             ``in_sof`` to ``pixel_bus_q[5]``   +6.2              ``in_w[6]`` to ``w_s01[6]``
``out_ready``              +34.9             to the skid buffer's gate enable   +10.2             to ``taken_q``
Pixel outputs              +107.7            ``out_valid``                      +53.8             ``out_r[12]``
``in_ready``               +88.1             from the core reset synchronizer   +113.9            from ``in_ready_q``
APB inputs                 +4,089.1          ``apb_addr[9]`` to ``rdata_q``     +31.3             ``apb_wdata[15]``
APB outputs                +4,670.8          ``apb_ready``                      +64.9             ``apb_rdata[10]``
=========================  ================  =================================  ================  =================================

10. Power
=========

The power figures below are those of the workload run of the testbench on
the routed netlist, with the activity of the simulation (SAIF) over two
windows of that run: the sustained workload stripe at full rate, and
vertical blanking with the clock running and no pixel offered. The
specification analyzes power at the typical corner (section 8.2), and the
slow corner is given as well. The figures come from ``make idle-power`` on the
layout of the release run (runs/release_1_0).

======================================  =============  =============  =============  =============
Figure (mW)                             Full load, TT  Idle, TT       Full load, SS  Idle, SS
======================================  =============  =============  =============  =============
Window of the workload run              1,391.8 to     5,523.8 to     1,391.8 to     5,523.8 to
                                        4,300.1 ns     7,623.8 ns     4,300.1 ns     7,623.8 ns
Registers                               28.93          0.92           23.63          1.19
Combinational logic                     18.68          0.12           15.74          0.98
Clock tree and gates                    10.09          0.49           8.09           0.46
Standard cells                          57.69          1.52           47.46          2.63
SRAMs, from the macro view (estimate)   22.15          1.29           22.14          1.29
======================================  =============  =============  =============  =============

Idle standard-cell power is 2.6% of full load at TT and 5.5% at SS, against
the specification's 15%. In blanking the root clock gate stops every
datapath stage, so what remains is leakage and the free-running branch of
the stripe controller and the registers.

Release 1.1 adds the count of ``RECOVERED`` on the free-running branch. The
same workload on its ECO layout gives the figures below, from
``make eco-idle-power`` (runs/eco_01).

======================================  =============  =============  =============  =============
Figure, release 1.1 (mW)                Full load, TT  Idle, TT       Full load, SS  Idle, SS
======================================  =============  =============  =============  =============
Registers                               29.07          1.05           23.75          1.30
Combinational logic                     18.77          0.12           15.83          0.99
Clock tree and gates                    10.24          0.58           8.21           0.54
Standard cells                          58.09          1.75           47.79          2.82
SRAMs, from the macro view (estimate)   22.16          1.29           22.16          1.29
======================================  =============  =============  =============  =============

Idle standard-cell power is 3.0% of full load at TT and 5.9% at SS in
release 1.1, and the workload's total at TT with the macros' 3 mW each is
110.3 mW (sign-off ``power`` on the ECO layout). The new
registers and leaves of the free-running branch take most of the 0.23 mW
that blanking gains.

The SRAM figures come from the macro's typical-only view and are estimates.
The view charges 2.69 pJ for every clocked cycle of a macro, and the line
store clocks each macro only on an access. For the static drop the sign-off
command adds 3 mW for each macro to the view's power, 30 mW in all, and the
workload's total at TT is then 109.9 mW, 52.1 mW of it in the SRAMs
(sign-off ``power`` in the release run).

11. Estimates
=============

The SRAM macro has only a typical timing and power view, which every corner
uses. The figures below rest on it and are estimates:

* the timing of every path into and out of an SRAM, in the sign-off slack,
  the stage table and the Liberty views (the sign-off constraints add a 10%
  derate on the macro's cell delay);
* the SRAM clock pin arrival, which is timed against the macro's pin
  capacitance;
* the SRAM power in section 10 and in the static drop of section 5.

12. 1.5 GHz grade
=================

Release 1.3 is the block at 666 ps (1.50 GHz) at SS, with the function of
release 1.1 (Leopon-HRU Highlight Recovery Unit specification, section 10).
It is made on release 1.1's routed layout by giving cells off the clock
network faster Vt twins of the same size, so no cell, pin, wire or supply
shape moves. The outline, pins, macro placement, power grid and feed points
are those of sections 1, 4 and 5, and the grade drops into release 1.1's
place in the SoC floorplan.

``make grade-views`` builds the views of release 1.3 into
``build/grade/views/`` with the script and file names of section 7.1. The
Liberty views at SS and FF and the ``func`` SDC copy are made with the
grade's functional constraints, so they are timed at 666 ps, and the SPEF is
the grade's layout extracted as sign-off extracts.

The top's budgets for the grade are compared with release 1.1's below.

==========================================  ================  ================
Item                                        Release 1.1       Release 1.3
==========================================  ================  ================
``clk`` period                              709 ps            666 ps
Pixel inputs from the mean arrival          320 ps at most    320 ps at most
Pixel outputs valid from the mean arrival   403 ps at most    360 ps at most
SRAM power taken for the static drop        3.0 mW a macro    3.2 mW a macro
==========================================  ================  ================

The rest of section 8 is unchanged, and the 45.4 ns minimum of ``rst_n``
(section 2) also covers its 64 ``clk`` cycles at 666 ps.

The grade keeps release 1.1's clock buffers, gates and clock wires
(section 9), while registers that take faster twins change the load on
their leaves slightly. On the grade's layout sign-off's ``clocks`` check
reads the mean register arrival of ``clk`` as 326.8 ps at SS, 245.9 ps at
TT and 200.1 ps at FF, release 1.1's figures to within 0.1 ps (run record
signoff_07), and the grade's Liberty views state the block's latency.

The top must time its own paths to and from the block's pixel pins again
at 666 ps, with the grade's Liberty views in place of release 1.1's. Each
upstream register must reach the block's inputs within 320 ps through its
driver and wire, and each downstream wire and register setup must fit in
the 285 ps after the block's 360 ps. The faster cells also change the
block's hold arcs, so hold at FF is checked again with the grade's FF view.
