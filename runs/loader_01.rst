=================================================
loader_01: the checks' loader against sign-off
=================================================

1. Run
======

The project's own checks read a layout through ``scripts/load_layout.tcl``
in the layout tool. Its stage lists were compared stage by stage with
sign-off on the same layouts. Each list came from ``scripts/stage_slack.tcl``
in a session of its own for each check and corner (setup at SS, hold at SS,
TT and FF, ``func`` constraints), on ``final.odb`` with the flow's own
extraction, on 2 threads. The ECO's ``hru_eco_clock.sdc`` was read after
``hru_func.sdc`` for release 1.1. The loader of commit 74688fc gives the
*before* lists and that of commit 6dca02c the *after* lists. The layouts and
the sign-off runs are listed below. The run table holds this run as
loader_01a (release 1.1) and loader_01b (release 1.0).

=======  ===============================  ===============================
Release  Layout (``final.def``, SHA-256)  Sign-off run compared
=======  ===============================  ===============================
1.1      ECO layout, ee64c552             Whole run of ``hru_eco.toml``
                                          in views_02, PASS
1.0      Routed layout, 93ee4aad          ``hru.toml`` in the release run
                                          of release 1.1, PASS
=======  ===============================  ===============================

For every stage group of the stage table, the loader's worst endpoint was
taken with its slack, and sign-off's slack at the same pin was read from the
per-endpoint lists that sign-off writes for each mode and corner.

2. Cause
========

2.1 Order of reads
------------------

``hru_func.sdc`` counts the port delays from a reference register, the one
nearest the mean clock arrival, which sign-off's procedure picks while the
constraints are read. Sign-off reads the SPEF first. The loader read the
constraints first and the SPEF after, so the register was chosen on a clock
tree without wire delays, and its arrival on the real tree then set every
port budget. The reference registers of ``clk`` on release 1.1 are listed
below with their early and late arrival at the clock pin, as the layout tool
times them with the SPEF (ps).

======  ==========================================  =========================================  ==========================================
Corner  Loader before                               Loader after                               Sign-off
======  ==========================================  =========================================  ==========================================
SS      ``g_lane[0].u_solver.prod_l_high_s11[10]``  ``g_lane[0].u_reconstruct.keep_c_s33[7]``  ``g_lane[1].u_solver.prod_w_high_s11[20]``
        301.2 / 351.4                               301.0 / 352.6                              302.5 / 351.3
TT      ``g_lane[1].u_reconstruct.k_s30[10]``       ``u_line.g_read[7].data_s04[109]``         ``u_window.column_kept_s06[1][128]``
        223.0 / 259.2                               228.4 / 263.5                              228.3 / 263.6
FF      ``g_lane[1].u_reconstruct.keep_w_s28[10]``  ``g_lane[1].u_solver.sl_sl_high_s09[7]``   ``u_window.pair_kept_s06[110]``
        180.5 / 208.7                               186.2 / 214.2                              186.2 / 214.0
======  ==========================================  =========================================  ==========================================

The early arrival of the loader's reference was 5.8 ps ahead of sign-off's
at FF and 5.3 ps at TT, and every port input read that much less hold. At FF
this gave the -1.2 ps at ``u_stripe.w_s01[22]`` of the stage table, where
sign-off reads +4.6 ps::

   before  s01 port  hold -1.2 ps  in_w[22] to u_stripe.w_s01[22]
   after   s01 port  hold +4.5 ps  in_w[22] to u_stripe.w_s01[22]

2.2 Inputs on a shared net
--------------------------

The layout tool times the inputs of a gate that share one net as switching
together, where sign-off's OpenSTA times them one by one. In the ``APB``
hold path from ``apb_wdata[13]`` to ``u_regs.regs[77]``, pins ``B2`` and
``B3`` of ``u_regs._0595_`` (``AO332x1``) share the port's net, and the
``B2`` arc read 20.9 ps against sign-off's 37.9 ps at SS on the same slew
and load. The hold slack read 59.9 ps against 78.6 ps. The timer setting
that times such inputs one by one is kept with the tool notes
(``tools/check_timer.tcl``). With it, this path reads 78.5 ps, and the nine
datapath stages whose worst setup read 3.7 to 6.2 ps low come within 0.2 ps.

2.3 Settings found equal
------------------------

The libraries are the same files at each corner, apart from sign-off's
run-time copies of the sequential libraries without the condition on the
``ICG`` arcs, through which the layout tool passes the clock anyway. The
driving cell, the output load, the clock uncertainty and the derates come
from the same constraint files, and both timers remove the clock
reconvergence pessimism of the on-chip variation. The SPEF of release 1.1
holds the same nets and totals as sign-off's SS extraction (views_02).
Sign-off reads the SPEF a second time after the constraints. A loader that
did the same gave the same setup list at SS and hold list at FF, so the
loader reads it once.

3. Fix
======

``scripts/load_layout.tcl`` now reads the SPEF before the constraints and
sources ``tools/check_timer.tcl`` before both. Placement estimates still
follow the constraints, which tell the clock nets apart. A routed layout
given without ``CHECK_SPEF`` now fails the check, instead of falling back on
the layout tool's own extraction (section 6).

4. Correlation
==============

The tables below give sign-off's slack at the endpoint that the corrected
loader finds worst in each stage, and the loader's worst slack less
sign-off's at the same endpoint, before and after the fix, on release 1.1
(ps). The loader's lists give 0.1 ps.

====================  =========  ========  ========  =========  ========  ========
Stage                 Setup, SS  Before    After     Hold, FF   Before    After
====================  =========  ========  ========  =========  ========  ========
APB (pclk)            420.3      0.0       0.0       31.2       -9.4      0.0
settings (clk)        59.4       -0.3      +0.1      26.2       -0.1      -0.1
s01 port              32.4       -5.2      -0.2      4.6        -5.8      -0.1
s02                   9.1        -0.3      0.0       12.1       0.0       0.0
s02 line store        76.9       -0.9      -0.1      12.3       -0.1      -0.1
s03                   23.1       -6.2      -0.1      6.2        +0.1      +0.1
s03 line store        272.3      +0.8      +0.8      27.2       0.0       0.0
s04                   17.4       -5.3      -0.1      13.5       0.0       0.0
s04 line store        145.4      -0.6      0.0       14.9       -0.1      -0.1
s05                   45.4       -0.4      0.0       20.3       0.0       0.0
s06                   67.9       0.0       0.0       6.5        0.0       0.0
s07                   72.2       0.0       0.0       19.9       +0.1      +0.1
s08                   41.7       0.0       0.0       11.5       -0.1      -0.1
s09                   16.4       0.0       +0.1      4.3        0.0       0.0
s10                   19.2       -0.9      -0.1      14.4       0.0       0.0
s11                   15.5       -4.1      0.0       11.0       -0.1      -0.1
s12                   25.8       -1.0      -0.1      7.6        0.0       0.0
s13                   19.1       -5.5      -0.1      6.9        +0.1      +0.1
s14                   16.3       -0.1      -0.1      14.2       0.0       0.0
s15                   21.1       -0.6      -0.1      15.3       0.0       0.0
s16                   40.9       -0.8      -0.1      21.3       0.0       0.0
s17                   15.9       0.0       0.0       10.3       0.0       0.0
s18                   18.1       -5.0      0.0       7.4        -0.1      -0.1
s19                   23.4       -4.9      -0.1      14.7       0.0       0.0
s20                   17.2       -0.7      0.0       12.4       0.0       0.0
s21                   19.4       -0.2      -0.1      19.0       0.0       0.0
s22                   15.6       -5.9      0.0       12.7       0.0       0.0
s23                   19.2       0.0       0.0       19.0       0.0       0.0
s24                   19.4       -5.5      -0.1      18.9       0.0       0.0
s25                   50.4       -0.7      +0.1      14.4       0.0       0.0
s26                   21.4       0.0       0.0       17.3       0.0       0.0
s27                   13.6       -3.7      -0.1      16.6       -0.1      -0.1
s28                   18.5       -0.2      -0.1      8.2        -0.1      -0.1
s29                   22.8       -0.6      0.0       19.1       0.0       0.0
s30                   17.8       -0.4      0.0       19.6       0.0       0.0
s31                   16.6       -0.4      -0.1      10.4       0.0       0.0
s32                   9.7        -0.2      -0.1      9.6        0.0       0.0
s33                   16.5       0.0       0.0       17.6       0.0       0.0
s34                   19.1       -0.4      0.0       18.5       0.0       0.0
s35                   16.8       -0.9      0.0       23.0       -1.5      0.0
s36 port              130.0      0.0       0.0       9.4        0.0       0.0
SRAM pins             92.4       -0.1      -0.1      21.5       +0.7      +0.7
control               30.7       -0.3      -1.4      5.4        -5.8      -0.1
====================  =========  ========  ========  =========  ========  ========

====================  =========  ========  ========  =========  ========  ========
Stage                 Hold, SS   Before    After     Hold, TT   Before    After
====================  =========  ========  ========  =========  ========  ========
APB (pclk)            75.4       -18.7     0.0       47.7       -13.3     -0.1
settings (clk)        67.2       0.0       0.0       40.3       0.0       0.0
s01 port              26.9       -1.3      -1.4      11.9       -5.3      +0.2
s02                   20.5       0.0       0.0       15.5       -0.1      -0.1
s02 line store        41.9       -0.1      -0.1      25.7       0.0       0.0
s03                   37.7       0.0       0.0       18.1       0.0       0.0
s03 line store        71.3       0.0       0.0       44.3       +0.1      +0.1
s04                   31.4       0.0       0.0       20.5       0.0       0.0
s04 line store        47.2       0.0       0.0       26.4       0.0       0.0
s05                   66.4       +0.1      +0.1      39.7       0.0       0.0
s06                   38.3       0.0       0.0       20.3       0.0       0.0
s07                   52.2       0.0       0.0       32.4       +0.1      +0.1
s08                   37.4       -0.1      -0.1      24.6       0.0       0.0
s09                   27.7       0.0       0.0       16.3       0.0       0.0
s10                   50.3       0.0       0.0       28.4       0.0       0.0
s11                   44.5       0.0       0.0       24.4       -0.1      -0.1
s12                   35.2       0.0       0.0       19.8       0.0       0.0
s13                   22.9       0.0       0.0       13.7       0.0       0.0
s14                   51.5       0.0       0.0       28.9       +0.1      +0.1
s15                   41.7       0.0       0.0       25.7       0.0       0.0
s16                   61.0       0.0       0.0       36.0       0.0       0.0
s17                   43.1       0.0       0.0       26.4       0.0       0.0
s18                   43.4       0.0       0.0       22.7       0.0       0.0
s19                   53.6       -0.1      -0.1      30.6       0.0       0.0
s20                   25.9       -0.1      -0.1      17.2       0.0       0.0
s21                   57.3       0.0       0.0       35.1       +0.1      +0.1
s22                   42.7       0.0       0.0       25.8       0.0       0.0
s23                   40.1       -0.1      -0.1      29.3       0.0       0.0
s24                   46.0       0.0       0.0       31.1       0.0       0.0
s25                   52.0       0.0       0.0       28.5       0.0       0.0
s26                   54.1       0.0       0.0       32.1       +0.1      +0.1
s27                   54.0       0.0       0.0       31.0       0.0       0.0
s28                   20.1       0.0       0.0       12.3       0.0       0.0
s29                   57.9       +0.1      +0.1      35.3       0.0       0.0
s30                   57.9       0.0       0.0       34.9       0.0       0.0
s31                   48.1       0.0       0.0       27.1       0.0       0.0
s32                   28.0       0.0       0.0       17.6       0.0       0.0
s33                   45.4       0.0       0.0       30.2       -0.1      -0.1
s34                   49.3       0.0       0.0       31.4       +0.1      +0.1
s35                   60.1       -0.6      +0.1      37.5       -1.1      -0.1
s36 port              46.1       0.0       0.0       24.3       0.0       0.0
SRAM pins             79.5       +0.9      +0.9      42.8       +0.8      +0.8
control               19.0       -1.2      -1.3      12.0       -5.4      +0.1
====================  =========  ========  ========  =========  ========  ========

The largest differences of both releases are summarized below (ps, absolute).

=======  ======  =========  ========  ========  ========
Release  Loader  Setup, SS  Hold, SS  Hold, TT  Hold, FF
=======  ======  =========  ========  ========  ========
1.1      before  6.2        18.7      13.3      9.4
1.1      after   1.4        1.4       0.8       0.7
1.0      before  6.1        18.6      13.6      10.1
1.0      after   0.8        0.8       0.8       0.8
=======  ======  =========  ========  ========  ========

With the order of reads alone, the port groups at TT and FF came within
0.2 ps, and the ``APB`` and datapath differences stayed. The timer setting
removed those.

5. Residuals
============

On release 1.1 at SS, the port paths of ``s01 port`` and ``control`` read
1.4 ps low in setup and hold. The loader's reference register is another
than sign-off's, with a late arrival 1.4 ps later and an early arrival
1.4 ps earlier (section 2.1). The two lie 0.03 ps apart in midway arrival,
and the layout tool's mean is 0.06 ps above sign-off's (326.84 against
326.79 ps). In the layout tool, sign-off's procedure takes another branch,
in which the ten SRAM clock pins count among the registers, because the
tool reports the SRAM as no macro. A run-time copy of the SRAM Liberty view
with the macro attribute took them out, and the choice then moved to
``u_stripe.word_s01[4]``, with which the same port setup read 1.9 ps high.
Registers within hundredths of a picosecond of the mean differ by over a
picosecond in early and late arrival, so two timers can pick registers that
far apart. The residual therefore stays.

The SRAM pins read 0.7 to 0.9 ps high in hold, and ``s03 line store``
0.8 ps high in setup, in paths to the macro's pins. These were not traced.

6. Own checks rerun
===================

The own checks that read the layout through the loader were run again at
commit 6dca02c on 4 threads: ``make eco-stage-slack eco-fanout
eco-clock-report eco-idle-power`` for release 1.1, with the variables of
those targets, and ``make stage-slack fanout clock-report idle-power`` for
release 1.0, with ``CHECK_DB``, ``CHECK_SPEF``, ``CHECK_DIR``,
``STAGE_SLACK_TABLE`` and ``POWER_DIR`` naming its layout, its extraction
and a folder for the results. All passed. Their figures are listed below
with those of the release run of release 1.1 (runs/release_1_1). The SRAM
pins are given at SS, TT and FF.

========================  ====================  ====================  =======================  ======================
Figure                    1.1, release run      1.1, loader_01        1.0, release run         1.0, loader_01
                          of release 1.1                              of release 1.1
========================  ====================  ====================  =======================  ======================
Stage balance (s07)       63.4 ps               63.1 ps               58.4 ps                  56.5 ps
Worst datapath stage      8.8 ps (s02)          9.1 ps (s02)          8.2 ps (s24)             15.5 ps (s11)
Idle standard-cell power  3.02%                 3.02%                 2.61%                    2.64%
SRAM pins from the mean   14.8 / 11.8 / 9.4 ps  14.8 / 11.8 / 9.4 ps  17.7 / -13.2 / -14.0 ps  24.4 / 14.9 / -11.2 ps
Fanout, worst register    25                    25                    25                       25
========================  ====================  ====================  =======================  ======================

Release 1.0's figures in the release run of release 1.1 came from the
layout tool's own extraction. Its logs read::

   NOTE parasitics extracted from the routed wires, clock tree built (922 leaf nets driven by buffers)

``make signoff`` starts before the layout exists, and ``scripts/checks.mk``
exported ``CHECK_SPEF``, which was still empty. The make that ran release
1.0's checks kept that empty value. Release 1.1's checks name their SPEF
and were not affected. ``CHECK_SPEF`` is now handed to each run and no
longer exported, and ``tests/checks/load_layout_routed_without_spef.sh``
checks that a routed layout without an extraction fails. It failed on the
previous loader, whose check passed on that input. With the flow's SPEF,
the previous loader reads 56.8 ps on release 1.0, the figure of its release
record, and the corrected one 56.5 ps, which sign-off's slack at the same
endpoints gives too. Idle power reads 2.64% (1.521 of 57.692 mW), as in the
release record.

The stage table of the documents was made again from release 1.1's ECO
layout with ``make stage-table`` and the variables of ``make
eco-stage-table``, with the layout named as release 1.1's. Its ``s01 port``
hold at FF reads +4.5 ps, and no row is negative.

The tests of the checks that use the loader (``stage_slack_loose_stage``,
``fanout_added_loads``, ``clock_report_unbalanced``,
``clock_report_sram_late``, ``clock_report_slew`` and
``idle_power_swapped_windows``) and the new case passed at commit 6dca02c on
release 1.0's layouts, each run on its own rather than through ``make
checks-test``.

7. Not checked
==============

* Only the worst endpoint of each stage was compared, not every endpoint.
  The ``shift`` mode was not compared.
* The clock gate enables, which the stage table names among the *aside*
  groups, have no row in it. The layout tool lists no data pin of the
  ``ICG`` cells among the registers, while sign-off times them.
* A session with several corners picks one reference register for all of
  them, where sign-off takes one for each corner. No check runs so now.
* Release 1.0's SPEF was not compared net by net with sign-off's extraction
  in this run.
* The residual of section 5 and the SRAM pin differences remain.
