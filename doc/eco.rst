============================================
Leopon-HRU ECO 1: Recovered-Pixel Count
============================================

1. Change
=========

Release 1.1 adds one read-only register, ``RECOVERED``, to the APB map of
release 1.0. It gives software's exposure control the number of pixels of
the last completed frame that left the block in recover mode. The change is
made as a functional ECO on the routed layout of release 1.0, which is not
touched otherwise. Every other output, the latency of 36 cycles, the
throughput and every other register are unchanged, and no port is added.

The register is given below.

=========  ==============  ======  ============  ===========================================
Address    Register        Access  Reset         Function
=========  ==============  ======  ============  ===========================================
0x028      ``RECOVERED``   RO      0x00000000    Bits 23:0: pixels of the last frame counted
                                                 in ``FRAMES`` that left in recover mode,
                                                 saturating at 16,777,215. Bits 31:24 read 0.
=========  ==============  ======  ============  ===========================================

A write to ``RECOVERED`` ends with ``apb_slverr`` and changes nothing, as a
write to ``FRAMES`` does.

2. Counting Point
=================

A pixel counts when its result is taken at the output and its mode select
(Leopon-HRU Highlight Recovery Unit specification, section 3.8) is recover.
Both lanes of a pair count, and pad and flush slots never leave the block.

The frame count rises when the flush of a frame has ended at the input
(Leopon-HRU Interface Specification, section 5), which is 36 or more cycles
before the frame's last results leave. A count taken at the output would
therefore not be complete when the snapshot that carries the new frame count
starts, and the two registers would describe different frames. The count is
taken at the input register instead, as each real pixel leaves s01, from
the same raw values and settings that form the mode select:

.. code-block:: text

   hit = RECOVER and (R >= KNEE_START or G >= KNEE_START or
                      B >= KNEE_START or W >= KNEE_START)

The two counts are equal for every frame that leaves the block:

* The mode select is formed from the center pixel's own raw values, which
  the line store keeps unchanged, and from ``RECOVER`` and ``KNEE_START``,
  which change only between frames with the pipeline drained.
* Every real pixel of a frame becomes exactly one center, and every center
  leaves exactly once, since the output register and skid buffer neither
  lose nor repeat a result (specification, section 4.6). Pairs discarded
  while the controller waits for ``in_sof`` never reach s01 as pixels.
* The last pixel of a frame leaves s01 at least seven edges before
  ``frame_done`` is sampled, and the first pixel of the next frame leaves
  s01 one edge after it (section 3.2).

``RECOVERED`` is therefore defined in the interface specification as the
count of the frame's real pixels whose mode select is recover, taken as
each pixel enters the pipeline. It equals the count of such results taken
at the output for every frame whose results all leave. It differs in two
cases, in both of which ``FRAMES`` has already counted the frame:

* A core reset after the frame's flush discards up to 36 pairs of its
  results, and up to three more in the output register and skid buffer.
  ``RECOVERED`` still counts them, as ``FRAMES`` counts the frame.
* While ``out_ready`` holds results of the frame back, ``FRAMES`` and
  ``RECOVERED`` can already describe it.

No count can follow the output-side rule in these cases and still travel in
the same snapshot as ``FRAMES``, because that snapshot can reach ``pclk``
before the last results leave or the reset arrives.

``FRAMES`` and ``RECOVERED`` are read by two transfers, and a snapshot or a
reset can fall between them. The Leopon-HRU Interface Specification,
section 5, gives the reading that returns the two values of one frame and
when it does.

3. RTL
======

3.1 Units
---------

The change adds one unit and extends two. It is given below.

=====================  ==================================================================
Unit                   Change
=====================  ==================================================================
``hru_recover_count``  New, on the free-running branch of ``clk``. The four compares of
                       each lane against ``KNEE_START`` registered from s01, with the
                       pixel flag taken with the advance enable and ``RECOVER``. A
                       running count in two 12-bit halves with a registered carry and
                       a sticky saturation flag. A 24-bit frame count register, loaded
                       from the running count, or 16,777,215 if the flag is set, when
                       ``frame_done`` is high. The running count clears on that edge.
``hru_config_cdc``     The snapshot gains a 24-bit field, loaded from the frame count
                       register on the same edge and by the same condition as the
                       frame count (``snap_start``), and without reset like the rest
                       of the snapshot.
``hru_apb_regs``       ``RECOVERED`` at index 10 (0x028): mapped, read-only, read mux
                       bits 23:0. A 24-bit register with the APB reset, loaded with
                       ``FRAMES`` when ``snapshot_load`` is high.
``hru``                Instance of the new unit and the two new connections.
=====================  ==================================================================

The new unit takes the input stage's copy of the advance enable, which has 5
loads in release 1.0, and the s01 pixel registers, the s01 pixel flag and
the shadow ``RECOVER`` and ``KNEE_START``.

3.2 Edges
---------

Let E be the edge at which the last pad of the last flush row enters s01,
so that ``frame_done`` is high and sampled at E+1. The last real pixel of
the frame left s01 when the next token entered, and at least a pad and two
flush rows of a pair and its pad follow it, so it left at E-6 or earlier
(E-6 at W = 4, E-7 at W = 2, whose rows take a second pad). Its compares
are registered at that edge, its hits reach the low half one edge later and
the carry the high half and the flag one more, all by E-3. The next frame's ``in_sof`` pair can be taken at
E+1 at the earliest, leaves s01 at E+2 and reaches the low half at E+3,
after the clear at E+1. An assertion in the unit checks that no hit or
carry is in flight at a frame end.

With the snapshot start at e, the snapshot takes the frame count and the
frame count register as they were before e, both describing the previous
frame, and the next snapshot carries the new values. An error snapshot
between frames carries the values of the last frame end. After a core reset
both counts are 0 until the first frame ends.

3.3 Registers and Timing
------------------------

The new registers are listed below with the paths into them at 709 ps.

====================================  =====  ========  ===========================================
Register                              Bits   Clock     Path into it
====================================  =====  ========  ===========================================
``u_recover.over``                    2      ``clk``   s01 pixel registers and ``KNEE_START``,
                                                       four 12-bit compares and an OR
``u_recover.taken``                   1      ``clk``   advance enable, pixel flag, ``RECOVER``
``u_recover.low``, ``carry``          13     ``clk``   two ANDs, the lane sum and a 12-bit add
``u_recover.high``, ``saturated``     13     ``clk``   12-bit increment by the carry
``u_recover.frame_recovered``         24     ``clk``   load enable from ``frame_done``, select of
                                                       the saturated value
``u_config.snap_recovered``           24     ``clk``   load enable from ``snap_start``
``u_regs.recovered``                  24     ``pclk``  load enable from ``snapshot_load``
====================================  =====  ========  ===========================================

The release's own 16-bit frame counter takes 519 ps of its 688 ps at SS in
the routed layout, so a 24-bit saturating count in one cycle, or compares
that also cross the 140 um between the s01 registers and the shadow
settings, would not close. The count is therefore split at bit 12 with a
registered carry, saturation is applied when the frame count register is
loaded, and the compares are registered on their own. Each new path then
holds at most a 12-bit add or compare and one long wire. The snapshot field
crosses to ``pclk`` under the same qualified rule as ``FRAMES``, with the
same maximum delay that ignores latency.

4. Layout ECO
=============

4.1 Start and Patch
-------------------

The start is release 1.0's routed and filled layout, which ``make flow``
rebuilds unchanged. The patched RTL is synthesized with the release's
synthesis script. The registers whose next state the patch changes are the
new ones above and ``u_regs.rdata_q[23:0]`` and ``u_regs.error_q``. Their
fan-in cones are copied from the new netlist into the layout, up to the
outputs of registers and macros and the ports, which keep their names. The
cones that no longer drive anything are removed. The equivalence check then
compares the patched layout with the new netlist.

4.2 Placement
-------------

Fill is removed, and each new cell is placed at the mean position of the
cells on its nets, then legalized into free sites with every start cell
locked and hard copies of the SRAM channels' soft blockages in place, so
that no new gate lands in a channel. Start cells stay locked through every
repair, because the repair commands legalize what they insert. The count
lands between the s01 pixel registers and the shadow settings, the snapshot
field beside the status snapshot of ``hru_config_cdc``, and the APB register
beside ``u_regs`` near the south edge.

Every start register output that the patch reads with less than 100 ps of
setup slack on the start layout drives its new loads through a buffer of its
own beside the register (85 of 239), so that the release's paths see only
the buffer's input. Every port that the patch reads gets a buffer of its
own beside its pin (26), so that each port still meets a buffer before any
logic.

4.3 Clock and Scan
------------------

A new register joins an existing leaf of its branch (the free-running
branch of ``clk`` or ``pclk``) only if the leaf's buffer lies within 30 um
and the leaf holds fewer than 20 sinks, which keeps the release's loaded
leaves and the registers they clock as they are. The other new registers are
grouped within 30 um, at most 24 to a group, and each group gets a new
``BUFx8`` leaf buffer at its center, fed from the net that feeds the nearest
leaf buffer of the branch. The latest register then stays under the
insertion cap of the specification, section 6.5. New registers take the
scan flops of the release and join the chain of a register on their leaf,
or on the leaf beside a new one, just ahead of it, so that chain 15 keeps
only ``pclk`` registers.

4.4 Repair and Routing
----------------------

Slew, capacitance and setup repair run on the new logic before routing,
with every start cell and net held. The nets whose pins changed lose their
wires and are routed again incrementally. The layout is then extracted as
sign-off extracts it, and up to two rounds of repair run on the extracted
parasitics with start cells held, each routing again the nets that it
changed. The repair aims at 10 ps of setup slack, above the flow's 1 ps,
so that the new paths stay off the block's worst. The layout is then
filled and streamed as the base flow does.

4.5 Clock-Path Slew
-------------------

The SRAM gate clock inputs of release 1.0 see up to 122.6 ps of slew at SS
at the end of their feed nets. Release 1.1 bounds clock-path transitions to
100 ps at every pin (specification, section 6.5). The ECO stage repairs each
SRAM gate feed within 15 ps of that limit by moving and upsizing its
repeater, or adding one, while each SRAM clock pin stays within 30 ps of the
register mean, and the clock report measures the slew at every clock-tree
pin in each corner and mode (run record clock_slew_01).

5. Sign-off
===========

The ECO has its own sign-off configuration with the same limits and a
frozen table whose start is release 1.0's routed layout. Ports, pins, pin
order, outline, placement and clock tree are kept, apart from the
exceptions that the ECO stage's record lists: the new registers, the new
clock cells and the start cells that they drive, and the start cells that
the ECO removes, moves or resizes. The figures of the frozen comparison
(cells added, removed, resized and moved, nets rerouted) are bounded by
goals derived from the patch's own synthesis in the ECO's run record.
