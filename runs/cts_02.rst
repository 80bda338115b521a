==============================================
cts_02: SRAM clock branch at the register mean
==============================================

1. Run
======

The tree stage was changed and the whole flow was run again on the netlist
of commit e38622c (``make flow``, 6 threads). The new layout is that of the
flow of commit 8760780 on that netlist. The branch was then rebased onto
later RTL, whose layout is given in run hold_01, section 6. The clock report
(``make clock-report``, every mode and corner) and
``signoff run signoff/hru.toml --only slack,electrical,clocks -j 3`` were run
on main's layout and on the new one. The SRAM path slack below was timed on
sign-off's parasitics at SS and FF.

2. Cause
========

The ten macro gates (``u_gate`` in each ``hru_sram``, the driver of the net on
each macro's ``clk`` pin) stayed where placement had put them in the band.
The tree builder saw each gate as a sink and clocked it like a register, and
the gate then drove a wire of up to 80 um to the leaf buffer beside the pin.
Gate, wire and leaf buffer came on top of the register arrival. On main's
layout, for example::

   258.05 ^ clkbuf_leaf_9__3838_/Y (BUFx12_ASAP7_75t_L)
   336.45 ^ clkbuf_leaf_23__3838_/Y (BUFx4_ASAP7_75t_L)
   385.88 ^ u_line.u_slot1_lo.u_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
   474.27 ^ u_line.u_slot1_lo.u_macro__clk_leaf_buffer/Y (BUFx4_ASAP7_75t_L)

The read paths lost that time, and the write, address and enable paths had to
be padded by as much for the macro's 50 ps hold time. The worst write path at
SS carried eight hold buffers, about 300 ps of delay.

3. Target
=========

The target, the mean register arrival within 30 ps at every corner, is
derived in section 6.5 of the specification from the figures below (sign-off
parasitics, worst over the ten macros).

==============================  ================  ================
Figure                          Before (e38622c)  At the mean (new)
==============================  ================  ================
SRAM pin offset at SS           +82 to +129 ps    -6 to +26 ps
SRAM pin offset at FF           +41 to +72 ps     -6 to +21 ps
Read setup slack at SS          +209.0 ps         +304.2 ps
Read hold slack at FF           +210.6 ps         +162.3 ps
Write setup slack at SS         +29.6 ps          +93.7 ps
Write hold slack at FF          +26.2 ps          +8.8 ps
Hold buffers at SRAM inputs     1,205             5
==============================  ================  ================

4. Change
=========

The gates are found by query, as the driver of each macro clock net, and the
macro pins are taken off them for the build as before. Once the tree stands,
each gate moves into the channel beside its leaf buffer, and a feed buffer of
its own (``*__clk_feed_buffer``) drives the long wire from the band to the
gate. The feed buffer stands beside the driver of a net of the gated tree. The
nets are ranked by their arrival plus an estimate of the wire, and the twelve
best are each tried with every clock buffer size and timed on placement
parasitics. The one that lands the pin nearest the register mean at SS is
kept. A feed buffer keeps the long wire off the tree's own nets: hung on a net
of the tree directly, a gate's wire slowed the whole tree below that net,
which moved the other macros' pins by up to 100 ps.

Gates moved before the build, or left off it, changed the tree builder's
result (1,104 to 1,169 buffers and 339 to 363 ps of latency against 939
buffers and 321 to 350 ps), so the gates stay in place until the tree is
built.

5. Results
==========

The figures of the clock report (func, the layout tool's extraction) and of
sign-off are listed below.

=================================  ================  ================  ========
Figure                             e38622c           New flow          Limit
=================================  ================  ================  ========
SRAM pin offset, SS                115.0 ps          17.3 ps           30 ps
SRAM pin offset, TT                81.9 ps           15.6 ps           30 ps
SRAM pin offset, FF                62.9 ps           14.5 ps           30 ps
Register insertion at SS           336.0 ps          343.3 ps          350 ps
Port register offset, SS           19.7 ps           21.3 ps           30 ps
SRAM leaf buffer to pin            2.0 um            2.0 um            20 um
Clock report runs passed           0 of 6            6 of 6
=================================  ================  ================  ========

Sign-off's ``clocks`` check passed on the new layout (run hold_01, section 4).

6. Not run or open
==================

* The feed is chosen on placement parasitics. After routing the pins sit
  later against the registers than at the tree stage, by up to 25.5 ps at SS
  on sign-off's parasitics (17.3 ps in the clock report, which extracts with
  the layout tool), close to the 30 ps bar. A feed corrected on extracted
  parasitics in the route stage was not tried.
* The read paths' hold slack at FF fell from 210.6 to 162.3 ps, as expected
  from the earlier clock.
* The tree stage database (``4_cts.odb``) reads 353 ps of register insertion
  at SS on placement parasitics, over the 350 ps bar that the clock report
  holds the routed layout to; main's read 345 ps.
