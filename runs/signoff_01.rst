==================================
signoff_01: first whole sign-off
==================================

1. Run
======

``signoff run signoff/hru.toml -j 8`` judged the layout that ``make flow``
built from commit e8507ca's RTL with the flow of commit 0a94388 (the feed
points generated from that layout). It took 24 min 31 s of wall time and
about 17 GB at its peak. Nothing was waived. The verdict was::

   SIGNOFF FAIL hru (not signed off): 23 passed; failed: mutants, structure,
   ir, drc, slack, electrical, record; not applicable: frozen, antenna,
   levels, faults

Paths through the SRAMs rest on the macro's typical-only view and are
estimates.

2. Figures
==========

The main figures of the run are listed below.

==============================  ==================================
Figure                          Value
==============================  ==================================
Synthesized cells               91,364
Placed cells (no fill or taps)  104,801
Core                            231.0 x 288.6 um, 66,677 um2
Utilization                     66.5%
Setup slack, func, SS           +20.2 ps
Hold slack, func, FF            -1.9 ps
Clock latency at SS             318 ps
Clock skew                      31.2 ps
Port register skew              11.1 ps
Clock slew at TT                27.9 ps
Power (workload, TT)            112.2 mW, macros 52.1 mW
Static drop, VDD / VSS          16.6% / 8.3%
Router violations               0
DRC markers (judged rules)      2,985
Mutants caught                  25 of 30, control 19 of 20
Coverage, lines / branches      100% / 100%
Throughput / latency            1.9964 pixels a cycle / 36 cycles
==============================  ==================================

3. Failures and causes
======================

The failing items, as the report gives them::

   fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_wdata[30], apb_wdata[31]
   fail slew/func/SS: 52 pins over; worst rebuffer1085/A 0.3727 ns (at most 0.32), rebuffer1082/A 0.3726 ns (at most 0.32)
   fail hold/func/FF: -0.001858 ns (at least 0), u_input.g_lane[0].raw_s04[14]$_DFF_P_/QN to u_line.u_slot0_hi.u_macro/wd_in[14]; 2 of 40734 endpoints miss
   fail drop/VDD: 16.642 % (at most 2.5), 116 mV at rebuffer10794 (106.758, 86.13)
   fail drop/VSS: 8.2783 % (at most 2.5), 57.9 mV at rebuffer8287 (115.803, 204.12)
   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   fail rule/M7.W.2: 2924 of 'Max. horizontal width of M7 : 640nm' at (168.48, 97.20) in hru ...
   fail rule/V1.S.3: 61 of 'Min. corner-to-corner spacing between two V1 instances ...'
   error run: runs/signoff.csv has no row for hru: run once with --record, and commit it

* The two top bits of ``apb_wdata`` are read by no register, as the
  register map intends. They are now listed under ``[[allow]]``.
* The drop is a grid fault. The average drop is 3.6 mV, but a map of the
  worst drop in 10 um squares puts it over 50 mV at both mouths of the
  middle channel and between 17.5 and 50 mV over most of the band. Via
  stacks were taken out of the SRAM pin-edge strips where those strips cross
  the band's rows, and each rail reaches a stack of its net only every
  21.6 um through single-cut upper vias.
* The M7 width markers lie at every rail pitch along one VSS M9 strap, so
  the grid's stacks leave M7 pads wider than 640 nm there.
* The slew and hold misses are on repair buffers and on one SRAM
  write-data pin, where extracted parasitics are a little worse than the
  flow's estimate.
* The project's own checks on the same layout: SLVT share 25.9% (met),
  idle power not rerun, five datapath stages more than 70 ps above the
  worst (s25 at +372 ps), one advance-enable copy at 41 loads (cloned again
  in the RTL since), and a clock insertion delay of 463 ps at SS against the
  plan's 350 ps cap.

4. Next
=======

Every miss stands in ``signoff/pending`` with its figure. The grid, the
post-route repair and the stage balance are being reworked, and the
mutants' survivors get better tests.
