=========================
cts_01: first clock tree
=========================

1. Run
======

``make cts`` built the tree of the placed design (18,926 ``clk`` sinks, 283
``pclk`` sinks) with LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12``), clock
wires estimated on M5, and clusters of 24 sinks. The ten SRAM clock pins were
taken off their gates before the build and hung behind a ``BUFx4`` leaf
buffer each afterwards. The constraints were then read again with the tree
built, so that port budgets count from the mean arrival, and setup (SS) and
hold (SS and FF, both Liberty sets with the SRAM view in each) were repaired.
No bound on skew was given to the tree builder, since the option is not one
of OpenROAD's.

2. Results
==========

The tree and the repair of this run are listed below (placement parasitics).

==============================  ====================  ====================
Item                            Placed (ideal clock)  After tree and repair
==============================  ====================  ====================
``clk`` latency (tree summary)  ideal                 320.1 to 344.2 ps
``clk`` skew (tree summary)     ideal                 24.1 ps
Earliest ``clk`` register pin   ideal                 173.7 ps
Largest register clock slew     ideal                 37.6 ps
``pclk`` latency                ideal                 138.9 to 141.8 ps
SRAM clock pin latency          ideal                 488.5 to 497.2 ps
SRAM leaf buffer to pin         none                  1.8 to 2.0 um
Worst setup slack (SS)          +18.1 ps              +8.5 ps
Worst hold slack (SS and FF)    not timed             +5.6 ps
Setup TNS                       0                     0
Hold buffers                    none                  3,020
Cell area                       43,498 um2            43,848 um2
==============================  ====================  ====================

The tree builder's summary::

   [INFO CTS-0901]  Latency 320.1 - 344.2 ps, skew 24.1 ps, largest slew at a register 37.6 ps, wire 34610 um

3. Open points
==============

* The SRAM clock pins are clocked about 150 ps after the registers. The
  macro gates stay in the band where placement put them, up to 80 um from
  the far end of the pin edge, and the wire from each gate to its leaf buffer
  is not balanced against the tree. The read paths out of the SRAMs lose
  that time and the write paths gain it. Moving each gate into the channel
  beside its leaf buffer, and balancing the SRAM branch, is the next step.
* The tree builder's summary (24.1 ps of skew) and ``report_clock_latency``
  (173.7 ps at ``u_line.g_read[5].data_s04[112]``) disagree by far, so the
  register spread is not known from this stage. The sign-off ``clocks``
  check measures it.
* Port register arrivals against the mean were not measured by this stage.
  The sign-off ``clocks`` check gives them (route_01).
* The worst hold figure is the worst over both corners, as the repair reads
  them in one session. Sign-off times each corner alone.
