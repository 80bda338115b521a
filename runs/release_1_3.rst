===========================================
release_1_3: release 1.3, the 1.5 GHz grade
===========================================

1. Run
======

Release 1.3 is the 1.5 GHz grade: the Vt stage of run record grade_01 on
release 1.1's routed layout, signed off at 666 ps. Its release run read the
layout that ``make grade`` builds at commit 75511bc (final.def MD5
c755dbe6, the same file that the one-commit run of 0b83542 built), with the
grade's figures recorded in ``runs/signoff.csv`` by run signoff_07b::

   signoff run signoff/hru_1500.toml -j 10 --release

Its last check ended after 2,971 s, with::

   SIGNOFF PASS hru_1500: 31 passed; not applicable: antenna, levels, faults

Its ``goals`` check passed 8 of 8 items, the frozen bounds of commit
3da6f05 among them (2,123 cells resized, none added, removed or moved, no
net rerouted), and its ``record`` check found 21 of 21 figures within their
bounds of run signoff_07b's.

Every own check passed on the same layout in run signoff_07 (floorplan and
scan check, stage slack, fanout, SLVT share, idle power at 1.5 GHz, clock
report at SS, TT and FF in both modes, reset and scan simulations), and
``signoff/pending`` lists nothing of the grade.

2. Views
========

``make grade-views`` wrote the hand-off views of release 1.3 into
``build/grade/views/`` from the same layout, each corner of the timing
models in a session of its own:

==================  ==========  =============================================
File                MD5         Content
==================  ==========  =============================================
``hru.gds``         b7e4032e    layout with the kit's cells merged
``hru.lef``         725228c6    abstract, release 1.1's pins and outline
``hru.v``           5c73c92b    netlist
``hru_ss.lib``      e68249d3    timing model at SS, ``clk`` at 666 ps
``hru_ff.lib``      770e8c5f    timing model at FF
``hru_ss.spef``     b6623a6e    extracted parasitics (``hru_ff.spef`` equal)
``hru_func.sdc``    e26f1219    functional constraints at 666 ps, resolved
``hru_shift.sdc``   84ca8ccc    scan shift constraints, resolved
==================  ==========  =============================================

3. Figures
==========

The figures of release 1.3 are those of run record signoff_07, section 3:
setup +2.5 ps at SS, +94.0 ps at TT and +136.4 ps at FF, hold +14.4, +9.4
and +3.4 ps, insertion 344.6 ps at SS, port register skew 16.8 ps, SLVT
7.46% of cells, idle standard-cell power 3.05% of full load and 117.5 mW of
power at TT at 1.5 GHz, static drop 1.44%.

4. Not checked
==============

SRAM timing and power rest on the macro's typical-only view and are
estimates. The clock-path transition limit is judged by the project's clock
report alone. No top was timed with the views. Sign-off's ``sdc`` check
notes that the locked design description names release 1.1's functional
constraints as its flow constraints, which the grade's configuration does
not list; the grade's own file is the one its modes read.
