===================================
signoff_02: second whole sign-off
===================================

1. Run
======

``signoff run signoff/hru.toml -j 8 --record`` judged the layout that
``make flow`` built at commit 34271d0 (RTL of commit 5598fd4), with the new
power grid (runs/pdn_02), the route stage that repairs on extracted
parasitics (runs/route_02) and the balanced stages (runs/stage_01). It took
31 min 17 s. The verdict was::

   SIGNOFF FAIL hru (not signed off): 24 passed; failed: ir, drc, slack,
   electrical, record; open: mutants

Every failed item was a pending row under which nothing failed any more,
for example::

   fail pending/drop/VDD: nothing fails under the pending row hru:ir:drop/VDD: remove the row
   fail pending/hold/func/FF: nothing fails under the pending row hru:slack:hold/func/FF: remove the row
   fail pending/rule/M7.W.2: nothing fails under the pending row hru:drc:rule/M7.W.2: remove the row

so the drop, DRC, hold and slew misses of signoff_01 are closed, and those
rows were removed. The mutants stay open at 25 of 30.

2. Figures
==========

The figures of the two whole runs are compared below.

================================  ==============  ==============
Figure                            signoff_01      signoff_02
================================  ==============  ==============
Setup slack, func, SS             +20.2 ps        +20.5 ps
Hold slack, worst (FF)            -1.9 ps         +7.3 ps
Slew misses                       52              0
Static drop, worst rail           16.6%           1.08% (7.6 mV)
DRC markers (judged rules)        2,985           0
Clock skew                        31.2 ps         25.2 ps
Port register skew                11.1 ps         6.4 ps
Clock slew at TT                  27.9 ps         33.9 ps
Power (workload, TT)              112.2 mW        112.6 mW
Synthesized cells                 91,364          90,605
Placed cells                      104,801         107,490
Die                               67,804 um2      67,773 um2
Mutants caught                    25 of 30        25 of 30
================================  ==============  ==============

The project's own checks on the same layout gave SLVT 14.5% of cells,
idle standard-cell power 2.76% of full load, every datapath stage within
61.9 ps of the worst, and 36 loads on three s34 mode copies, which were
cloned again in the RTL (commit a8065e0).
