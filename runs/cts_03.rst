==============================================
cts_03: SRAM clock feeds on the released RTL
==============================================

1. Failure
==========

The first release run (commit d49e403) built the layout of the rebalanced
RTL with the SRAM feed search of cts_02, and the clock report failed at SS
in both modes::

   MISS clk SRAM clock pin u_line.u_slot0_lo.u_macro/clk arrives 41.1 ps from the register mean
   FAIL clock-report: 1 misses at SS in func

The SRAM clock pins were 41.1 ps (SS), 28.5 ps (TT) and 22.0 ps (FF) from
the register mean at worst, against 30 ps (specification, section 6.5).

2. Cause
========

The tree stage picks each macro gate's feed from the twelve nets of the
gated tree that its wire estimate ranks best, and times each with three
buffer sizes. On this netlist the best of the twelve already landed late at
the tree stage: 366.5 ps for ``u_slot0_lo``, 370.2 ps for ``u_slot3_hi`` and
377.0 ps for ``u_slot4_hi``, against a target of 345.2 ps. The estimate
ranks nets by distance and arrival, and the early second-level net that
serves the far macros best ranked below twelfth for them. Routing then added
about 20 ps to the far macros.

3. Trials
=========

Two changes were tried, each from the same placed layout.

* The feed buffer was also tried halfway between its driver and the gate.
  Every macro then chose the root gate's own net, which took ten more
  loads, and the tree stage read 365 to 437 ps at the SRAM pins and a setup
  TNS of -1,263 ps. The change was dropped.
* The search takes the 40 best-ranked nets instead of 12 (``sram_feed_trials``).
  Every macro then chose the second-level net ``clknet_0__3835_``, and the
  tree stage read 341.9 to 355.4 ps. The routed layout passed the clock
  report in every mode and corner.

4. Results
==========

The figures of the two routed layouts (clock report on the flow's
extraction, other checks as named) are listed below.

================================  ===============  ===============  ========
Figure                            12 trials        40 trials        Limit
================================  ===============  ===============  ========
SRAM pin offset, SS               41.1 ps          24.4 ps          30 ps
SRAM pin offset, TT               28.5 ps          14.9 ps          30 ps
SRAM pin offset, FF               22.0 ps          -11.2 ps         30 ps
Port register offset, SS          not kept         16.5 ps          30 ps
Flow setup slack, SS              +15.0 ps         +15.3 ps         0
Flow hold slack                   +3.4 ps          +2.5 ps          0
Stage spread (stage-slack)        56.7 ps          56.8 ps          70 ps
SLVT share                        5.99%            5.49%            28%
================================  ===============  ===============  ========

The stage table, fanout and floorplan checks passed on the new layout. The
sign-off checks were left to the second release run.
