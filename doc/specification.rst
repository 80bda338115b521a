=====================================
Leopon-HRU Highlight Recovery Unit
=====================================

1. Description
==============

Leopon-HRU is the RGBW highlight recovery unit of the camera ISP. It takes
co-sited 12-bit R, G, B and W pixels from the interpolation stage, two pixels a
cycle, and rebuilds channels that the sensor saturated. For every output pixel
it fits white as a linear function of luma over the unclipped pixels of the
5x5 window around it, rebuilds a clipped white from that fit and a clipped color
from white times the window's color-to-white ratio, and blends the result
across a soft knee into 14-bit R, G, B and W.

Frames arrive as vertical stripes of up to 1,024 pixels. Each of the two ISP
pipes of the SoC holds one instance.

The block is one flat level, ``hru``, on ASAP7. The core clock ``clk`` runs at
1.41 GHz (709 ps) at the SS corner (0.63 V, 100 C), and configuration is
written over APB on ``pclk`` (100 MHz), which is asynchronous to ``clk``.

Release 1.1 adds one read-only register, ``RECOVERED``, which gives the number
of pixels of the last frame that were recovered. It is made as a functional
ECO on the routed layout of release 1.0 (Leopon-HRU ECO 1: Recovered-Pixel
Count), and everything else is as in release 1.0.

The table below gives the main figures.

=============================  ==============================================
Figure                         Value
=============================  ==============================================
Lanes (``LANES``)              2, one pixel a lane a cycle
Throughput                     1.996 pixels a cycle at W = 1024 (2.814 Gpixel/s)
Latency                        36 cycles, the same for every pixel
Stripe width W                 2 to 1,024 pixels, even
Input format                   12-bit unsigned R, G, B, W
Output format                  14-bit unsigned R, G, B, W
Line store                     ten ``fakeram7_256x256``, five row slots
=============================  ==============================================

2. Normal operation
===================

2.1 Stream
----------

Pixels arrive on a valid/ready stream as pairs: lane 0 holds the even column
and lane 1 the odd column of the same row. A pair transfers on a rising edge of
``clk`` at which ``in_valid`` and ``in_ready`` are both high. ``in_sof`` marks
the first pair of a frame, ``in_eol`` the last pair of each line and
``in_eof`` the last pair of the frame. Until a pair is taken, the source can
drop ``in_valid`` or change the pair and its markers. Results leave on the
output stream in the same order and with the same pairing. ``out_sof``,
``out_eol`` and ``out_eof`` mark the output pairs of the frame's first
center, of each line's last center pair and of the frame's last center pair.

The stripe width W is the programmed ``WIDTH``. A line holds W/2 pairs. The
frame height H is not programmed. The frame ends with the line whose last pair
carries ``in_eof``.

2.2 Window and positions
------------------------

Rows are numbered from 0 within a frame, and columns from 0 within the stripe.
Pair p of a row holds columns 2p and 2p+1. The output for center (y, x) uses
the 5x5 window of rows y-2 to y+2 and columns x-2 to x+2. Window positions
outside the stripe (a row below 0 or at H and above, a column below 0 or at W
and above) are masked: they add nothing to any sum.

Every stage of the pipeline moves together on an *advance*, which is every
rising edge of ``clk`` at which the advance enable is high. The advance enable
is low only while the output skid buffer is too full to take what is in
flight (section 4.6), so with ``out_ready`` high every cycle is an advance.
Each advance brings one slot into the input register:

* an input pair, when one is taken on that edge;
* a pad slot: after the last pair of every line the stripe controller inserts
  2/LANES pad slots (one with two lanes), and one more when W = 2. A pad is
  column pair p = W/2 (and W/2 + 1) and holds no pixels;
* a flush slot: after the last line of a frame the controller inserts two
  flush rows, rows H and H+1, each of W/2 pair slots and the pads of a line.
  Flush rows hold no pixels;
* an empty slot, when none of these is available. An empty slot completes no
  center, makes no line-store access and does not move the window's column
  history.

Pairs, pads and flush slots are the *tokens* of the window. A token that
brings pair p of row r into the input register completes centers (r-2, 2p-2)
in lane 0 and (r-2, 2p-1) in lane 1 when r >= 2, p >= 1 and 2p - 2 < W. Every
other token completes no center and produces no output. Each frame of W x H
pixels takes (H + 2) x (W/2 + 1) tokens, one more a row when W = 2, and gives
exactly W x H / 2 output pairs.

2.3 Latency
-----------

The result of a center leaves the output register exactly 35 advances after
the advance that brought its completing token into the input register. The
input register is stage s01 and the output register stage s36. Empty slots
travel as bubbles, so a pause in the input delays no result that is already
in the pipeline, and the last results of a frame leave without waiting for
the next frame.

With ``out_ready`` held high every cycle is an advance, and the latency is 36
rising edges from the edge that took the completing token into the input
register to the edge at which the downstream block takes the result. For an
interior center (y, x) the completing token is the input pair that holds
column x+2 of row y+2. For the last center pair of a line it is the line's
first pad, which enters one edge after the line's last pair, and for the last
two rows it is the matching slot of a flush row. The latency is the same for
every pixel, borders included.

2.4 Throughput
--------------

``in_ready`` is low during pad and flush advances. A stripe of width W
therefore takes W/2 + 1 cycles a line, which is 1.996 pixels a cycle at
W = 1024. The flush rows fall in vertical blanking, so throughput is counted
from the first to the last accepted pixel of a stripe.

3. Arithmetic
=============

All arithmetic is on unsigned or two's complement integers. ``>>`` is an
arithmetic shift right, which rounds toward minus infinity, and ``min`` and
``max`` saturate. The Python reference model follows this section line by line
and is bit-exact to it.

3.1 Input stage
---------------

Luma and the two moments are formed for every input pixel from the luma
weights ``WR``, ``WG`` and ``WB`` (10 bits each, in units of 1/1024):

.. code-block:: text

   L  = min(4095, (WR*R + WG*G + WB*B + 512) >> 10)      12 bits
   LL = L * L                                            24 bits
   LW = L * W                                            24 bits

A channel is clipped when it is at or above its threshold: ``R >= THR_R``,
``G >= THR_G``, ``B >= THR_B``, ``W >= THR_W``. A pixel is *clean* when none
of its four channels is clipped.

3.2 Line-store record
---------------------

Each pixel is stored as one 128-bit record. Both moments are stored at full
width, so no sum loses bits.

The record holds the fields below.

=========  ======  ==============================
Bits       Field   Content
=========  ======  ==============================
11:0       R       raw red
23:12      G       raw green
35:24      B       raw blue
47:36      W       raw white
59:48      L       luma
83:60      LL      luma squared
107:84     LW      luma times white
108        CR      red clipped
109        CG      green clipped
110        CB      blue clipped
111        CW      white clipped
127:112    --      zero
=========  ======  ==============================

3.3 Window sums
---------------

Over the clean, unmasked pixels of the window, each lane forms eight sums.

The sums and their widths are listed below.

======  ===========================  ======
Sum     Definition                   Bits
======  ===========================  ======
n       number of pixels             5
SL      sum of L                     17
SW      sum of W                     17
SR      sum of R                     17
SG      sum of G                     17
SB      sum of B                     17
SLL     sum of LL                    29
SLW     sum of LW                    29
======  ===========================  ======

3.4 Fit numerators and denominator
----------------------------------

The least-squares fit W = a*L + b has the denominator D and the numerators Na
and Nb below, so that a = Na/D and b = Nb/D. The fitted white at the center,
whose luma is Lc, is a*Lc + b = Nw/D. D, Na, Nb and Nw are all formed exactly
from the full-width sums before any normalization.

.. code-block:: text

   D  = n*SLL - SL*SL            0 <= D < 2^32
   Na = n*SLW - SL*SW            signed, |Na| < 2^32
   Nb = SLL*SW - SL*SLW          signed, |Nb| < 2^46
   Nw = Nb + Na*Lc               signed, |Nw| < 2^47

The slope and offset are never formed on their own. A steep fit with a large
offset of the opposite sign would otherwise lose the fitted white to the
saturation of either, while Nw/D stays within range whenever the fit does.

The fit is valid when D > 0. The color ratios are valid when SW > 0. In the
reciprocal and the cofactors a zero D or SW is replaced by 1:

.. code-block:: text

   Dp = D  if D  > 0 else 1
   Sp = SW if SW > 0 else 1

3.5 Normalized mantissas
------------------------

A positive integer x is normalized to an 18-bit mantissa m in [2^17, 2^18) and
an exponent e, with x approximately m * 2^e. Bits below the mantissa are
truncated.

.. code-block:: text

   norm(x):   k = bitlength(x) - 18
              m = x >> k   if k >= 0
              m = x << -k  if k <  0
              e = k

The product of two mantissas is renormalized to 18 bits by truncation:

.. code-block:: text

   mul(m1, e1, m2, e2):   p = m1 * m2                      2^34 <= p < 2^36
                          m = p >> 18, e = e1 + e2 + 18    if p >= 2^35
                          m = p >> 17, e = e1 + e2 + 17    otherwise

3.6 Shared reciprocal
---------------------

One reciprocal serves all four quotients of a lane. It is the reciprocal of
P = Dp * Sp:

.. code-block:: text

   (mD, eD) = norm(Dp)
   (mS, eS) = norm(Sp)
   (mP, eP) = mul(mD, eD, mS, eS)

The reciprocal mantissa y approximates 2^35 / mP. Its seed comes from a
128-entry table indexed by the seven bits of mP below its leading one, and one
Newton step refines it:

.. code-block:: text

   SEED[i] = floor((2^36 / (2^17 + 1024*i + 512) + 1) / 2)     i = 0 .. 127
   i  = (mP >> 10) & 127
   y0 = SEED[i]                                                 18 bits
   t  = mP * y0
   y1 = (y0 * (2^36 - t)) >> 35
   y  = min(y1, 2^18 - 1)

The seed table is a constant of the design and is listed by the reference
model. Because 2^36 - t = 2^35 + d with the magnitude of d below 2^28, the
Newton step can be built as y0 + ((y0 * d) >> 35), which gives the same y1.

3.7 Quotients
-------------

Each quotient N * C / P is formed from a numerator N, a cofactor C and
the reciprocal:

.. code-block:: text

   quot(N, mC, eC, F, bits, signed):
       if N == 0: return 0
       (mN, eN) = norm(|N|)
       (mX, eX) = mul(mN, eN, mC, eC)
       u  = mX * y                              36 bits
       s  = eX - eP - 35 + F
       v  = u << s   if s >= 0
       v  = u >> -s  if s <  0
       v  = min(v, 2^(bits-1) - 1)   if signed
       v  = min(v, 2^bits - 1)       if unsigned
       return -v if N < 0 else v

The four quotients of a lane are listed below.

======  ===========  ==========  ===========  ===================  ==========
Name    N            Cofactor    Value        Format               Valid
======  ===========  ==========  ===========  ===================  ==========
wq      Nw           (mS, eS)    Nw / Dp      signed 20, F = 2     D > 0
kR      SR           (mD, eD)    SR / Sp      unsigned 18, F = 14  SW > 0
kG      SG           (mD, eD)    SG / Sp      unsigned 18, F = 14  SW > 0
kB      SB           (mD, eD)    SB / Sp      unsigned 18, F = 14  SW > 0
======  ===========  ==========  ===========  ===================  ==========

F is the number of fraction bits. Saturation applies to the magnitude, so wq
saturates at +/-(2^19 - 1). The fitted white is wq rounded to an integer and
limited to the output range:

.. code-block:: text

   Wfit = min(16383, max(0, (wq + 2) >> 2))

3.8 Mode select
---------------

Each center carries a mode select, formed from the center pixel's own raw
values after the line-store read:

.. code-block:: text

   recover = RECOVER and (R >= KNEE_START or G >= KNEE_START or
                          B >= KNEE_START or W >= KNEE_START)

A center in pass mode leaves as its raw values, zero-extended to 14 bits. A
center in recover mode is reconstructed as below. Pad and flush advances
complete real centers and select their mode in the same way.

From release 1.1 the same select is formed a second time as each real pixel
leaves s01, from the same raw values and settings, and the pixels in recover
mode are counted for each frame (``RECOVERED``, Leopon-HRU Interface
Specification, section 5).

3.9 Reconstruction
------------------

R, G, B and W below are the center pixel's raw values. The knee weight of a
raw value v is

.. code-block:: text

   knee(v) = min(256, (max(0, v - KNEE_START) << 8) >> KNEE_SHIFT)     0 .. 256

and a blend of a raw value toward a rebuilt one is

.. code-block:: text

   blend(raw, rec, t) = raw + ((t * (rec - raw) + 128) >> 8)

White is fitted first. Its blended value then drives the three colors:

.. code-block:: text

   Wrec = Wfit     if D > 0
   Wrec = W        otherwise
   Wout = blend(W, Wrec, knee(W))

   Crec = min(16383, (Wout * kC + 8192) >> 14)   if SW > 0      C = R, G, B
   Crec = C                                      otherwise
   Cout = blend(C, Crec, knee(C))

Every output lies in 0 to 16,383. A window with no clean pixel has D = 0 and
SW = 0, so its center leaves with its raw values.

4. Stripe controller
====================

4.1 Line and frame geometry
---------------------------

The controller counts pairs with a column counter p and rows with a row
counter r. The line ends after pair W/2 - 1, whatever the markers say, and the
pad follows. The frame ends at the end of the line in which ``in_eof`` was
taken, and the two flush rows follow.

Between frames the controller waits for ``in_sof``. Pairs that arrive while it
waits are accepted and discarded, produce no output, pad or flush, and set
``STATUS.SOF_MISSING`` and no other status bit. The pair that carries
``in_sof`` starts the frame as row 0, pair 0.

4.2 Marker errors
-----------------

A marker in the wrong place is reported and does not change the geometry.

Each case is listed with its status bit.

===============================================  ==================
Case                                             Status bit
===============================================  ==================
``in_sof`` on any pair but the first of a frame  ``SOF_INSIDE``
``in_eol`` on a pair other than pair W/2 - 1     ``EOL_EARLY``
pair W/2 - 1 without ``in_eol``                  ``EOL_MISSING``
``in_eof`` on a pair other than pair W/2 - 1     ``EOF_EARLY``
pairs discarded while waiting for ``in_sof``     ``SOF_MISSING``
===============================================  ==================

``in_eof`` that arrives before the line end still ends the frame at that
line's end. A frame without ``in_eof`` goes on for as many lines as arrive.

4.3 Output markers
------------------

The output markers are derived from the position of the center that each
advance completes, and travel with the center to the output register:

* ``out_sof``: center row 0, pair 0.
* ``out_eol``: the last center pair of a row (completed by the pad).
* ``out_eof``: ``out_eol`` of center row H-1 (completed in flush row H+1).

4.4 Line-store addressing
-------------------------

The line store has five row slots of two macros each, a low macro for words
0 to 255 and a high macro for words 256 to 511. Each word holds one pair: the
even column's record in bits 127:0 and the odd column's in bits 255:128.

Row r of a frame is written to slot r mod 5. Flush rows are not written. Pair
p of every row is at word S + p, where

.. code-block:: text

   S = 256 - floor(W / 4)

so the first and last words of a row of four or more pixels lie in different
macros. The read of pair p is issued at s02 to the four slots other than the
written one, and the write of the same pair goes to its slot two advances
later, at s04, when the record is complete.

A stripe of W = 2 holds a one-word row, and its write would meet the next
row's read of the same word. For W = 2 a second pad therefore follows the
first. It completes no center, and the next row's first read comes one advance
after the write.

4.5 Row validity
----------------

The controller keeps one valid bit for each slot. All five are cleared at the
start of a frame, and a slot's bit is set when a real row is written to it.
A read slot whose bit is clear is masked, as is every flush row.

4.6 Output handshake and advance enable
---------------------------------------

A result leaves on the rising edge at which ``out_valid`` and ``out_ready``
are both high, and never otherwise. The output register (s36) and a skid
buffer of two entries beside it hold the results that have reached the
output. They are the only registers that use ``out_ready`` as it arrives.

A registered copy of "a result was taken" feeds the occupancy count of the
output register and the skid, and the advance enable is a register computed
from that count: it stays high while at most two places are held. If a
result is not taken at edge e, the registered copy shows it after e and the
advance enable falls after e+1, so up to two more results can arrive at e and
e+1. The two skid entries hold them, and no result is lost or repeated. With
``out_ready`` held high the occupancy settles at two and one result leaves
every cycle.

``in_ready`` is a register output. It is high exactly when the advance enable
will be high at the next edge, the controller expects an input pair (not a
pad, flush or settings load) and the core is not in reset, so every pair that
is taken enters the input register on that edge.

5. Registers
============

The register map, the commit handshake and the reset behaviour are given in
the interface specification. Every setting that the core uses is a shadow
copy. The core loads its shadow copy only at a frame boundary with the
pipeline drained, so every stage of a pixel uses the settings of the pixel's
own frame.

6. Clocks, resets and modes
===========================

6.1 Clocks and modes
--------------------

The core runs on ``clk`` and the register file on ``pclk``. The two clocks are
asynchronous to each other in every mode, and every crossing between them goes
through the configuration and status handshakes of the Leopon-HRU Interface
Specification, sections 4 and 5.

The clocks are listed below with their periods in each mode.

==========  =====================  ==========  ====================================
Clock       ``func``               ``shift``   Registers
==========  =====================  ==========  ====================================
``clk``     709 ps (1.41 GHz)      5,000 ps    datapath, stripe controller, line
                                               store, core side of the handshakes,
                                               scan chains 0 to 14
``pclk``    10,000 ps (100 MHz)    5,000 ps    register file, APB side of the
                                               handshakes, scan chain 15
==========  =====================  ==========  ====================================

The modes are set by the two scan inputs as below.

=========  ===========  =============  ==================================
Mode       ``scan_en``  ``scan_mode``  Use
=========  ===========  =============  ==================================
``func``   0            0              normal operation
``shift``  1            1              scan shift, both clocks at 200 MHz
=========  ===========  =============  ==================================

6.2 Corners and margins
-----------------------

Timing is closed at the corners and with the margins below, in both modes.

=======================  ==================================================
Item                     Value
=======================  ==================================================
Setup corner             SS, 0.63 V, 100 C, maximum RC
Hold corners             SS with maximum RC, and FF (0.77 V, 0 C) with
                         minimum RC
Setup uncertainty        21 ps on every clock
Hold uncertainty         8 ps on every clock
On-chip variation        5% early and late on cells and nets
SRAM derate              10% early and late on the ``fakeram7_256x256``
                         instances, which have a typical-only view
Port driver and load     ``BUFx2_ASAP7_75t_R``, 4 fF
=======================  ==================================================

Every figure that rests on the SRAM timing or power view is an estimate,
because the kit gives that view at the typical corner only.

6.3 Clock gating
----------------

Every register of the core passes exactly two clock-gate levels between the
``clk`` pin and its clock pin. All gates are instances of the clock-gate
wrapper on one ICG cell, so the tree can balance gated and free-running
branches and place the port registers at the mean arrival.

The branches of the core clock are listed below.

===============  ======================  ===========================  =======================================
Branch           Level 1                 Level 2                      Registers
===============  ======================  ===========================  =======================================
Datapath         root gate               stage gate, advance and      stage data registers s02 to s35,
                                         valid (and mode in solver    output register and skid buffer
                                         and reconstruction math)
Valid and mode   root gate               stage gate, advance          valid and mode bits of every stage
SRAM             root gate               macro gate, access enable    the ten macro clock pins
Free-running     always-enabled gate     always-enabled gate          input register s01, counters, advance
                                                                      enable, skid occupancy, gate enable
                                                                      logic, handshake state, shadow
                                                                      registers, synchronizers
===============  ======================  ===========================  =======================================

The root gate is placed next to the ``clk`` pin. It closes when no valid
pixel, pad or flush advance is in the pipeline and no result waits in the
output register or skid buffer, so that the datapath, the line store and the
solver take no clock edge in blanking. Its enable comes from registers only,
never from a port (section 6.6). The free-running input register's valid bit
opens the gate for the next edge, so the first pair after blanking finds the
pipeline clocked.

The advance enable ``adv`` is a register computed from the skid occupancy and
a registered copy of ``out_ready``. It is delivered as parallel clones, so no
copy drives more than 32 gate enables.

Each SRAM macro has its own gate, enabled by its access enable, so a macro
that is neither read nor written in a cycle takes no edge. A leaf buffer
drives each macro clock pin from within 20 um of it. The macro clock pins
are taken off the tree's macro branch and hung on the gated register tree,
so macros and registers are balanced together.

Every gate enable that can close includes the synchronized core reset, so
every gate is open while the core is in reset and the synchronous resets
reach every control register whatever the traffic. Every gate also passes
the clock while ``scan_en`` is high, so all chains shift in ``shift``.

Datapath registers have no reset. Control registers use the synchronized
reset synchronously. No register has an asynchronous reset, since the scan
flops have none. The reset synchronizers sample their reset input like any
other asynchronous input. Their flops are in the scan chains like other
registers, no chain ends on a first stage, and ``scan_mode`` holds their
outputs inactive.

6.4 Resets
----------

``rst_n`` resets the core and ``presetn`` the register file. Each is
asserted and released through its own reset synchronizer, and each port's
ready falls one edge before the logic behind it enters reset. What each
reset alone does and each reset's minimum length in cycles of both clocks
are given in the Leopon-HRU Interface Specification, sections 6.2 to 6.5.
While ``scan_mode`` is high both synchronizers hold their reset inactive.

6.5 Clock tree targets
----------------------

The tree is built to the targets below at every corner of section 6.2, SRAM
clock pins included.

=================================  ============================================
Target                             Value
=================================  ============================================
Port register arrival              within 30 ps of the mean register arrival
Clock slew at clock pins           60 ps at most at the typical corner
Insertion delay of ``clk``         350 ps at most at SS at every register
                                   (section 6.6)
SRAM clock pin arrival             within 30 ps of the mean register arrival
SRAM leaf buffer                   within 20 um of the macro clock pin
SRAM pin hold                      50 ps at every corner (the macro view),
                                   met by the arrival above and a few
                                   buffers in the channel rows
Clock path transition              100 ps at most at every pin of the clock
                                   network, at every corner and in both
                                   modes, from release 1.1
=================================  ============================================

The sign-off bar on port registers is 5% of the period or 30 ps, and the
smaller figure is taken here. One ICG level costs about 45 to 80 ps at SS
(``ICGx2`` in the SS Liberty, 20 to 40 ps input slew and 12 to 23 fF load),
so a port register that passes one level fewer than the mean falls outside
the bar, and the s01 to s02 paths lose the same amount of hold margin at FF.
This is why the free-running branch carries two always-enabled gates.

A band leaf net of about 90 um and 25 fF on M5 gives a slew near 125 ps
at an SRAM clock pin (an estimate from the wire's RC). The leaf buffer within
20 um brings it under the 60 ps bar.

From release 1.1 the constraints also bound the transition at every pin of
the clock network, buffers, clock gates and clock pins alike
(``set_max_transition -clock_path``). The timer applies the one value at every
corner, so SS binds. Release 1.0 had no such bound, and the long wires that
feed the ten SRAM clock gates gave 89.0 to 122.6 ps at the gates' clock pins at
SS (up to 101.1 ps at TT), while no other pin of its tree went over 85.0 ps at
SS (run record clock_slew_01).

The limit is derived from the 60 ps target at the typical corner. On the pins
that a cell drives, the release tree read 1.34 to 1.52 times the TT slew at SS
(39.9 against 29.8 ps at the worst register clock pin, 84.1 against 55.4 ps at
the SRAM leaf buffer outputs), so the target stands for up to 91 ps at SS. The
limit is rounded up to 100 ps, which leaves the rest of the tree 15 ps over its
worst pin, an input on the top net of the gated tree (17 loads, 48 fF) at 85.0
ps. The SRAM gate feeds are repaired to the same 15 ps margin. The limit lies
well inside the range over which the cells are characterized (input
transitions of 5 to 320 ps, and 9 to 227 ps at the SRAM clock pin). Where a
wire of 100 um or more sets the slew, SS reads only 1.1 to 1.2 times TT,
because the wire's resistance and capacitance are the same at every corner.
Such a pin can read over 80 ps at TT within the limit, so the 60 ps target
remains a target of the register and SRAM clock pins.

The SRAM clock pins are timed to the mean register arrival, with no offset.
With the pins 82 to 129 ps late at SS, the read paths (clock to ``rd_out``
to the s04 registers) still had 209 ps of setup slack at SS, so they need no
early clock. The write, address and enable paths see the 50 ps hold time of
the macro view, and every picosecond of lateness costs them a picosecond of
hold padding. At that lateness they carried 1,205 hold buffers, up to eight
on one path. At the mean, the same paths meet hold at FF with 5 buffers and
keep 94 ps of setup slack at SS, and the read paths have 304 ps. An early
offset would take setup from the write paths and save almost no padding. The
tolerance is that of the port registers, which the write paths at FF absorb
with a few buffers. The figures are those of sign-off's parasitics on the
layouts before and after the change (run records cts_02 and hold_01).

6.6 Port budgets
----------------

The pixel ports are budgeted 320 ps in and 285 ps out in ``func``, both
counted from the mean clock arrival at the registers. The budgets leave the
block the windows below.

==============================  =========  =========
Item                            Input      Output
==============================  =========  =========
Period                          709 ps     709 ps
Setup uncertainty               21 ps      21 ps
Outside budget                  320 ps     285 ps
Window inside the block         368 ps     403 ps
Port register skew (worst)      30 ps      30 ps
OCV on a 300 ps clock branch    15 ps      15 ps
Left for buffer, wire, logic    323 ps     358 ps
==============================  =========  =========

On the input side the window covers the port buffer, the wire to the s01
register and the fanout of ``in_valid`` and ``out_ready``. ``out_ready`` goes
only to the output register and the skid buffer beside it. On the output side
it covers clock-to-output, the AND of each ready with its reset synchronizer's
port ready, the wire and the port buffer. Every port is driven from or into a
register, so both windows keep wide margins. The input hold check has a
minimum input delay of 0 ps, so an input path must be at least the port
register's lateness (up to 30 ps) plus 8 ps plus the register's hold time at
FF, and short input paths can need hold buffers.

Because the budgets count from the mean arrival, the block's own insertion
delay moves the reference with the registers and does not shrink the windows,
as long as every register sees the same delay. The root gate's delay, and that
of the second level, must therefore be absorbed into the tree equally on every
branch, which the two-level rule of section 6.3 does. The whole insertion
delay, root gate included, is then seen only at the top, where the SoC tree
balances ``clk`` at the block's registers against the neighbours'
(Leopon-HRU Integration Notes, section 2).

The root gate itself is the exception. It sits near the ``clk`` pin, so its
clock arrives about one insertion delay I ahead of the registers, and every
path into its enable loses I. With an estimated 140 ps for wire, input logic
and gate setup, an enable from the ``in_valid`` port would have

.. code-block:: text

   709 - 21 - 320 - 1.05 * I - 140  =  228 - 1.05 * I  ps

which is negative for I above 217 ps, while the tree of a block of this size
is estimated near 300 ps. An enable from a register has

.. code-block:: text

   709 - 21 - 1.05 * I  ps

for clock-to-output, the enable logic and the gate setup, which is 320 ps at
the 350 ps insertion cap of section 6.5. This is why the root gate's enable is
formed from registers only.

APB ports are budgeted 5,000 ps each way against ``pclk`` in ``func``. In
``shift`` every port, scan ports included, is budgeted at half the 5,000 ps
period (2,500 ps) each way, because a 5,000 ps APB budget leaves no time in
a 5,000 ps period once the uncertainty is taken.

Paths between ``clk`` and ``pclk`` are bounded by a maximum delay that
ignores clock latency, with no hold check, and the reset inputs are bounded
alike. The constraints give each bound its reason.

7. Floorplan
============

7.1 Outline
-----------

The outline is a rectangle whose height is 1.25 times its width. Its core
area is the synthesized instance area, SRAMs included, divided by 0.62, which
is the starting utilization as the floorplan tool computes it. The SRAMs
count at their LEF size (33.25 x 84 um, 2,793 um2 each), not at their Liberty
area. The width is snapped to the 0.054 um site and the height to whole rows
of 0.27 um. The die adds a margin of 1.08 um on every side of the core.

The outline was sized by this rule once, on the netlist of the RTL freeze, and
is fixed from there on. A later netlist keeps the outline, and its
utilization is reported against it. The starting estimate and the fixed
outline are compared below.

=============================  ==============================  ==============================
Figure                         Starting estimate               Fixed at RTL freeze
=============================  ==============================  ==============================
Standard-cell area             10,000 um2                      13,455.7 um2
Synthesized area               37,930 um2                      41,385.7 um2
Core area                      61,177 um2                      66,751 um2 (66,755 snapped)
Core width W                   221.238 um (4,097 sites)        231.066 um (4,279 sites)
Core height H                  276.48 um (1,024 rows)          288.900 um (1,070 rows)
Die                            223.398 x 278.64 um             233.226 x 291.060 um
Die area                       62,247 um2                      67,883 um2
SRAM rows                      2 x 84 um                       2 x 84 um
Logic band height              108.46 um                       120.89 um
Logic band area                23,995 um2                      27,936 um2
Cell utilization in the band   42%                             48%
=============================  ==============================  ==============================

The die area of the fixed outline is a sign-off target (section 9).

The plan estimated about 85,000 placed cells for two lanes. The measured
figures are higher in both counts. Synthesis of the released RTL gives
93,172 cells and the ten SRAMs, 19,125 of the cells flops, and the routed
layout holds 99,458 standard cells, because the layout adds cells that the
netlist does not have. The routed layout of the release run
(runs/release_1_0) is broken down below.

==============================================  ==========
Cells of the routed layout                      Count
==============================================  ==========
Synthesized cells kept by the layout            91,923
Clock tree, SRAM leaf and feed buffers          958
Hold buffers                                    107
Timing and electrical repair buffers            6,127
Tie cells                                       343
Standard cells placed                           99,458
Well taps                                       6,648
SRAM macros                                     10
==============================================  ==========

Release 1.1 keeps that layout and changes it by ECO. The ECO adds 809 cells
and removes 92, so its layout holds 100,175 standard cells, and the patched
RTL synthesizes to 91,924 cells with 19,226 flops (runs/eco_01). The ECO's
cells come from the patch's cones and registers (667), buffers for tapped
nets, ports and clock leaves, and repair.

The synthesized count is the function itself. Scan replaces flops in place
and adds no cell, and repair removes or replaces 1,249 synthesized cells.
The clock tree, the hold and repair buffers, the tie cells and the well taps
come from the layout, and fill cells are not counted. The count moves by
about 3% between syntheses of nearly equal RTL, because synthesis maps
adders differently (runs/stage_02). No logic is added or removed to move
either figure.

The channels set a floor on the width. Five macros and three channels of at
least 16.2 um need W >= 166.25 + 3 x 16.2 = 214.85 um, a core of
57,702 um2. Below 35,775 um2 of synthesized area (7,845 um2 of cells) the
outline is therefore set by the channels, and the utilization falls below
0.62.

7.2 SRAM rows
-------------

The ten macros form two rows of five, one along the north edge and one along
the south edge of the core, with the logic band between them. Slot k of the
line store is the pair of macros in column k. The low half is in the north
row and the high half in the south row, so the half select of slot k sits in
the band between them.

Each macro has its 523 signal pins on M4 along one 84 um edge. Read data
takes the 37 um of that edge nearest the band, write data lies 40 to 77 um
from the band, and address, write enable, chip enable and clock lie at the
far end, 79 to 84 um from it. North macros are placed in R0 or MY and south
macros in MX or R180, which puts the read data next to the band in both rows.
Pin edges are paired across shared channels. Every macro has a halo of
1.08 um.

The macro columns of the fixed outline are listed below (x from the
core's west edge, from the placed layout).

========  ====================  =======  =======  ========  =======
Column    x (um)                North    South    Pin edge  Channel
========  ====================  =======  =======  ========  =======
0         0.000 to 33.250       MY       R180     east      A
1         57.442 to 90.692      R0       MX       west      A
2         107.000 to 140.250    R0       MX       west      C
3         140.250 to 173.500    MY       R180     east      B
4         197.692 to 230.942    R0       MX       west      B
========  ====================  =======  =======  ========  =======

The south row spans y = 0 to 84 um and the north row y = 204.888 to
288.888 um, which leaves the band 120.888 um. Columns 2 and 3 abut back to back. The single channel C lies next
to the middle of the core so that ``clk`` can enter there (section 7.5).

7.3 Channels and escapes
------------------------

Channels A and B are each shared by two pin edges and carry 1,046 escapes in
each row. Channel C serves one pin edge and carries 523. Channel C is held at
the least width that gives 14 um rows inside the two halos (14 + 2 x 1.08 um
and a site on each side, rounded up to the site), and A and B take the rest of
W - 166.25 um in equal parts, rounded down to the site.

The channels of the fixed outline and their vertical track counts are listed
below.

========  =====================  ========  =========  ========  =====  =====  =====
Channel   x (um)                 Width     Row width  Escapes   M3     M5     M7
========  =====================  ========  =========  ========  =====  =====  =====
A         33.250 to 57.442       24.19 um  22.03 um   1,046     672    504    378
C         90.692 to 107.000      16.31 um  14.15 um   523       453    339    254
B         173.500 to 197.692     24.19 um  22.03 um   1,046     672    504    378
========  =====================  ========  =========  ========  =====  =====  =====

A shared channel cannot carry its escapes to the band. M3 serves the
channel's own cells, and M5 and M7 together give 882 tracks against 1,046
escapes even if every track were free. The escapes therefore leave the pin on
M4, rise to M5 and M6 in a strip beside the pin edge, and return over their
own macro, which blocks only M1 to M4, to reach the band on M5 to M7.

Over one macro (33.25 um) there are 692 M5 and 519 M7 tracks, 1,211 in all.
The supply via stacks under the M9 straps (section 8.1) take about 15% of
them, which leaves about 1,030 for the macro's 523 escapes (51%). South
column 2 also carries the APB and reset pins, 607 in all (59%). M6 gives
1,312 horizontal tracks over the 84 um height, against the 523 steps back
from the channel (40%).

No supply via stack below M8 is placed within 6 um of a pin edge on the
macro side, so the escapes' M5 to M6 vias have a clear strip there. On the
channel side the strip is 1.2 um wide and a stack's center stays 2 um from
the edge, because the channel rails end at the halo and need a stack near
their ends (section 8.1). Most escapes climb from M4 to M5 within the halo.

Channel rows are at least 14 um wide, so every row gets its taps. Soft
blockages keep the placer's logic out of the channels, which then take only
taps, buffers (the SRAM inputs' hold buffers among them) and the SRAM clock
leaf buffers. The leaf buffers sit beside each macro's clock pin at the far
end of its pin edge. The SRAM inputs need 50 ps of hold at every corner.
The plan first allowed about five buffers for each of a macro's 267 inputs,
about 97 um2 a macro. With the SRAM clock pins at the mean register arrival
(section 6.5) the paths meet it with the wire and logic they have, and the
layout of run hold_01 held 5 hold buffers at SRAM inputs in all.

7.4 Logic band
--------------

The data flow runs west to east along the band. The stripe controller and
input stage sit at the west edge, next to the pixel inputs. The line-store
control, the read data registers, the half selects and the column sums sit
below the macro columns, near the macros whose read data they take. The row
sums and the solver fill the middle, and reconstruction and the output
register sit at the east edge, next to the pixel outputs. The root clock gate
sits on the first band row above channel C, and the register file and the
handshakes sit in the south part of the band near the APB pins.

7.5 Pins
--------

Pixel pins are centered on the band on the west and east edges. APB, clock,
reset and scan pins are on the south edge and reach the band over the south
macros on M5 to M7. ``clk`` sits at the south mouth of channel C, the channel
nearest the middle, because a pin in the middle of the south edge would lie
under a macro, with no room for a buffer near it.

The pins of the fixed outline are placed as below (core coordinates, pins
on the die edge). The Leopon-HRU Integration Notes, section 4, list each
group's position in die coordinates.

===========================  =====  =====  ============================================
Ports                        Count  Layer  Position
===========================  =====  =====  ============================================
Pixels in and ``in_ready``   101    M4     west edge, 0.384 um pitch, centered at
                                           y = 144.5 um (38.8 um span)
Pixels out and               117    M4     east edge, 0.384 um pitch, centered at
``out_ready``                              y = 144.5 um (44.9 um span)
``clk``                      1      M5     south edge, x = 98.9 um, the middle of
                                           channel C
Scan                         34     M5     south edge, 0.384 um pitch, ending 7 um
                                           west of ``clk``
``rst_n``, ``pclk``,         84     M5     south edge, 0.384 um pitch, from 7 um
``presetn`` and APB                        east of ``clk``, over column 2
===========================  =====  =====  ============================================

7.6 Layers
----------

Signals, clocks included, use M1 to M7. M8 and M9 carry only the power
straps. Over the macros, signals use M5 to M7.

8. Power
========

8.1 Grid
--------

The block has one supply, VDD, and its ground, VSS. The standard-cell rails
are the followpins on M1 and M2, which are joined by V1 cuts along their whole
length. Above them the grid has straps on M8 and M9 only, so M3 to M7 stay
free for signals apart from the via stacks.

The grid is listed below (core coordinates).

=======  ===========  =======  ============  ==========================================
Layer    Direction    Width    Pitch         Position
=======  ===========  =======  ============  ==========================================
M1, M2   horizontal   18 nm    0.54 um       followpins on every row boundary
M8       horizontal   6 x 0.1  10.8 um       VDD group at y = 5.4 + 10.8k, VSS
                      um                     group at y = 10.8 + 10.8k
M9       vertical     1.6 um   5.4 to 6.0    VDD and VSS alternating, lattice set
                               um a net      on the outline; on the fixed outline
                                             VDD at x = 0.81 + 5.46k, VSS at
                                             x = 3.54 + 5.46k
=======  ===========  =======  ============  ==========================================

Each M8 strap is a group of six 0.1 um fingers, 0.27 um apart, that lie in
the gaps between rails and touch none. A solid 1.6 um strap on M8 lies over
rails of both nets, since M8 runs parallel to them, and would cut the other
net's via stacks. The fingers let every rail rise to M9 between them, and
they join M9 at every crossing of their net.

The M9 straps form one lattice in which the nets alternate. Straps of the
two nets are at least 1.1 um apart, just over the 1.0 um that the rules ask
between long M9 edges, so a net has a strap every 5.4 um or more. The flow
picks the lattice's pitch, up to 6.0 um a net, and its offset so that every
rail end, at a channel or at a core edge, has a stack of each net as near as
possible, and it fails when a rail end lies more than 4.8 um from a stack of
its net or two stacks along a rail are more than 9.6 um apart. The fixed
outline (core 231.066 x 288.900 um) gets a strap every 2.73 um from
x = 0.81 um, 43 of VDD and 42 of VSS, and every rail end lies within 4.7 um
of a stack of its net. The M8 groups are unchanged.

Every rail rises from M2 to each M9 strap of its net that crosses it, so a
rail meets a stack of its net every 5.46 um. A stack holds at most four cuts
on each via level (V5 has one), because the rules limit an M5 pad to 480 nm
and an M7 pad to 640 nm across the layer's direction. M8 and M9 are joined at
every crossing of the same net.

Each SRAM has 110 VDD and 110 VSS straps on M4 (0.096 um wide, 0.768 um
pitch), which run across the whole macro. They are joined to every M9 strap
of their net that crosses the macro by stacks from M4 to M9. Over the macro
rows and their channels, no stack below M8 is placed within 6 um of an SRAM
pin edge on the macro side, or with its center within 2 um of the edge on
the channel side (section 7.3). The band's rows keep every stack. With the
columns of section 7.2, every macro keeps at least four stack columns of each
net outside those strips. Cut pitches on M6 to M9 are set explicitly, because the default
via arrays there break the kit's via spacing rules.

8.2 Static drop
---------------

The static drop is limited to 2.5% of the supply on each rail, VDD and VSS
separately. At the typical corner, where power is analyzed, that is 17.5 mV
of 0.70 V.

The power taken for the drop is the workload's power on the final netlist,
plus 3 mW for each SRAM macro, which the sign-off command adds to the power
that the macro's Liberty view gives. The view charges 2.69 pJ for every clock
cycle of the macro (3.8 mW at 1.41 GHz). With each macro gated by its own
access enable, five of the ten macros are clocked in each advance (four reads
and one write), so a macro averages 1.9 mW from its view and 4.9 mW in all,
49 mW for the ten. Over 2,793 um2 this is 1.75 W/mm2, and 2.4 W/mm2 for a
macro clocked in every cycle.

The feed points are those of the SoC grid on the M9 straps, given in the
Leopon-HRU Integration Notes, section 5. VDD and VSS are fed every 50 um along
every M9 strap, and sign-off analyzes the drop with exactly these points.

The first grid, with rails on M1 alone and a stack of each net every
21.6 um, was estimated by hand at 3.5 mV per W/mm2 and measured by sign-off
at 116 mV (16.6%) worst on VDD, with an average of only 3.6 mV. The M1 rails
are about 70 ohm/um, not the 27 ohm/um of the estimate, and the pin-edge
keep-out strips reached into the band's edge rows and took their stacks.
The next grid, with rails on M1 and M2, a strap of each net every 5.4 um
and strips over the macro rows only, measured 7.5 mV (1.07%) on VDD
and 8.5 mV (1.21%) on VSS at 112 mW (runs/pdn_02). That grid kept every
stack 6 um from a pin edge on both sides, so the channel rails ran without a
stack over their last 6 to 10 um, where the SRAM hold buffers and pin
drivers are placed, and the drop followed placement: 1.08% at signoff_02 and
2.09% at signoff_03. The grid of section 8.1 measured 5.8 mV (0.83%) on VDD
and 10.3 mV (1.48%) on VSS at 113 mW, with the flow of commit c3a1208 on
the netlist of commit e38622c (runs/pdn_03). Its worst point is the VSS rail end at the mouth of channel C,
4.1 um from its last stack. The SRAM power in these figures rests on the
macro's typical-only view and is an estimate.

9. Sign-off targets
===================

Every target of this specification is measured either by the sign-off command
or by one of the project's own scripts, as listed below. The sign-off checks
are named as the command names them, and each project script is a make
target that fails on a miss or when it cannot run.

.. list-table::
   :header-rows: 1
   :widths: 34 24 42

   * - Target
     - Limit
     - Measured by
   * - Results bit-exact to the reference model
     - every pixel
     - sign-off ``bench``, and ``gatesim`` on the netlists
   * - Throughput
     - at least 1.986 pixels a cycle
     - sign-off ``goals`` (workload run of the testbench)
   * - Latency, the same for every pixel
     - 36 cycles at most
     - sign-off ``goals``, and the testbench checks that it is constant
   * - Core clock setup at SS
     - 709 ps, 21 ps uncertainty, 5% OCV
     - sign-off ``slack``, ``sdc`` and ``corners``
   * - Hold at SS and FF
     - 8 ps uncertainty, 5% OCV
     - sign-off ``slack``
   * - SRAM derate
     - 10% on the typical-only view
     - sign-off ``sdc``
   * - APB clock and shift mode
     - 10 ns in ``func``, 5 ns for both clocks in ``shift``
     - sign-off ``slack`` and ``sdc``
   * - Pixel port budgets
     - 320 ps in, 285 ps out, from the mean arrival
     - sign-off ``sdc``
   * - APB port budgets
     - 5 ns each way in ``func``
     - sign-off ``sdc``
   * - Shift port budgets
     - 2,500 ps each way
     - sign-off ``slack`` in ``shift`` (the project's shift constraints)
   * - Port drivers and loads
     - ``BUFx2_ASAP7_75t_R``, 4 fF
     - sign-off ``sdc`` and ``electrical``
   * - Port register skew
     - 30 ps from the mean
     - sign-off ``clocks``
   * - Clock slew at clock pins
     - 60 ps at the typical corner
     - sign-off ``clocks``
   * - Clock skew and insertion, SRAM clock pins included
     - section 6.5
     - project script: clock report (``make clock-report``)
   * - Clock path transition, from release 1.1
     - 100 ps at every corner (section 6.5)
     - project script: clock report, with the ECO constraints
   * - Crossings and resets bounded, exceptions with reasons
     - every crossing listed
     - sign-off ``crossings``, ``constrained`` and ``exceptions``
   * - Stage balance
     - every datapath stage within 70 ps of the worst, SRAM and port stages
       aside
     - project script: stage slack table (``make stage-slack``)
   * - Fanout of ``adv`` and mode select registers
     - 32 loads at most
     - project script: fanout check (``make fanout``)
   * - Vt mix
     - SLVT at most 28% of cells
     - project script: Vt count (``make vt-share``)
   * - Idle power
     - standard-cell power at most 15% of full load
     - project script: idle power from the idle and full-load windows of
       the workload run (``make idle-power``)
   * - Outline and utilization
     - height 1.25 x width, 0.62 starting utilization
     - project script: floorplan check (``make floorplan-check``), and the
       die area of at most 67,900 um2 in the sign-off ``goals``
   * - Pin sides, macro orientation, keep-outs, channel rows
     - sections 7.2 to 7.5
     - project script: floorplan check (``make floorplan-check``)
   * - Routing layers
     - signals on M1 to M7, power on M8 and M9
     - sign-off ``routing``, and the floorplan check for the
       settings
   * - Scan chains
     - 16 chains, 15 on ``clk`` and 1 on ``pclk``
     - floorplan check for the chains, and a scan shift simulation through
       every chain (``make scan-sim``)
   * - No unknown control output after reset
     - every control output
     - project script: four-state reset simulation (``make reset-sim``)
   * - Static IR drop
     - 2.5% on each rail, 3 mW added for each SRAM
     - sign-off ``power`` and ``ir`` at the feed points of the Leopon-HRU
       Integration Notes, section 5
   * - Placement, taps, macros and grid
     - legal, every cell within 30 um of a tap
     - sign-off ``placement``, ``macros`` and ``grid``
   * - Routing, DRC and LVS
     - no violation, no class of error beyond a stock block's
     - sign-off ``routing``, ``antenna``, ``drc`` and ``lvs``
   * - Netlist equal to the RTL
     - proved
     - sign-off ``equiv`` and ``rtl``
   * - Cell count
     - 1.5 times the setting at most
     - sign-off ``size``
   * - Coverage and mutants
     - the command's bars
     - sign-off ``coverage`` and ``mutants``

10. Speed grade at 1.5 GHz
==========================

10.1 Grade
----------

Release 1.3 is a faster grade of the block for a premium part. It has the
function of release 1.1 and closes it at 666 ps (1.50 GHz) at SS, 0.63 V,
100 C, with the margins of section 6.2: 5% on-chip variation, 21 ps of setup
uncertainty and 8 ps of hold uncertainty. Hold is closed at SS, TT and FF.
The number 1.2 stays with ECO 2, which is not made. The grade has its own
sign-off configuration, ``hru_1500``, and is built by ``make grade``, its
views by ``make grade-views`` and its sign-off by ``make signoff-grade``.

The figures that follow from the period are compared with release 1.1's
below.

==========================================  ================  ================
Figure                                      Release 1.1       Release 1.3
==========================================  ================  ================
Core clock period at SS                     709 ps            666 ps
Input window inside the block               368 ps            325 ps
Output window inside the block              403 ps            360 ps
Root gate enable path at the 350 ps cap     320 ps            277 ps
Reset input and crossing bounds             709 ps            666 ps
Port register skew                          30 ps at most     30 ps at most
SRAM power added for the static drop        3.0 mW a macro    3.2 mW a macro
SLVT cells                                  28% at most       28% at most
Idle standard-cell power, of full load      15% at most       15% at most
Throughput at 1.986 pixels a cycle          2.8 Gpixel/s      3.0 Gpixel/s
Latency                                     36 cycles         36 cycles
==========================================  ================  ================

The period is the longest whole number of picoseconds that reaches
1.50 GHz. The neighbours keep their budgets of 320 ps in and 285 ps out
(section 6.6), so the windows inside the block are 666 - 320 - 21 = 325 ps
and 666 - 285 - 21 = 360 ps, 43 ps less than before on each side. The
insertion cap of 350 ps at SS stays (section 6.5), and a register that drives
the root gate's enable has 666 - 21 - 1.05 x 350 = 277.5 ps, taken as 277 ps,
for clock-to-output, enable logic and gate setup, where the same sum gave
320 ps at 709 ps.

The functional constraints bound the reset inputs and the crossings between
``clk`` and ``pclk`` at one core period, now 666 ps, and give that as their
reason. A path so bounded settles within one ``clk`` period, which the edge
counts of the Leopon-HRU Interface Specification (sections 4.4, 5 and 6.5)
take. A bound left at 709 ps would let a crossing land one ``clk`` edge
later than those counts.

The port register bar is 5% of the period or 30 ps, whichever is smaller
(section 6.5). 5% of 666 ps is 33.3 ps, so 30 ps still applies. The 3 mW
that sign-off adds to each SRAM macro for the static drop (section 8.2) was
set at 709 ps and scales with the clock to 3 x 709 / 666 = 3.2 mW. The SLVT
share and the idle power are measured on the grade's layout, with both
windows of the workload run at 666 ps, so the idle and full-load figures are
those at 1.5 GHz. Throughput and latency are counted in cycles and keep
their limits of section 9, so 1.986 pixels a cycle is 3.0 Gpixel/s at
1.5 GHz and 36 cycles are 24.0 ns. Every other target of section 9 applies
to the grade unchanged.

10.2 Changes from release 1.1
-----------------------------

The grade is made on the routed layout of release 1.1 and changes the items
below:

* the period of ``clk`` in ``func``, 666 ps in place of 709 ps;
* the Vt of cells off the clock network on paths that fall short at
  666 ps. Each such cell takes its faster twin at its own size (RVT to LVT,
  LVT to SLVT), with the same pins and outline, so no cell is added, removed
  or moved and no wire changes. No hold buffer can be added, so a swap that
  breaks hold at any corner is not kept;
* the functional constraints, which the grade has in its own file
  (``constraints/hru_1500_func.sdc``) with the period and bounds of
  section 10.1 and release 1.1's arrangement otherwise.

Everything else is that of release 1.1:

* the function (the RTL with the ECO 1 change, checked by the same
  testbench) and the netlist's instances and connections;
* the outline, a core of 231.066 x 288.900 um and a die of 67,883 um2
  against the limit of 67,900 um2;
* the pins, the macro placement and the power grid (sections 7.2, 7.5 and
  8.1);
* the clock tree, whose buffers and gates keep their masters and wires. A
  register that takes a faster twin changes the load on its leaf slightly,
  so insertion and skew are measured again on the grade's layout;
* ``pclk`` at 10 ns, both clocks at 5 ns in ``shift``, and the modes;
* the port budgets of the neighbours, 320 ps in and 285 ps out on the pixel
  ports and 5 ns each way on APB.

The measured figures of the grade's layout are given in the targets table of
the README and in the Leopon-HRU Per-Stage Slack Table, 1.5 GHz Grade.
