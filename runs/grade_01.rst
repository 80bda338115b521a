=========================================================
grade_01: 1.5 GHz grade, measurement, route and Vt stage
=========================================================

1. Run
======

The 1.5 GHz grade closes release 1.1's function at 666 ps at SS. Release
1.1's routed layout was first timed with the grade's limits and constraints
(``constraints/hru_1500_func.sdc``), then the route was chosen, and the Vt
stage ``flow/grade.tcl`` (``make grade``) was written and run four times.
``make eco`` rebuilt release 1.0 and 1.1 before the runs below, with their
released final.def files (MD5 bcbb7389 and a379de38).

2. Release 1.1 at 666 ps
========================

Sign-off's ``slack`` and ``clocks`` checks ran on release 1.1's final.def
with the grade's configuration and their own output folder (``signoff run
... --only slack,clocks -j 6``, 1,012 s for ``slack``). The verdict::

   FAIL  slack        35 of 36 items passed, 1012 s
         fail setup/func/SS: -0.033885 ns (at least 0), u_stripe.b_s01[12]$_DFFE_PP_/QN
         to u_input.g_lane[1].prod_b_s02[16]$_DFF_P_/D; 1130 of 40920 endpoints miss,
         by 15.75 ns in all

The other 35 items passed, among them hold at every corner (worst
+3.4 ps), and the ``clocks`` check passed 16 of 16 items. The setup
endpoints at SS were grouped by stage from the check's endpoint list, with
the stage table's grouping. Endpoints count both the data and the scan
input of a scan flop. Groups whose worst endpoint stands above 0 are left
out, apart from the gate enable classes.

======================  =========  ==========  =======  =========
Group                   Endpoints  Worst (ps)  Below 0  Below -10
======================  =========  ==========  =======  =========
s01 port                      240       -10.6        5          1
s02                           474       -33.9       48         36
s03                           258       -19.9       13          6
s04                           444       -25.6       29         21
s08                           838        -1.3        1          0
s09                         1,404       -26.6       77         50
s10                           988       -23.8       13          7
s11                         1,244       -27.5      117         80
s12                           952       -17.2        4          3
s13                           940       -23.9       45         30
s14                           848       -26.7       14          7
s15                           876       -21.9        8          4
s16                           812        -2.1        1          0
s17                         1,200       -27.1      132         82
s18                           908       -24.9       72         57
s19                           820       -19.6        4          3
s20                           996       -25.8       63         37
s21                           712       -23.6        7          2
s22                         1,232       -27.4      107         75
s23                           944       -23.8       23         16
s24                           720       -23.6       44         29
s26                           492       -21.6        3          3
s27                           504       -29.4       29         23
s28                           584       -24.5       12          7
s29                           564       -20.2        9          7
s30                           468       -25.2        5          3
s31                           564       -26.4       26         17
s32                           708       -33.3       73         52
s33                           816       -26.5       60         38
s34                           712       -23.9       43         24
s35                           224       -26.2       32         23
Control                       884       -12.3        8          3
Gate enables, SRAM             20       +62.6        0          0
Gate enables, root              1        -8.1        1          0
Gate enables, skid              2        -8.4        2          0
Gate enables, stage           125        +5.1        0          0
All                        40,920       -33.9    1,130        746
======================  =========  ==========  =======  =========

The SRAM pins (+49.4 ps), the line-store stages, s05 to s07, s25, s36 and
the APB and settings registers met. The root gate's enable, from
``u_stripe.dp_enable``, missed by 8.1 ps and the skid gates' enables, from
``out_ready``, by 8.4 ps, as finding S1 of Leopon-HRU Design Review
expected from the +34.9 ps at 709 ps (Leopon-HRU Integration Notes,
section 9). The flow's timer on release 1.1's extraction read the
same: -33.92 ps, 1,132 endpoints below 0 and 751 below -10 ps.

3. Route
========

Only 1,130 of 40,920 endpoints missed, none by more than 34 ps, and the
misses lay on paths of cells that still had a faster Vt at their own size:
in release 1.1, 93,298 cells off the clock network have one. Most
datapath stages start 18 to 34 ps short, but only in their worst few
paths. A Vt change at the same size keeps
every wire, the clock tree and its figures (insertion 344.6 ps at SS, port
registers 16.9 ps apart, SRAM clock pins 14.8 ps from the mean), which the
flow's own clock tree met in release 1.0 with 5.4 ps to spare on the cap.
A new implementation through the flow would place, build the clock tree
and route again against the same cap and port bar, with no measured gain
to set against that risk. The Vt route was taken, judged on release 1.1's
extracted layout, where the stage of section 4 closed every endpoint with
2,123 cells changed.

4. Stage
========

The stage reads release 1.1's routed database and extraction at SS, TT
and FF with the grade's constraints. Each round takes the endpoints below
a 2.5 ps target (sign-off's timer and the flow's agreed within 1.4 ps on
release 1.1, run loader_01a), worst first, and gives the slowest stages of
its worst path one Vt step (RVT to LVT, LVT to SLVT) until the 14% of
their delay that one step is taken to gain covers the shortfall. A
launching register counts with its clock-to-output delay and a capturing
register with 2 ps of setup. Clock buffers and clock gates keep their
masters. A change that takes a hold check below 4 ps (or below its start),
puts a register over a 348 ps insertion cap, or breaks a slew,
capacitance or fanout limit goes back and stays back. Every twin has the
start master's pins and width, so no wire changes, and the stage fails if
a net's wire differs from the start's.

====  ================================================  ==============
Run   Change                                            Result
====  ================================================  ==============
a     first version                                     stopped at a
                                                        report command
                                                        after the rounds
b     launching registers counted as 0 ps               +0.44 ps, two
                                                        s11 endpoints
                                                        of lane 0 with
                                                        every cell SLVT
c     launching and capturing registers counted;       not used: a
      parasitics read before the constraints            second run
                                                        wrote the same
                                                        log
d     as c, in passes that read the parasitics again   +2.50 ps, the
      after each one (committed)                        target
====  ================================================  ==============

In runs a to c the constraints were read before the parasitics, so the
port delays counted from a reference register chosen on unextracted
wires. The start read 1.50 ps of hold at the s01 port register
``u_stripe.w_s01[22]``, against 3.32 ps once the constraints were read
again in the first round. Run d reads the parasitics first. Its passes
were added because a Vt change was thought to drop the parasitics of the
changed cells' nets; reading them again after the first pass gave the
same 2.50 ps, so the second pass changed nothing.

5. Result
=========

Run d, from the flow's timer on release 1.1's extraction (start) and on
the stage's own extraction of the result (grade), all corners loaded:

===========================================  ===========  ===========
Figure                                       Start        Grade
===========================================  ===========  ===========
Worst setup at SS (ps)                       -33.92       +2.50
Endpoints below 0 / below -10 ps             1,132 / 751  0 / 0
Total negative slack (ps)                    -15,805.6    0
Worst hold, any corner (ps)                  +3.32        +3.32
Insertion at the registers, SS (ps)          344.6        344.6
Cells changed                                             2,123
Cells held back by hold                                   6
===========================================  ===========  ===========

The changed cells by Vt step:

==============================  =====
Change                          Cells
==============================  =====
Logic, LVT to SLVT              1,855
Logic, RVT to LVT               60
Logic, RVT to SLVT              1
Scan flops, LVT to SLVT         103
Scan flops, RVT to LVT          103
Scan flops, RVT to SLVT         1
==============================  =====

Full adders of the solver's and reconstruction's sums make 918 of them.
The grade's final.def has MD5 c755dbe6. The project's own checks on it
passed: SLVT 7.46% of 100,175 cells (release 1.1 5.50%), stage spread
26.7 ps above the worst datapath stage (+2.5 ps), gate enables +3.0 ps
(root), +3.9 (stage), +6.7 (skid) and +63.2 (SRAM), idle power 3.05% of
full load at 1.5 GHz (1.888 of 61.943 mW at TT, both windows simulated at
666 ps), fanout 25 and 20, insertion 344.6 ps, port registers 16.9 ps,
SRAM pins 14.8 ps and clock-path transition 85.0 ps at SS, the floorplan
check and the scan run on the grade's DEF. The reset run is release 1.1's
own: it simulates release 1.1's synthesized netlist with the reset bench's
709 ps clock, which the grade does not change, since the stage changes no
logic. Sign-off of the layout is in run record signoff_07.

6. Not checked
==============

Run c's figures were not used, since runs b and c ran at once into the
same folder. The stage of commit 0b83542 printed its misses after
extraction without stopping on them; the grade's layout had none. From
commit c69a467 the stage stops on any such miss, and it rebuilt the same
final.def (c755dbe6). The reset simulation was not run at 666 ps or on the
grade's netlist. The stage's timer and sign-off's are compared on the
grade's layout in run record signoff_07, not here.
