===========================
synth_01: first synthesis
===========================

1. Run
======

``make synth`` synthesized the full design (``LANES`` = 2) of commit 9346ccd
at the SS corner (0.63 V, 100 C) against the ``func`` constraints, with the
LVT, RVT and SLVT libraries and the ``fakeram7_256x256`` view. Registers are
kept by name and polarity, and every instantiated clock gate is kept. The run
took 10.7 s of wall time, 18.9 s of CPU on 4 threads and 813 MB, and a second
run from a clean copy of the commit gave the same netlist byte for byte. Hold
is not timed by synthesis.

Two earlier runs on the uncommitted RTL of the same afternoon decided one
setting. In the first (synth_01a), synthesis moved the port budgets by its
own estimate of the clock tree (about 167 ps plus two gate levels), while the
constraints count them from the mean arrival at the registers, and its
estimate missed the clock by 31 ps on ``out_valid`` and ``in_ready``.
Synthesis now takes every clock as ideal (zero network latency). The RTL
changed a little between the two runs, so the comparison below (in ps) is not
exact.

============  ========  =====================  ===========================
Run           Cells     Estimate at 709 ps     Worst port path (report)
============  ========  =====================  ===========================
synth_01a     96,015    -31                    -41.5 (``in_ready``)
synth_01b     95,836    +1                     +183.4
============  ========  =====================  ===========================

2. Size
=======

The cell counts of the netlist are listed below.

===========================  ==========  ========
Item                         Count       Share
===========================  ==========  ========
Cells, SRAMs included        82,545
Standard cells               82,535      100%
Flip-flops                   17,750      21.5%
Clock gates (ICG)            150         0.2%
LVT cells                    21,035      25.5%
RVT cells                    46,245      56.0%
SLVT cells                   15,255      18.5%
SRAM macros                  10
===========================  ==========  ========

The instance area is 39,788.8 um2, of which the ten SRAMs take 27,518.8 um2
(2,751.9 um2 each) and standard cells 12,270.0 um2. At the starting
utilization of 0.62 and a height of 1.25 times the width, this gives a core of
about 227 x 283 um, against the 222 x 277 um that the plan estimated from
10,000 um2 of cells. The SLVT share is under the 28% limit, but synthesis
built most stages for a slower clock (section 3), so it will rise as timing
is closed.

The cells of each unit, from the instance names of the flat netlist, are
given below.

=============================  ==========
Unit                           Cells
=============================  ==========
Solver, lane 0 (with recip)    22,761
Solver, lane 1 (with recip)    22,700
Window accumulator             12,336
Reconstruction, lane 1         7,253
Reconstruction, lane 0         7,235
Input stage                    3,973
Line store (SRAMs included)    2,794
Stripe controller              1,595
Settings crossing              768
Top-level logic                612
APB registers                  502
Wrappers at the top            16
=============================  ==========

3. Timing
=========

The synthesis estimate, which counts the buffers, wires and sizing that
layout will add, misses 709 ps by 90 ps. Four register paths share that
limit, and an input path follows, as listed below (ps).

========================================================================  ========
Path                                                                      Slack
========================================================================  ========
``g_lane[0].u_solver/prod_p_s16`` to ``u_recip/prod_t_s17`` (Newton)      -89.7
``u_window/center_s08`` to ``g_lane[1].u_solver/shifted_ll_s09``          -89.4
``u_recip/error_high_s20`` to ``u_recip/recip_s21``                       -88.9
``u_window/pixel_s05`` to ``u_window/column_s06``                         -88.5
``in_sof`` to ``u_stripe/pixel_bus_q`` and ``u_stripe/pair_q``            -48.9
========================================================================  ========

Where the clock is out of reach, synthesis builds the whole design for the
period that it can reach (about 799 ps here) and saves area elsewhere. So the
timing report of the netlist shows every stage short of 709 ps. It also takes
wires by fan-out alone and leaves high fan-out nets unbuffered. Its worst
endpoint of each stage is listed below, in ps.

=======  =========  ===================================================
Stage    Slack      Worst endpoint
=======  =========  ===================================================
s01      -18.9      ``u_stripe/word_s01[8]``
s02      -141.7     ``u_input/g_lane[1].prod_g_s02[21]``
s04      -119.1     ``u_input/g_lane[1].luma_w_s04[23]``
s05      +4.8       ``u_window/pixel_s05[0][3][90]``
s06      -73.1      ``u_window/column_s06[1][127]``
s09      -148.5     ``g_lane[1].u_solver/shifted_l_s09[17]``
s10      -151.0     ``g_lane[0].u_solver/prod_w_low_s10[23]``
s12      -61.7      ``g_lane[1].u_solver/mag_w_s12[44]``
s14      -146.8     ``g_lane[0].u_solver/prod_x_s14[94]``
s17      -194.5     ``g_lane[0].u_solver/u_recip/prod_t_s17[14]``
s24      -151.4     ``g_lane[0].u_solver/prod_u_s24[35]``
s26      -53.3      ``g_lane[0].u_solver/k_r_s26[17]``
s33      -164.5     ``g_lane[1].u_reconstruct/keep_c_s33[19]``
s34      -200.2     ``g_lane[0].u_reconstruct/blend_c_s34[41]``
s36      -56.9      ``u_stripe/out_s36[0]``
SRAM     +95.4      ``u_line/u_slot4_hi/u_macro/wd_in[99]``
Ports    +134.0     ``in_ready``
=======  =========  ===================================================

The other stages lie between -61.7 and -141.5 ps. The report's worst path
into the Newton step at s17 forms the 18 by 18 bit product in one stage:

.. code-block:: text

   Endpoint g_lane[0].u_solver.u_recip.prod_t_s17[14]$_DFF_P_/D, slack -194.4910
   Startpoint g_lane[0].u_solver.prod_p_s16[18]$_DFF_P_/CLK, rising edge of clk
                854.4720   arrival at g_lane[0].u_solver.u_recip.prod_t_s17[14]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)
                659.9810   required
               -194.4910   slack (violated)

The four register paths of the estimate must be shortened in the RTL, since
synthesis cannot reach 709 ps with them, and the input path should end in the
input register. Until they are, the stage balance of the requirements (70 ps)
cannot be judged.

4. Lanes
========

The requirements keep two lanes unless one lane comes nearer 85,000 cells.
Only ``LANES`` = 2 is implemented and tested in full, so one lane was not
synthesized. It is estimated as this netlist less one lane's solver and
reconstruction (29,996 cells, lane 0), which leaves about 52,500 cells. Two
lanes give 82,545 cells, 2,455 (2.9%) under 85,000, and one lane about
32,500 (38%) under it. ``LANES`` therefore stays at 2. The estimate for one
lane leaves out the even-pixel hold register of the line store and the
smaller window sums, which change it by far less than the margin. Closing
timing will add cells to the two-lane figure.

5. Checks and open points
=========================

These checks were run on this netlist, in a clean copy of the commit. It was
proved equal to the RTL by ``make equiv`` (exit 0, 22 s). ``make early``
passed lock, sdc, constrained and exceptions in both modes. On an unplaced
copy of the netlist the crossings and size checks passed, and the structure
check failed as listed below. These points were seen and
are not resolved here:

* The clock is missed as section 3 gives.
* ``apb_wdata[31:30]`` are read by nothing, and the scan ports are stubs until
  the chains are stitched, so the structure check fails on them for now.
* ``rtl/hru_stripe_ctrl.sv`` line 311 reads ``slot_valid_q`` with an index
  that can pass its end, which simulation gives as x and synthesis as any
  value.
* Power-up values of ``u_config`` registers without a reset reach clock-gate
  enables as x in a four-state simulation of the netlist, where the RTL has a
  value.
