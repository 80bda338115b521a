===================================================
extract_01: flow parasitics equal to sign-off's
===================================================

1. Run
======

The flow's timing was compared endpoint by endpoint with sign-off's on the
same routed layout. The flow's figures come from its own SPEF
(``build/hru/5_route.spef``), read into a timing session of one corner each
with the functional constraints (``scripts/load_layout.tcl`` with
``CHECK_SPEF``). Sign-off's come from the per-endpoint slack that
``signoff run signoff/hru.toml --only slack,electrical,clocks -j 3`` writes
for each mode and corner. The layouts were main's at commit e38622c (flow of
that commit, 6 threads) and layouts of the new route stage on the same
netlist. Each endpoint's slack was paired by name, over the endpoints with
less than 60 ps at sign-off.

2. Cause
========

The route stage extracted with the layout tool's own extractor and the kit's
rules. Sign-off extracts with OpenROAD's extractor, with the cut resistances
of the kit set on the via layers (17.2 ohm on V1 to V3, 11.8 on V4 and V5,
8.2 on V6 and V7, 6.3 on V8 and V9). The two SPEF files of main's layout are
compared below.

================================  ==============  ==============
Figure (119,086 nets)             Flow            Sign-off
================================  ==============  ==============
Total capacitance                 152.41 pF       140.45 pF
Total resistance                  35.28 Mohm      35.90 Mohm
Net capacitance, median ratio     1.108           1
================================  ==============  ==============

The layout tool's extractor ignores a resistance set on a cut layer. Its four
older engines and its option to take resistance from the technology LEF were
tried on the same layout, and none gave sign-off's values. Its wires read
about a tenth more capacitance, and its vias no resistance.

3. Change
=========

The route stage writes a DEF of each routed state and extracts it in an
OpenROAD session of its own (``flow/extract.tcl``), as sign-off does: the
kit's rules, the cut resistances above (``cut_resistance`` in the settings)
and one process corner. The SPEF is read back at both corners. On main's
layout the new SPEF equals sign-off's on every net, in capacitance and
resistance. One extraction takes about 50 s, and the route stage runs two or
three.

4. Results
==========

The difference of the flow's slack from sign-off's is listed below. A positive difference is a flow
more optimistic than sign-off.

=============================  ==================  ==================  ==================
Difference, flow - sign-off    e38622c             Route stage only    New flow
=============================  ==================  ==================  ==================
Setup at SS, most optimistic   +0.46 ps            +0.12 ps            +0.20 ps
Setup at SS, mean              -5.96 ps            -1.15 ps            -1.07 ps
Hold at SS, most optimistic    +6.10 ps            +0.15 ps            +0.16 ps
Hold at FF, most optimistic    +16.40 ps           +0.89 ps            +0.95 ps
Worst setup at SS              15.05 / 17.53 ps    15.06 / 15.34 ps    15.10 / 15.36 ps
Worst hold at FF               7.61 / 7.52 ps      7.09 / 7.08 ps      3.49 / 3.46 ps
=============================  ==================  ==================  ==================

The first column is main's layout, the second the new route stage with main's
tree and margins, the third the flow of commit 8760780 (new tree, scan order
and margins, run hold_01), all on the netlist of e38622c. The last two rows give the flow's and sign-off's
worst slack. The most optimistic hold ends are SRAM write data pins
(``wd_in[190]``, ``wd_in[182]``, ``wd_in[64]``) in every column. The setup
rows leave out the port registers (s01 and the output side), whose input
delays count from a reference register that the comparison session chose
before it read the SPEF. There the comparison read up to 9 ps more setup
slack than sign-off (``u_stripe.eof_s01`` at 39 ps of slack). The flow's own
route stage reads the constraints again after each extraction. Some
endpoints read up to 21 ps worse in the flow than at sign-off (for example
``u_window.older_s06[0][142]`` at FF), which costs margin but no miss. They
were not traced.

The repair margins follow from the remaining difference. The flow reads hold
and setup less than 1 ps better than sign-off at every end, SRAM pins
included, so the hold margin is 1 ps, the route stage aims at 1 ps of setup,
and the SRAM clock pins need no hold uncertainty of their own. The margins
were 5 ps of hold, 10 ps of setup and 23 ps of hold uncertainty at the SRAM
pins. The hold margin is carried in the clocks' hold uncertainty (run
hold_01).

5. Not run or open
==================

* The difference was measured on main's layout and two of the new flow, at
  SS and FF. It was not measured at TT, nor in the shift mode.
* The hold margin of 1 ps is only just above the largest optimism seen
  (0.99 ps at an SRAM write data pin, on an earlier trial layout). On the
  final layout of run hold_01 (section 6) the worst hold end at sign-off is
  the port register ``u_stripe.g_s01[4]`` at FF: +2.38 ps there, +3.51 ps in
  the flow's two-corner session with the 1 ps margin taken off, and
  +3.26 ps in a session of the fast corner alone. The input's reference
  register, chosen at the mean arrival over the corners of the session,
  gives 0.25 ps of that, and the timers the rest. Port registers are thus
  read up to 1.13 ps better than sign-off, which a hold margin of 2 ps
  would cover. The margin was not changed, since the layout could not be
  built and checked again in the time.
* The port registers were not compared in a session that reads the SPEF
  before the constraints.
* The clock report and stage table figures of runs cts_02 and hold_01 that
  name the check's own extraction were made while the project's checks
  still extracted with the layout tool, which reads setup about 5 ps worse
  than sign-off. The checks now read the flow's SPEF on a routed layout.
* ``make views`` still writes the hand-off SPEF with the layout tool's
  extractor (``flow/views.tcl``).
