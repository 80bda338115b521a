=====================================
Leopon-HRU Interface Specification
=====================================

1. Design
=========

Leopon-HRU has two clock domains. The pixel streams and the whole datapath run
on the core clock ``clk``, and the register file runs on the APB clock
``pclk``. The two clocks are asynchronous. Each domain has its own reset
input, and each reset is asserted and released through a reset synchronizer
in its own domain.

Settings are written into the register file and reach the core only through a
commit. A write to ``COMMIT`` copies the register file into a hold set in the
``pclk`` domain, and a four-phase request and acknowledge handshake carries the
hold set into the core's shadow registers. The core loads them only between
frames, with the pipeline drained, so every pixel of a frame is processed with
one set of settings. Marker errors and the frame count return from the core
through a snapshot that crosses the other way by the same rule.

The table below gives the clocks and modes.

=========  ==================================  ============  ===========
Clock      Use                                 ``func``      ``shift``
=========  ==================================  ============  ===========
``clk``    Pixel streams, datapath, core side  709 ps        5 ns
``pclk``   APB slave, register file            10 ns         5 ns
=========  ==================================  ============  ===========

In ``func`` ``pclk`` runs at 10 ns. ``clk`` can run slower than its rated
period (709 ps, 666 ps in the 1.5 GHz grade of the Leopon-HRU Highlight
Recovery Unit specification, section 10) while five ``clk`` periods are
shorter than one ``pclk`` period (section 6.3).

In ``func`` both ``scan_en`` and ``scan_mode`` are low. In ``shift`` both are
high.

1.1 Ports
---------

All ports of the top level ``hru`` are listed below for ``LANES`` = 2. Pixel
buses hold lane 0 in the low bits. The reset value is the value while the
logic behind the port is in reset. Inputs marked static are held constant in a
mode.

================  =====  =====  ========  ==========  ==============================================
Port              Dir    Bits   Clock     Reset       Function
================  =====  =====  ========  ==========  ==============================================
``clk``           in     1      --        --          Core clock
``rst_n``         in     1      async     --          Core reset, active low
``pclk``          in     1      --        --          APB clock
``presetn``       in     1      async     --          APB reset, active low
``in_valid``      in     1      clk       --          Input pair valid
``in_ready``      out    1      clk       0           Input pair accepted when high with ``in_valid``
``in_sof``        in     1      clk       --          First pair of a frame
``in_eol``        in     1      clk       --          Last pair of a line
``in_eof``        in     1      clk       --          Last pair of a frame
``in_r``          in     24     clk       --          Red, 12 bits a lane
``in_g``          in     24     clk       --          Green, 12 bits a lane
``in_b``          in     24     clk       --          Blue, 12 bits a lane
``in_w``          in     24     clk       --          White, 12 bits a lane
``out_valid``     out    1      clk       0           Output pair valid
``out_ready``     in     1      clk       --          Output pair taken when high with ``out_valid``
``out_sof``       out    1      clk       undefined   First output pair of a frame
``out_eol``       out    1      clk       undefined   Last output pair of a line
``out_eof``       out    1      clk       undefined   Last output pair of a frame
``out_r``         out    28     clk       undefined   Red, 14 bits a lane
``out_g``         out    28     clk       undefined   Green, 14 bits a lane
``out_b``         out    28     clk       undefined   Blue, 14 bits a lane
``out_w``         out    28     clk       undefined   White, 14 bits a lane
``apb_addr``      in     12     pclk      --          Byte address
``apb_sel``       in     1      pclk      --          Slave select
``apb_enable``    in     1      pclk      --          Access phase
``apb_write``     in     1      pclk      --          Write when high, read when low
``apb_wdata``     in     32     pclk      --          Write data
``apb_rdata``     out    32     pclk      0           Read data
``apb_ready``     out    1      pclk      0           Transfer completes when high in the access phase
``apb_slverr``    out    1      pclk      0           Transfer error, valid with ``apb_ready``
``scan_en``       in     1      static    --          Scan shift enable, opens every clock gate
``scan_mode``     in     1      static    --          Scan mode, holds both resets inactive
``scan_in``       in     16     clk       --          Scan chain inputs (chain 15 on ``pclk``)
``scan_out``      out    16     clk       0           Scan chain outputs, tied low in RTL
================  =====  =====  ========  ==========  ==============================================

``out_sof``, ``out_eol``, ``out_eof`` and the output pixel buses are defined
only while ``out_valid`` is high. Scan chains are stitched in layout, so
``scan_in`` is unread and ``scan_out`` is tied low at RTL.

2. Pixel Streams
================

Both pixel streams transfer a pair on a rising edge of ``clk`` at which valid
and ready are both high. The geometry, the markers, the pad and flush
advances and the latency are given in the Leopon-HRU Highlight Recovery Unit
specification, sections 2 and 4.

``in_ready`` is low in the following cases, and high otherwise:

* during pad and flush advances,
* when the advance enable will be low at the next edge, because
  ``out_ready`` holds results back (Leopon-HRU Highlight Recovery Unit
  specification, section 4.6),
* between frames while a settings load is waiting or in progress
  (section 4.3),
* from one ``clk`` edge before the core logic enters reset until the core
  logic has left reset and its settings have been loaded again (section 6).

Outside reset, a result that has been presented stays on the output until it
is taken. ``out_valid`` falls one ``clk`` edge before the core logic enters
reset and stays low while it is in reset, and a core reset discards every
result in flight.

3. APB Slave
============

3.1 Transfers
-------------

The slave follows the AMBA APB protocol with ``apb_ready`` and
``apb_slverr`` and without byte strobes. Outside reset it inserts no wait
states: ``apb_ready`` is high in every access phase, and a transfer takes a
setup cycle and an access cycle. A write takes effect at the ``pclk`` edge that
completes the access phase.

Read data is registered at the edge that ends the setup phase, from the
register contents just before that edge. The error response of a ``COMMIT``
write is decided by ``PENDING`` just before the completing edge, and every
other error response by the address and data of the setup phase.
``apb_rdata`` is 0 for a write. ``apb_rdata`` and ``apb_slverr`` are valid
only at the completing edge.

While the APB side is in reset ``apb_ready`` is low. A transfer whose access
phase meets the reset waits and completes after the reset with the result that
it would have had if it had started then.

3.2 Register Map
----------------

Addresses are byte addresses and every register is 32 bits wide. The register
map is given below.

=========  ==============  ======  ============  ========================================
Address    Register        Access  Reset         Function
=========  ==============  ======  ============  ========================================
0x000      ``ID``          RO      0x48525501    Identification word
0x004      ``CTRL``        RW      0x00000000    Operating mode
0x008      ``WIDTH``       RW      0x00000400    Stripe width W
0x00C      ``WEIGHT``      RW      0x07596532    Luma weights
0x010      ``THRESH_RG``   RW      0x0FC00FC0    Red and green clip thresholds
0x014      ``THRESH_BW``   RW      0x0FC00FC0    Blue and white clip thresholds
0x018      ``KNEE``        RW      0x00080D00    Knee start and width
0x01C      ``COMMIT``      W/RO    0x00000000    Commit on write, ``PENDING`` on read
0x020      ``STATUS``      W1C     0x00000000    Sticky marker errors
0x024      ``FRAMES``      RO      0x00000000    Frames completed
0x028      ``RECOVERED``   RO      0x00000000    Pixels in recover mode in the last frame
                                                 (from release 1.1)
=========  ==============  ======  ============  ========================================

Every other address, including an address that is not a multiple of 4, is
unmapped. ``PENDING`` reads 0 after an APB reset alone (section 6.3). After a
core reset it is also high for the automatic transfer of section 6.2.

3.3 Fields
----------

The fields are listed below. Bits outside the fields read as 0 and are
ignored on write. Each settings field is used as defined in the Leopon-HRU
Highlight Recovery Unit specification, section 3.

=============  =======  =================  ======  ===========================================
Register       Bits     Field              Reset   Function
=============  =======  =================  ======  ===========================================
``CTRL``       0        ``RECOVER``        0       1 selects recovery, 0 passes every pixel
``WIDTH``      10:0     ``WIDTH``          1024    Stripe width in pixels, even, 2 to 1024
``WEIGHT``     9:0      ``WR``             306     Red luma weight, units of 1/1024
``WEIGHT``     19:10    ``WG``             601     Green luma weight
``WEIGHT``     29:20    ``WB``             117     Blue luma weight
``THRESH_RG``  11:0     ``THR_R``          4032    Red clip threshold
``THRESH_RG``  27:16    ``THR_G``          4032    Green clip threshold
``THRESH_BW``  11:0     ``THR_B``          4032    Blue clip threshold
``THRESH_BW``  27:16    ``THR_W``          4032    White clip threshold
``KNEE``       11:0     ``KNEE_START``     3328    Raw value at which blending starts
``KNEE``       19:16    ``KNEE_SHIFT``     8       Knee width as a shift
``COMMIT``     0        ``COMMIT``         --      Write 1 to commit the register file
``COMMIT``     0        ``PENDING``        0       Read: commit handshake busy
``STATUS``     0        ``SOF_INSIDE``     0       ``in_sof`` inside a frame
``STATUS``     1        ``EOL_EARLY``      0       ``in_eol`` before the line end
``STATUS``     2        ``EOL_MISSING``    0       Line end without ``in_eol``
``STATUS``     3        ``EOF_EARLY``      0       ``in_eof`` before the line end
``STATUS``     4        ``SOF_MISSING``    0       Pairs discarded while waiting for ``in_sof``
``FRAMES``     15:0     ``FRAMES``         0       Frames completed, from the latest snapshot
``RECOVERED``  23:0     ``RECOVERED``      0       Pixels of the frame that ``FRAMES`` last
                                                   counted whose mode select was recover,
                                                   saturating at 16,777,215, from the latest
                                                   snapshot
=============  =======  =================  ======  ===========================================

Reads of ``CTRL`` to ``KNEE`` return the register file, not the settings that
the core is using.

3.4 Error Responses
-------------------

A transfer that ends with ``apb_slverr`` high changes nothing. The cases are
listed below. Every other transfer ends with ``apb_slverr`` low.

==================================================  ==========  ==============
Transfer                                            Read data   Change
==================================================  ==========  ==============
Read or write of an unmapped address                0           none
Write to ``ID``, ``FRAMES`` or ``RECOVERED``        --          none
Write to ``WIDTH`` of an odd value, below 2 or      --          none
above 1024 (bits 10:0)
Write to ``COMMIT`` with bit 0 high while           --          none
``PENDING`` is high
==================================================  ==========  ==============

A write to ``COMMIT`` with bit 0 low does nothing and returns no error.

4. Settings Commit
==================

4.1 Hold Set
------------

The hold set is a copy of every settings field in the ``pclk`` domain. It is
loaded only by a ``COMMIT`` write that ends without error, at the edge that
completes that write, and returns to the defaults of section 3.3 in an APB
reset. Outside an APB reset it does not change while ``PENDING`` is high. The
register file can be written at any time. A write after a commit goes into the
register file only, and reaches the core with the next commit.

4.2 Handshake
-------------

The commit handshake is a four-phase request and acknowledge pair. Each
direction passes a two-flop synchronizer in the receiving domain. A commit
runs as follows:

1. The ``COMMIT`` write loads the hold set and raises the request.
2. The core sees the request and marks a load as waiting. At the next frame
   boundary with the pipeline drained, it copies the hold set into its shadow
   registers and raises the acknowledge.
3. The ``pclk`` side sees the acknowledge and drops the request.
4. The core sees the request low and drops the acknowledge.
5. The ``pclk`` side sees the acknowledge low. The handshake is idle.

``PENDING`` is high from the completing edge of the ``COMMIT`` write until
the end of step 5. The hold set is read by the core only between steps 2 and
3, while the request is high, so it is stable whenever it is copied.

4.3 When Settings Take Effect
-----------------------------

The core loads a waiting hold set only between frames, after the flush of the
previous frame and with the pipeline drained, or after a core reset. While a
load is waiting at that point, ``in_ready`` stays low until the load is done.
The pipeline is drained when the last token of the previous frame has
reached the output register or the skid buffer; results that ``out_ready``
holds there do not delay the load. If an APB reset withdraws the request
first, the core keeps its settings and raises ``in_ready`` again without a
load.
A frame is processed entirely with the settings that were loaded before its
``in_sof`` pair was accepted.

A commit written during a frame therefore applies to the first frame that
starts after that frame's flush. A testbench that needs a known frame to use
new settings should commit and wait for ``PENDING`` to read 0 before it
offers that frame's ``in_sof`` pair.

4.4 Timing
----------

The bounds below include the synchronizer uncertainty. The first two hold
with both domains out of reset.

=============================================================  ======================
Interval                                                       Bound
=============================================================  ======================
``COMMIT`` write to load waiting in the core                   at most 4 ``clk`` cycles
Core load to ``PENDING`` low                                   at most 8 ``pclk`` cycles
``rst_n`` high to ``PENDING`` high for the automatic load      at most 6 ``pclk`` cycles
=============================================================  ======================

The last bound holds when the APB side is out of reset and idle. A testbench
that polls ``PENDING`` after a core reset should therefore wait 6 ``pclk``
cycles after ``rst_n`` rises, or after ``presetn`` rises if that is later.
After an APB reset alone ``PENDING`` can be read as soon as ``apb_ready`` is
high (section 6.3).

5. Status
=========

The core collects marker errors and counts frames. An error is a one-cycle
event in the core, and the frame count rises by one when the flush of each
frame has ended. The core sends a snapshot of the errors collected since its
last snapshot, together with its frame count, at the first idle point of the
status handshake after a frame end or after an error. The snapshot is held
stable in the core until the ``pclk`` side has acknowledged it, by the same
four-phase rule as the commit.

When a snapshot arrives, its errors are ORed into ``STATUS`` and its counts are
loaded into ``FRAMES`` and ``RECOVERED``. ``STATUS`` bits stay set until a write
of 1 to the bit clears them. ``FRAMES`` counts the frames completed since the
last core reset, modulo 2\ :sup:`16`.

From release 1.1 the snapshot also carries the recovered count of the frame
whose end its frame count includes, and 0 before the first frame end after a
core reset. The count is that of the frame's real pixels whose mode select
(Leopon-HRU Highlight Recovery Unit specification, section 3.8) is recover,
both lanes of a pair, taken as each pixel enters the pipeline, and it
saturates at 16,777,215. Pads, flush advances and pairs discarded while the
core waits for ``in_sof`` never count. For every frame whose results all
leave the block, the count equals the number of its results taken at the
output in recover mode. A frame whose flush has ended is counted in
``FRAMES`` before its last results leave. ``RECOVERED`` then counts the results
that ``out_ready`` still holds back, and those that a core reset discards, as
``FRAMES`` counts the frame.

``FRAMES`` and ``RECOVERED`` are read by two transfers, and a snapshot can
arrive between them. Software that needs the two values of one frame reads
``FRAMES``, ``RECOVERED`` and ``FRAMES`` again, and repeats while the two
``FRAMES`` values differ. The pair belongs to one frame only if no reset of
either domain falls between the reads.

The bounds below hold with both domains out of reset.

========================================================  ==========================
Interval                                                  Bound
========================================================  ==========================
Marker error or frame end to ``STATUS`` or ``FRAMES``     at most 16 ``pclk`` cycles
========================================================  ==========================

For an event during an APB reset, or one whose snapshot waits through it,
the bound counts from the first ``pclk`` edge at which ``apb_ready`` is high
again. A testbench can therefore check ``STATUS`` and ``FRAMES`` after
waiting 16 ``pclk`` cycles from the last event, or from ``apb_ready`` rising
after an APB reset.

6. Resets
=========

6.1 Reset Synchronizers
-----------------------

``rst_n`` and ``presetn`` each pass a reset synchronizer clocked by their own
domain's clock. The synchronizer samples the reset input with two flops,
which form the metastability stage. Two further flops give the domain's reset
and its port ready. Assertion and release are both synchronous, and no
asynchronous reset flop is used. Apart from power-up, before the clocks first
run, both clocks must run while either reset is asserted (section 6.5).
Outside the resets either clock can stop, and each handshake resumes when the
clock runs again.

The table below gives the edge of the domain clock after which each output
changes, counted from the first edge after the reset input changes. The first
edge can sample either level, so each change has two possible edges.

==============================================  ===========  ============
Output change                                   Assertion    Release
==============================================  ===========  ============
Port ready falls (``in_ready``, ``apb_ready``)  edge 2 or 3  --
Domain reset rises                              edge 3 or 4  --
Domain reset falls                              --           edge 3 or 4
Port ready rises                                --           edge 4 or 5
==============================================  ===========  ============

The logic is first reset at the edge after the domain reset rises, and the
first transfer can complete at the edge after port ready rises.

A port's ready therefore falls one edge before the logic behind it enters
reset and rises one edge after the logic leaves it, so no transfer completes
on a port while the logic behind it is in reset.

6.2 Core Reset Alone
--------------------

A core reset clears every control register of the core. The shadow registers
return to the register defaults of section 3.3 and the core is marked as
unloaded. Pixels in flight are discarded and status events that have not yet
been sent are lost. Every clock gate is forced open while the core is in
reset, so the reset reaches every register whatever the traffic was.

The APB side keeps running. Accesses complete normally, and the register file,
the hold set, ``STATUS``, ``FRAMES`` and ``RECOVERED`` keep their values. A ``COMMIT`` write
is accepted as usual and waits until the core reset has ended.

The core keeps a load state, which the core reset sets to unloaded and every
load sets to loaded. A level that is high from the first ``clk`` edge after
the core reset until the first load carries this state to the ``pclk`` side
through a two-flop synchronizer. The level is low while the core is in reset,
and ``presetn`` does not reset its synchronizer.

The automatic transfer starts at the first ``pclk`` edge at which the
synchronized level is high, ``PENDING`` is low and ``apb_ready`` is high. At
that edge the request rises with the hold set as it stands, without a write,
and ``PENDING`` goes high. While ``PENDING`` is high for a commit that was
pending when the reset began, or that was written during it, no automatic
transfer starts. That commit is delivered instead, and its load ends the
unloaded state. A ``COMMIT`` written while the automatic transfer runs gets
``apb_slverr``. ``in_ready`` stays low until the
shadow registers have been loaded. If the APB side is in reset at that time,
the transfer starts at the first edge at which ``apb_ready`` is high.

6.3 APB Reset Alone
-------------------

An APB reset returns the register file, the hold set, ``STATUS``, ``FRAMES``
and ``RECOVERED`` to their defaults. The core keeps its shadow registers and its load
state, and keeps running. The synchronized load state is not reset, so no
automatic transfer follows an APB reset alone, and ``PENDING`` reads 0 from
the first access after it. The exception is a core that is still unloaded
after an earlier core reset, for which the automatic transfer of section 6.2
starts with the default hold set. A commit that had not been loaded by the core is
lost. A core that was waiting between frames for that commit raises
``in_ready`` again with its settings unchanged. ``FRAMES`` and ``RECOVERED`` read 0
until the next snapshot.

The hold set is never copied by the core while it changes. The ``pclk`` side
drops its request at the first edge at which ``apb_ready`` is low, one edge
before the reset reaches the register file and the hold set. The core's copy
of the request falls within three ``clk`` edges, which is well inside the one ``pclk`` cycle before the
hold set is reset, so the core either took the hold set before the abort or
does not take it at all. This relies on five ``clk`` periods being shorter
than one ``pclk`` period, which holds in ``func`` with 3.5 ns against 10 ns.

A snapshot that was waiting when the APB reset began is held by the core and
delivered when the reset has ended.

6.4 Both Handshakes After a Reset
---------------------------------

Each side holds the other side's handshake while it is in reset: a core in
reset never acknowledges a commit, and an APB side in reset never
acknowledges a snapshot. The request that waits is served when the reset has
ended. Both handshakes return to idle after a reset of either domain alone, or
of both, provided that each reset lasts at least its minimum length. After a
reset of both domains the automatic load of section 6.2 sends the defaults.

The table below gives the state of the commit and status path after each
reset alone, with the reset at least as long as section 6.5 requires.

==============================  ===============================  ===========================
State                           After ``rst_n`` alone            After ``presetn`` alone
==============================  ===============================  ===========================
Shadow registers                Defaults, then the hold set      Kept
Core load state                 Unloaded until the next load     Kept
Register file and hold set      Kept                             Defaults
``PENDING``                     High for the automatic           0
                                transfer or a pending commit
``STATUS``                      Kept                             0
``FRAMES``                      Kept until the next snapshot,    0 until the next snapshot
                                which counts from 0
``RECOVERED``                   Kept until the next snapshot,    0 until the next snapshot
                                which carries 0 until the
                                first frame end
Snapshot waiting in the core    Can still be delivered           Delivered after the reset
==============================  ===============================  ===========================

6.5 Minimum Reset Lengths
-------------------------

Each reset input must stay low for at least the length below, with both
clocks running.

===========  ===================  ==================  ==================
Reset        Minimum low time     ``clk`` cycles      ``pclk`` cycles
===========  ===================  ==================  ==================
``rst_n``    45.4 ns              64                  4.6
``presetn``  60.0 ns              85                  6
===========  ===================  ==================  ==================

The cycle counts are those at 709 ps and 10 ns. With ``clk`` slower
(section 1), ``rst_n`` is held low for the longer of 45.4 ns and 64 ``clk``
cycles, and ``presetn`` for 6 ``pclk`` cycles.

A reset input that is low for n cycles of its own clock is seen as reset by
the logic on at least n - 1 consecutive edges, because the first and the last
sample can resolve either way.

For ``rst_n``, the core logic must stay in reset until the ``pclk`` side has
seen the status request fall and the core has seen the answer. The request
falls at the first edge in reset. The ``pclk`` side can still take the old
snapshot up to its third edge after that, three ``pclk`` periods, and its
acknowledge then reaches the core's logic after four more ``clk`` edges. Only
then may the core start a new snapshot. The same interval covers the core's
own needs: every clock gate opens for the first edge in reset, that edge
clears every control register, and two more edges clear the skid buffer
occupancy, the registered ``out_ready`` copy and the advance enable, which are
computed from reset registers. The sum is 3 x 10 ns + 4 x 0.709 ns = 32.8 ns,
47 ``clk`` edges, so the input must be low for 48 ``clk`` cycles. The minimum
is set to 64 ``clk`` cycles to leave margin.

For ``presetn``, the ``pclk`` logic must stay in reset until both
acknowledge and request from the core are settled and synchronized. The
commit request is dropped one edge before the logic enters reset, and the
core's acknowledge settles within five ``clk`` periods, before the first edge
in reset. The status acknowledge is cleared at the first edge in reset, and
the core's status request settles within four ``clk`` periods. Each takes up
to three ``pclk`` edges through its synchronizer, so the logic must be in
reset for four edges, and the input must be low for five ``pclk`` cycles. The
minimum is set to six ``pclk`` cycles to leave margin.

6.6 Scan Mode
-------------

While ``scan_mode`` is high both reset synchronizers hold their reset output
inactive and their port ready high, whatever ``rst_n`` and ``presetn`` do, so
that scan shift and capture are not disturbed by a reset. ``scan_en`` opens
every clock gate. ``scan_mode`` is changed only while both resets are
asserted.

7. Concurrent Requests
======================

The table below gives the outcome wherever two requests can meet on one
register or resource.

==============================================  ===================================================
Requests                                        Outcome
==============================================  ===================================================
Settings write while ``PENDING`` is high        The register file changes, the hold set does not.
                                                The write reaches the core with the next commit.
``COMMIT`` write while ``PENDING`` is high      ``apb_slverr``, nothing changes. This includes the
                                                automatic load after a core reset.
``COMMIT`` write during a frame                 Accepted. The core loads the hold set after that
                                                frame's flush, before the next frame starts.
``COMMIT`` write during a core reset            Accepted if ``PENDING`` is low. The core loads it
                                                after the reset, in place of the automatic load.
Any access during a core reset                  Completes normally with zero wait states.
Any access during an APB reset                  Waits with ``apb_ready`` low, then completes.
Commit reaching the core at a frame boundary    Order free. The core loads at the first frame
                                                boundary at which it has seen the request.
Snapshot against a frame end in the same        The snapshot carries the counts before that frame,
``clk`` cycle                                   and the next snapshot, sent as soon as the
                                                handshake is idle, carries the new counts.
Snapshot against an error event in the same     The event goes into the next snapshot.
``clk`` cycle
Read of ``STATUS``, ``FRAMES`` or               The read returns the value before the snapshot if
``RECOVERED`` as a snapshot arrives             the snapshot arrives at or after the edge that
                                                ends the setup phase.
W1C write of ``STATUS`` and a snapshot setting  The bit stays set. A snapshot never loses an event.
the same bit on the same edge
W1C write of ``STATUS`` and a snapshot setting  Both take effect.
other bits on the same edge
Core reset during a status transfer             The snapshot held in the core stays stable and can
                                                still be delivered. No new snapshot starts until
                                                the ``pclk`` side has answered.
APB reset during a commit transfer              The request is dropped before the hold set
                                                changes. The core loads the old hold set or
                                                nothing, ``PENDING`` reads 0 after the reset
                                                and no automatic transfer follows
                                                (section 6.3).
==============================================  ===================================================

8. Clock Gates
==============

Every clock gate of the core is an ASAP7 integrated clock gate with a test
enable. The gate latches its enable while the clock is low and passes the
clock while the latched enable is high. Each enable that can close includes the
core's synchronized reset, and ``scan_en`` drives every test enable. None of
this is visible at the ports except through the reset behavior of section 6.
