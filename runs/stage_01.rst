=====================================
stage_01: balancing the datapath stages
=====================================

1. Run
======

``make stage-slack`` on the routed layout of commit 0a94388 found five
datapath stages more than 70 ps above the worst one (13.6 ps at s11)::

   FIGURE stage_slack_worst_ps 13.6
   FIGURE stage_slack_spread_ps 358.4
   FAIL stage-slack: 5 datapath stages more than 70.0 ps above the worst (s07, s15, s25, s26, s30)

The light stages held little work: s25 only saturated the quotients
(+372 ps), s15 only counted leading zeros, s26 only applied the sign. The
RTL moved work between neighbours without changing any stage count, port or
result (commit dc6bd9f): the quotient's final shift is split over s24 and
s25 with the saturation, the sign stage carries one flag, the normalize count
moves into s15, the pixel count is summed in s07, and the knee weights are
split to even out s29/s30 and s34/s35.

2. Figures
==========

The figures before and after, each from a full layout, are listed below.

=============================  ===============  ===============
Figure                         0a94388          dc6bd9f
=============================  ===============  ===============
Worst datapath stage           13.6 ps (s11)    14.3 ps (s02)
Spread to the lightest stage   358.4 ps (s25)   80.2 ps (s05)
Stages over 70 ps              5                1 (s05)
Standard cells after layout    104,801          104,257
Flops                          19,211           19,346
=============================  ===============  ===============

3. What is left
===============

s05's worst path runs from the input stage's ``luma_w_s04`` through five
hold buffers and two repair buffers into the window's select and mask, and
it moved between 56.9 and 94.5 ps over six layouts with no change to its
logic. Stages that were not touched moved by 30 to 60 ps between runs, so
s25 (+66.5 ps), s26 (+65.8 ps), s12 and s16 sit close to the bar and a
later layout can push one of them over. The stage table is rerun on every
layout by ``make stage-slack``; the remaining miss stays in
``signoff/pending`` with its figure.
