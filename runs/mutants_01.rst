==============================================
mutants_01: tests for the survivors of the draw
==============================================

1. Run
======

The sign-off mutant check of the whole sign-off run on the layout of commit
b8af207 caught 25 of the 30 mutants drawn over all modules, against a bar of
26, and 19 of the 20 drawn in control logic, against 14. Six mutants
survived, and no output of any run had changed under them:

========  ================================================================
Mutant    Change
========  ================================================================
1         ``u_line.read_next``: the read term of one slot stuck at 1
9         ``g_lane[1].u_solver.u_recip.corr_low_s20[7]`` inverted
13        ``u_root_gate`` enable: ``dp_enable`` stuck at 1
23        ``u_window.g_mode[1].bright``: ``blue >= KNEE_START`` stuck at 1
28        reset value of ``u_stripe.slot_valid_q``, bit 2 inverted
105       reset value of ``u_stripe.adv``, bit 0 inverted (control draw)
========  ================================================================

2. Tests added
==============

Mutant 1 reads one slot on every advance, on pads, on empty slots and on the
slot that is being written. The read data goes nowhere, so only the macro
pins show it. The SRAM model now records the accesses of each macro, which
finds its slot and half in its instance path, and the testbench checks them
on every edge against the line-store schedule: no access or exactly four
slots read, all in one half at one word, at most one write, and each write
to the slot and word that one of the last three reads left out. Every run
fails on the mutant (first in ``test=backpressure,seed=2``), for example::

   ERROR at 301.325 ns, clk cycle 425: 5 line store slots read on one edge, expected 0 or 4 (macros 0101010101)

Mutant 9 changes the Newton sum of the reciprocal by 2^17, which reaches
the 18 kept bits only when the sum lies within 2^17 of a carry. Among all
2^17 mantissas three do so (156,684, 180,187 and 231,977). The degenerate
case now holds a window in each lane with 24 clean neighbours of one color,
so that D = 0 and the reciprocal is that of the white sum alone. A white sum
of 78,342 gives the mantissa 156,684, where the mutant moves y from 219,290
to 219,291, and the colors are drawn until that step changes the rebuilt
red of the clipped center. The generator asserts both conditions.
``test=degenerate`` now fails on the mutant.

Mutants 13 and 23 change only the clocks of registers whose contents do not
change: the root gate passes edges in blanking, and lane 1 clocks its math
stages for dark centers, whose knee weights are all zero, so recovery
returns the raw values. Only the clock-gate cells show them. A check bound
to the SRAM and clock-gate models was tried first, and the sign-off design
check refused it (``bench reaches inside the design``). In the sign-off runs
the clock-gate model is the command's own, so the bench has no place for a
clock-gate check, and both mutants stay survivors. The degenerate case
keeps a frame with recovery on and every value below the knee start, whose
results are the raw values.

Mutants 28 and 105 change a reset value that no output shows in any run,
and every run passes under each of them in the sign-off mutant check. No
test was added for them.

3. One-access assertion
=======================

From a random start the line store's ``a_single_access`` fired on the first
clock edges, before the reset had acted: 10 of 30 runs of ``test=errors``
with a random start state fired at 0 or 1 ns. The assertion is now armed at
the first ``clk_dp`` edge at which the reset is high, by a block that only
simulation runs, and the same 30 starts no longer fire. The synthesized
netlist is the same as before the change, apart from a synthesis warning that
the arming block is left out.

A copy of the RTL whose reads also go to the slot being written gives a real
double access, and the assertion still fails on it, from a start of zeros
and from a random start::

   [302000] %Error: hru_line_store.sv:368: Assertion failed in hru_tb.dut.u_line.g_check[0].a_single_access: 'assert' failed.

4. Figures
==========

The figures before and after are listed below. The later run is the
sign-off mutant check on commit d887490, with the SRAM model named for the
macro in a copy of the sign-off configuration (section 5).

=======================  ===============  ===============  =====
Draw                     b8af207          d887490          Bar
=======================  ===============  ===============  =====
All modules              25 of 30         27 of 30         26
Control logic            19 of 20         19 of 20         14
Survivors                1, 9, 13, 23,    13, 23, 28, 105
                         28, 105
=======================  ===============  ===============  =====

5. Open and unchecked
=====================

The bench needs the SRAM model named for the macro in the sign-off
configuration (``model = ["tb/fakeram7_256x256.sv"]`` under the macro's
``[[macro]]`` entry). Without it the command's own SRAM model is used and the
bench does not build, since the testbench reads the model's record.

The bench with the new checks was not run on the netlists (the sign-off
``gatesim`` check) nor in the idle power run of the routed layout. The
control assertions of the stripe controller also fire on the first edges
from a random start, as ``a_single_access`` did; they were not changed.
