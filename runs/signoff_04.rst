=============================================================
signoff_04: sign-off after the clock, hold and grid changes
=============================================================

1. Run
======

``signoff run signoff/hru.toml -j 8 --record`` judged the layout that
``make flow`` built at commit 42977d1: the RTL with the constant registers
removed and the s24/s25 and s07/s08 moves (runs/stage_02), the SRAM clock
pins at the register mean and the scan chains stitched along the leaf nets
(cts_02, hold_01), the flow's extraction made as sign-off's (extract_01),
and the power grid's M9 lattice (pdn_03). It took 31m54s of wall time and
rewrote ``runs/signoff.csv``. The verdict was::

   SIGNOFF FAIL hru (not signed off): 28 passed; failed: structure; not
   applicable: frozen, antenna, levels, faults, record

The one failure::

   fail constant_output: 1 constant outputs not listed under [[allow]]
   what = "constant_output": apb_rdata[31]

``apb_rdata[31]`` became a constant when the read data register dropped the
bit that no register sets. It is now listed as an allowed constant output
with its reason (design review, finding B1). The layout itself needs no
change for it.

2. Figures
==========

The main figures are listed below against signoff_03.

================================  ================  ================
Figure                            signoff_03        signoff_04
================================  ================  ================
Setup slack, func, SS             +18.8 ps          +15.2 ps
Hold slack, FF                    +8.1 ps           +0.6 ps
Hold slack, SS / TT               not recorded      +9.9 / +7.4 ps
Setup slack, shift, SS            +1,607.0 ps       +1,535.1 ps
Clock latency at SS               319 ps            321 ps
Clock skew                        26.5 ps           32.3 ps
Port register skew                8.7 ps            11.9 ps
Clock slew at TT                  27.9 ps           32.5 ps
Static drop, worst rail           2.09%             1.09% (7.6 mV)
Power (workload, TT)              110.7 mW          108.7 mW
Synthesized cells                 91,030            92,925
Placed standard cells             105,478           98,992
Cell area                         16,159 um2        15,587 um2
Die                               67,883 um2        67,883 um2
Mutants caught                    25 of 30          27 of 30
================================  ================  ================

Both placed counts are standard cells without taps, fill and macros. The
count fell by 6,486 although synthesis gave 1,895 more cells, mostly because
the hold buffers went from about 5,300 (cts_01, route_02) to 97 (hold_01).

The worst hold path at FF runs from the ``in_g[23]`` port to
``u_stripe.g_s01[23]`` with +0.6 ps. The flow read +0.61 ps there with its
1 ps of added hold uncertainty, so the flow was 1.0 ps optimistic, as
extract_01 measured, and the added uncertainty took it up exactly.

The own checks on the same layout gave: stage slack PASS with the largest
stage 65.0 ps above the worst (s06), SLVT 5.48% of 98,992 cells, fanout at
most 25 loads (``u_stripe.adv_bus_q[0]``), clock report PASS in every mode
and corner (SRAM clock pins within 19 ps of the register mean), floorplan
check PASS, idle standard-cell power 2.59% of full load (1.46 against
56.55 mW at TT).

3. Not run or open
==================

* The hold margin at FF is 0.6 ps. The flow's error against sign-off is
  about 1 ps and systematic on this path type; the margin derived from it
  covers it with nothing to spare.
* Paths and power through the SRAMs rest on the macro's typical-only view
  and are estimates.
