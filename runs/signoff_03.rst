===================================
signoff_03: sign-off of the frozen RTL
===================================

1. Run
======

``signoff run signoff/hru.toml -j 8 --record`` judged the layout that
``make flow views`` built at commit b8af207 from the frozen RTL of commit
a8065e0 (eight s34 mode copies). It took 29m21.452s of wall time and rewrote
``runs/signoff.csv``. The verdict was::

   SIGNOFF OPEN hru (not signed off): 28 passed; open: mutants; not
   applicable: frozen, antenna, levels, faults, record

The only open check is the mutants' (25 of 30 caught, bar 26), whose
survivors and reasons stand in ``signoff/pending``. Paths and power through
the SRAMs rest on the macro's typical-only view and are estimates.

2. Figures
==========

The main figures are listed below.

================================  ====================
Figure                            Value
================================  ====================
Setup slack, func, SS             +18.8 ps
Hold slack, worst                 +8.1 ps
Setup slack, shift, SS            +1607.0 ps
Clock latency at SS               319 ps
Clock skew                        26.5 ps
Port register skew                8.7 ps
Clock slew at TT                  27.9 ps
Static drop, worst rail           2.09% (14.6 mV)
Power (workload, TT)              110.7 mW
Synthesized / placed cells        91,030 / 105,478
Core                              231.1 x 288.9 um
Die                               67,883 um2
Utilization                       66.3%
DRC markers (judged rules)        0
Router violations                 0
================================  ====================

The worst static drop rose from 1.08% (signoff_02) to 2.09% on the same grid;
the layouts differ in placement, and the limit of 2.5% still holds. The
project's own checks on this layout gave SLVT 6.17% of cells, idle
standard-cell power 2.47% of full load, at most 26 loads on an advance copy
and 20 on a mode copy, the floorplan check passed, and the stage table
showed s25 75.9 ps above the worst stage (15.0 ps), which stays open in
``signoff/pending``.
