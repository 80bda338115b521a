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
``in_eof`` the last pair of the frame. Results leave on the output stream in
the same order and with the same pairing. ``out_sof``, ``out_eol`` and
``out_eof`` mark the output pairs of the frame's first center, of each line's
last center pair and of the frame's last center pair.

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

The pipeline takes one *advance* for each input pair, for each pad slot and for
each flush slot:

* After the last pair of every line the stripe controller inserts 2/LANES pad
  advances (one with two lanes), and one more when W = 2. A pad is column pair
  p = W/2 (and W/2 + 1) and holds no pixels.
* After the last line of a frame it inserts two flush rows, rows H and H+1,
  each of W/2 pair advances and its pad. Flush rows hold no pixels.

An advance that brings pair p of row r into the input register completes
centers (r-2, 2p-2) in lane 0 and (r-2, 2p-1) in lane 1 when r >= 2 and
p >= 1 and 2p - 2 < W. Every other advance completes no center and produces no
output. Each frame of W x H pixels takes (H + 2) x (W/2 + 1) advances, one
more a row when W = 2, and gives exactly W x H / 2 output pairs.

2.3 Latency
-----------

The result of a center leaves the output register exactly 35 advances after
the advance that brought the center's completing pair (or pad, or flush slot)
into the input register. The input register is stage s01 and the output
register stage s36. With ``out_ready`` held high and no pause in the input,
advances and cycles are the same, so the result of center (y, x) is taken by
the downstream block 36 rising edges after the edge that took the pair holding
column x+2 of row y+2 (x even) or x+1 of row y+2 (x odd). That count is the
latency, 36 cycles, and it is the same for every pixel, borders included.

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
and Nb below. All three are formed exactly from the full-width sums before any
normalization.

.. code-block:: text

   D  = n*SLL - SL*SL            0 <= D < 2^32
   Na = n*SLW - SL*SW            signed, |Na| < 2^32
   Nb = SLL*SW - SL*SLW          signed, |Nb| < 2^46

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

One reciprocal serves all five quotients of a lane. It is the reciprocal of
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
model. Because 2^36 - t = 2^35 + d with |d| < 2^28, the Newton step can be
built as y0 + ((y0 * d) >> 35), which gives the same y1.

3.7 Quotients
-------------

Each quotient q = N * C / P is formed from a numerator N, a cofactor C and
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

The five quotients of a lane are listed below.

======  ===========  ==========  ===========  ==================  ==========
Name    N            Cofactor    Value        Format              Valid
======  ===========  ==========  ===========  ==================  ==========
a       Na           (mS, eS)    Na / Dp      signed 18, F = 14   D > 0
b       Nb           (mS, eS)    Nb / Dp      signed 20, F = 2    D > 0
kR      SR           (mD, eD)    SR / Sp      unsigned 18, F = 14 SW > 0
kG      SG           (mD, eD)    SG / Sp      unsigned 18, F = 14 SW > 0
kB      SB           (mD, eD)    SB / Sp      unsigned 18, F = 14 SW > 0
======  ===========  ==========  ===========  ==================  ==========

F is the number of fraction bits. Saturation applies to the magnitude, so a
saturates at +/-(2^17 - 1) and b at +/-(2^19 - 1).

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

3.9 Reconstruction
------------------

R, G, B, W and L below are the center pixel's raw values. The knee weight of a
raw value v is

.. code-block:: text

   knee(v) = min(256, (max(0, v - KNEE_START) << 8) >> KNEE_SHIFT)     0 .. 256

and a blend of a raw value toward a rebuilt one is

.. code-block:: text

   blend(raw, rec, t) = raw + ((t * (rec - raw) + 128) >> 8)

White is fitted first. Its blended value then drives the three colors:

.. code-block:: text

   Wfit = min(16383, max(0, (a*L + (b << 12) + 8192) >> 14))   if D > 0
   Wfit = W                                                    otherwise
   Wout = blend(W, Wfit, knee(W))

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
``STATUS.SOF_MISSING``. The pair that carries ``in_sof`` starts the frame as
row 0, pair 0.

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

5. Registers
============

The register map, the commit handshake and the reset behaviour are given in
the interface specification. Every setting that the core uses is a shadow
copy. The core loads its shadow copy only at a frame boundary with the
pipeline drained, so every stage of a pixel uses the settings of the pixel's
own frame.
