================================
Leopon-HRU Design Review
================================

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Findings R1 to R17 were raised against the architecture and C1 to C6
against the specification. The changes that the specification makes to the
architecture were then reviewed in the same way, by working cases through the
changed plan alone, and gave A1 to A4. Each was fixed in the plan. The
changes made during closure (the SRAM clock arrival, the scan order along
the leaf nets, the hold margin, the fixed outline, the power grid's lattice,
the stage moves and constant registers in the RTL, and the bench's SRAM
model) were reviewed in the same way and gave B1 to B9. The plan of ECO 1,
which adds ``RECOVERED`` in release 1.1 (Leopon-HRU ECO 1: Recovered-Pixel
Count), was reviewed in the same way before its RTL patch and gave E1 to E8.
The plan of the 1.5 GHz grade and its limits were reviewed in the same way
against release 1.1's figures and gave S1 to S3.

The table below gives each finding's failing case, its severity, the fix and
the test or run that covers it. Tests are runs of the top-level testbench,
and three checks run in every test: "no transfer in reset" and the line
SRAM access schedule at the macro pins in the testbench, and "one access
per macro per cycle" in the line store. Runs are
named by their run record. Sections cited are those of the Leopon-HRU
Highlight Recovery Unit specification unless the Leopon-HRU Interface
Specification is named.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Input markers delayed to the output land on the wrong pairs.
       ``in_sof`` arrives with centers of row -2, ``in_eol`` one pair early
       and ``in_eof`` two lines and a pair early.
     - serious
     - Output markers derived at s01 from the center that each advance
       completes, pad and flush included, and carried to s36 (section 4.3).
     - workload, widths (markers checked on every output pair)
   * - R2
     - With ``out_ready`` 1, 0, 1 on three edges and only a registered ready
       at the output, one pixel is overwritten and the next sent twice.
     - serious
     - Only the output register and skid buffer use ``out_ready`` as it
       arrives. The registered copy feeds the occupancy and the advance
       enable (section 6.3).
     - backpressure
   * - R3
     - At W = 512 the last write of row 7 (word 255) and the first read of
       row 8 (word 0) meet in the low macro of one slot in one cycle.
     - serious
     - Write address two advances behind the reads, rows start at word
       256 - W/4 so the first and last words lie in different macros
       (section 4.4).
     - widths (W = 8, 510, 512, 514, 1,024), one access per macro per cycle,
       SRAM access schedule
   * - R4
     - Settings copied when the next frame's first pair arrives reach about
       68 pixels of the previous frame's last row.
     - serious
     - Settings load only at a frame boundary with the pipeline drained
       (section 5).
     - settings
   * - R5
     - A window with D = 0 and S(W) > 0 (24 clean neighbours of equal luma,
       R 3600 and W 2400, center R clipped, W 3500) takes the fallback where
       R should be rebuilt as 5,250.
     - serious
     - A zero D or S(W) is replaced by 1 in the reciprocal and the
       cofactors, and each quotient has a valid flag (sections 3.4, 3.6).
     - degenerate
   * - R6
     - The live register file is copied at a later frame start, so an
       uncommitted write is taken, a write on the copy edge tears a field,
       and ``presetn`` during the copy resets it under the core.
     - serious
     - A commit loads a hold set that stays unchanged while the handshake is
       busy. A commit while busy gets ``apb_slverr``, and a pending bit can
       be read (Interface Specification, section 4).
     - apb, reset_apb
   * - R7
     - A root gate enabled from the ``in_valid`` port has
       228 - 1.05 I ps left at SS, negative for an insertion delay I above
       217 ps.
     - serious
     - The root gate's enable comes from registers only (section 6.6).
     - runs/signoff_01 (sign-off slack at SS: the root gate enable has
       +89 ps of setup slack with 318 ps of insertion)
   * - R8
     - ``rst_n`` alone in blanking finds every gate closed, so status
       request, shadow registers and counters keep their old values.
     - serious
     - Every gate is open while the core is in reset, the handshake and
       shadow registers are on the free-running branch, and the minimum
       reset length covers the synchronizer, the gate and one gated edge
       (section 6.3, Interface Specification, section 6.5).
     - reset_core, reset_both, reset_sweep
   * - R9
     - ``rst_n`` falls just after an edge, ``in_ready`` stays high for one
       more edge, and the upstream counts a pair that the reset discards.
     - serious
     - Resets pass their synchronizers, and each port's ready falls one edge
       before its logic enters reset and rises one edge after it leaves
       (Interface Specification, section 6.1).
     - no transfer in reset, reset_core, reset_apb, reset_both, reset_sweep
   * - R10
     - A free-running input register and an output register behind two
       gates differ by 70 to 150 ps against the 30 ps port bar, and s01 to
       s02 loses 43 to 70 ps of hold at FF.
     - serious
     - Every register passes two gate levels, with always-enabled gates on
       the free-running branch (sections 6.3, 6.5).
     - runs/signoff_01 (sign-off clocks: port register skew 11.1 ps),
       clock report script
   * - R11
     - A shared channel must carry 1,046 escapes with 705 vertical tracks on
       M5 and M7.
     - serious
     - Escapes leave on M4 and run over their own macro on M5 to M7, supply
       stacks keep 6 um from each pin edge, south pins cross the south
       macros (section 7.3).
     - runs/route_01 (global route congestion map: no overflow against
       the real track count, congestion in the band's middle, not at the
       channel mouths)
   * - R12
     - A 5 ns APB budget in the 5 ns shift period leaves -21 ps.
     - serious
     - Every port is budgeted at 2.5 ns each way in ``shift`` (section 6.6).
     - runs/signoff_01 (sign-off slack in ``shift`` at SS, FF and TT)
   * - R13
     - With one lane, one pad cycle a line cannot complete center W - 1,
       which needs columns W and W + 1.
     - minor
     - 2/LANES pad cycles a line, and with one lane each even pixel is held
       until the odd or pad cycle writes the pair.
     - widths, with two lanes only (one lane is not built)
   * - R14
     - A throughput figure that includes the frame flush gives 1.774
       pixels a cycle on a 16-line stripe.
     - minor
     - Throughput counts from the first to the last accepted pixel of a
       stripe, and the flush falls in blanking (section 2.4).
     - workload
   * - R15
     - ``clk`` in the middle of the south edge lies under a macro.
     - minor
     - ``clk`` at the south mouth of channel C, with the root gate on the
       first band row above it (section 7.5).
     - floorplan check on the placed design (``make floorplan-check``)
   * - R16
     - An SRAM clock pin on a band leaf net (about 90 um, 25 fF) sees about
       125 ps of slew against 60 ps.
     - minor
     - A leaf buffer within 20 um of each SRAM clock pin, in channel rows of
       at least 14 um with taps (sections 6.5, 7.3).
     - runs/cts_01 (leaf buffers 1.8 to 2.0 um from the pins),
       runs/signoff_01 (sign-off clocks: clock slew 27.9 ps)
   * - R17
     - The SRAM Liberty view charges 2.69 pJ in every cycle (3.8 mW), and
       3 mW is added on top, so the drop is understated if taken from the
       view alone.
     - minor
     - Each macro's clock is gated by its access enable, which halves the
       view's part, and the drop is taken with both parts (section 8.2).
     - runs/signoff_01 (sign-off power and IR; the drop is still open)
   * - C1
     - A commit is pending and stripes arrive back to back, so the pipeline
       never drains between frames and the commit is never taken.
     - serious
     - Between frames with a commit pending, ``in_ready`` stays low until
       the pipeline drains and the shadow registers load (section 5,
       Interface Specification, section 4.3).
     - settings (``in_valid`` held high across the boundary)
   * - C2
     - After a core reset alone the core runs on default settings while
       software reads the committed ones.
     - serious
     - The hold set survives a core reset and is sent again automatically,
       a pending commit included, and ``in_ready`` stays low until it is
       loaded (Interface Specification, section 6.2).
     - reset_core, reset_sweep
   * - C3
     - Only D had to be exact, yet Na and Nb cancel as badly, for example in
       a window of lumas 2000 and 2010.
     - serious
     - D, Na and Nb are formed exactly from full-width sums, and the moments
       are stored at 24 bits (sections 3.2, 3.4).
     - degenerate (the 2000 and 2010 luma window)
   * - C4
     - The mode select was taken from the arriving pixel, not from the
       center that the result belongs to.
     - serious
     - The mode is formed from the center pixel's raw values after the
       line-store read (section 3.8).
     - degenerate, workload
   * - C5
     - Nothing said what happens to the rest of a frame after a core reset
       in mid-frame.
     - serious
     - After a core reset the controller discards pairs until ``in_sof``
       (section 4.1).
     - reset_core
   * - C6
     - At W = 2 a row is one word, and its write meets the next row's read
       of the same word in one cycle.
     - serious
     - A second pad advance follows each line at W = 2 (section 4.4).
     - widths (W = 2), one access per macro per cycle, SRAM access schedule
   * - A1
     - Advances came only from input pairs, pads and flush slots, so after a
       frame's last flush slot nothing moved the pipeline. With a commit
       pending (W = 8, H = 2) ``in_ready`` stays low for good, and without
       one the last 35 results of every frame wait for the next frame.
     - serious
     - The pipeline advances on every cycle that the advance enable is high.
       A cycle with nothing to take brings an empty slot that completes no
       center, makes no line-store access and does not move the column
       history (sections 2.2, 2.3).
     - settings (commit between back-to-back frames), workload (blanking
       after the last frame)
   * - A2
     - The slope saturates at 8 while the offset keeps the true slope's
       value. Twelve grey pixels at 2000 with W 3000 and twelve at 2001 with
       W 3020 give a true fit of 3,000 at the center, but a = 7.99994 and
       b = -36,999.75 give a white of 0.
     - serious
     - The fitted white is one quotient, (Nb + Na*Lc)/D, formed exactly and
       saturated only as a whole (sections 3.4, 3.7).
     - degenerate (steep-slope window)
   * - A3
     - After an APB reset alone the pending bit, the automatic reload after
       a core reset and the APB side's view of the core's load state did not
       agree, so a later commit could be refused or the core's settings
       dropped.
     - minor
     - A load-state level, cleared by the core reset and set by every load,
       crosses to ``pclk`` through a synchronizer that ``presetn`` does not
       reset (Interface Specification, section 6).
     - reset_apb, reset_both
   * - A4
     - The latency had no reference point for the last center pair of a line
       and for the last two rows, whose windows end in pads and flush slots.
     - minor
     - The latency counts from the edge at which the completing token (pair,
       pad or flush slot) enters the input register (section 2.3).
     - workload (latency checked on every pixel, borders included)

The findings of the review of the closure changes are listed below in the
same form.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - ``apb_rdata[31]``, now tied low since no register has a field there,
       is a constant output that the sign-off structure check rejects.
     - serious
     - Listed as an allowed constant output with its reason in the sign-off
       configuration.
     - sign-off ``structure``
   * - B2
     - The clock report extracted the routed layout with the layout tool's
       own extractor, which reads the SRAM pin offset about half as large
       as sign-off's parasitics (9.5 against 19.0 ps at ``u_slot2_hi``), so
       a pin 21 to 30 ps off would pass it.
     - major
     - The own checks read the routed layout with the flow's extraction,
       which is made as sign-off's (runs/extract_01).
     - clock report, stage slack
   * - B3
     - Sections 6.5 and 7.3 still asked for about five hold buffers on each
       SRAM input, where the layout with the pins at the mean holds 5 in
       all.
     - major
     - Both sections give the measured figure (run hold_01).
     - documents
   * - B4
     - Sections 7.2 to 7.5 gave the starting outline's columns, channels and
       pins (``clk`` at 94.0 um against 98.9 um in the layout).
     - major
     - The sections give the fixed outline's figures from the placed layout.
     - floorplan check
   * - B5
     - The floorplan check held the netlist's utilization within 0.01 of
       0.62 on the fixed outline, so a netlist 750 um2 smaller would fail it
       with the outline correct.
     - minor
     - The check holds the outline to its fixed size and bounds the
       utilization from above only.
     - floorplan check
   * - B6
     - The floorplan check read the chains of the placed layout, which the
       clock tree stage stitches again, and the restitch would leave a scan
       flop of an unknown clock root unstitched without an error.
     - minor
     - The check reads the chains of the routed layout, and the restitch
       stops on such a flop.
     - floorplan check, scan-sim
   * - B7
     - The bench's SRAM model cleared its array at time 0, which overrides
       the random and all-ones fill of the gate-level runs, so stale contents
       were never read in them.
     - minor
     - The model no longer clears its array.
     - sign-off ``gatesim``
   * - B8
     - Section 8 named the wrong commit for the grid's drop figures and a
       stack every 5.4 um where the lattice gives 5.46 um.
     - minor
     - Corrected.
     - documents
   * - B9
     - The floorplan check accepted a channel-side stack centered 1.2 to
       2.0 um from the pin edge, where sections 7.3 and 8.1 ask for 2 um.
     - minor
     - The check adds half a strap's width to the channel strip.
     - floorplan check

The findings of the review of ECO 1 are listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The planned counter does not close at 709 ps. Alone and without
       wires, a 24-bit saturating count reaches 653 ps and the compares
       501 ps, and the shadow ``KNEE_START`` registers lie 140 to 170 um
       from the s01 registers, which adds about 130 ps of wire. The
       release's own 16-bit frame counter takes 519 ps in the layout.
     - serious
     - Compares registered on their own, count split at bit 12 with a
       registered carry, saturation kept as a flag and applied when the
       frame count register loads, count cleared at the frame end
       (ECO plan, section 3).
     - sign-off slack and the stage table on the ECO layout (runs/eco_01)
   * - E2
     - Taps on near-critical start nets cost the release's paths. A new
       load on ``g_s01[2]`` takes the worst s02 path from 16.6 to about
       3.6 ps, and 140 um of new wire on a ``KNEE_START`` bit takes the
       worst s27 path to about -10 ps. Below 2.1 ps of block slack, s07
       leaves the 70 ps stage balance.
     - moderate
     - Every tapped register output with less than 100 ps of setup slack
       on the start layout gets a buffer of its own beside its driver for
       the new loads. Repair in the ECO aims at 10 ps (ECO plan, section 4).
     - stage-slack and sign-off slack on the ECO layout (runs/eco_01)
   * - E3
     - The clock hook-up rule was open. The free-running leaves near the
       new registers hold 20 to 24 sinks, and 26 more registers on the
       leaf that clocks ``g_s01[2]`` slow its buffer by 13 ps. A register
       on a new leaf has no chain to join.
     - moderate
     - A new register joins an existing leaf only within 30 um of its
       buffer and below 20 sinks. Others get new leaf buffers of at most
       24 sinks, fed from the net that feeds the nearest leaf buffer of
       the branch, and join the chain of a register on that leaf.
     - clock-report, stage-slack, scan-sim and floorplan-check on the ECO
       layout (runs/eco_01)
   * - E4
     - The count cannot follow the output-side rule of the request. A core
       reset after a frame's flush discards up to 73 of its results, and a
       held ``out_ready`` keeps them back, while the snapshot that carries
       the frame's ``FRAMES`` value can already have reached ``pclk``.
     - moderate
     - ``RECOVERED`` is defined in the interface specification as the count
       of the frame's real pixels in recover mode, taken as each enters
       the pipeline, with both differences stated.
     - recovered (a core reset 23 cycles after a frame end discards the
       frame's last results, and the first access returns the full count),
       workload
   * - E5
     - The plan left the interface specification unchanged. A read of
       ``FRAMES`` and a later read of ``RECOVERED`` can straddle a snapshot
       and describe different frames.
     - moderate
     - Register map, fields, error responses, status, reset tables and
       concurrent requests updated for release 1.1, with the read order
       ``FRAMES``, ``RECOVERED``, ``FRAMES`` for a matching pair.
     - apb (0x028 read, write error, 0x02A to 0x03C unmapped), recovered
       (reads of ``FRAMES``, ``RECOVERED``, ``FRAMES`` over 600 small
       frames, first access after each reset), eco-formal (read data of
       0x028)
   * - E6
     - No run reaches saturation. 16,777,215 pixels take 8.4 million
       cycles, about 160 s of the bench, so the saturated value and the
       upper count bits are never exercised.
     - moderate
     - A formal proof of the count unit: no wrap, saturation, the frame
       count equal to the hits since the last frame end.
     - eco-formal, which fails on a copy without the saturation flag
   * - E7
     - The plan's edge counts were one edge off: the next frame's first
       pixel reaches the count an edge earlier, and at W = 4 the last pixel
       leaves s01 six edges before the frame end is sampled, not seven.
     - minor
     - Text corrected, and an assertion in the unit checks that no hit or
       carry is in flight at a frame end.
     - recovered (frames of W = 2, H = 1 with ``in_sof`` offered in every
       cycle), eco-formal (proved with three edges of settling, the
       design leaving six)
   * - E8
     - The clock-path slew repair is no part of the register change, and
       the specification had no clock-path limit to meet. At SS, 23 gate
       clock pins exceed 60 ps and six exceed 100 ps, the worst 122.6 ps.
     - moderate
     - Kept in ECO 1, since release 1.0's clock-tree slew finding is
       closed there. The limit and its derivation are added to section 6.5,
       and the repair is held to the SRAM clock pin arrival of that
       section.
     - clock-report in every corner and mode on the ECO layout

The findings of the review of the 1.5 GHz grade (release 1.3, section 10)
are listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The stage table has no row for a clock-gate enable, though sign-off
       times them. The ``out_ready`` path into the skid buffer's gate
       enable had +34.9 ps at 709 ps (Leopon-HRU Integration Notes, section
       9), so about -8 ps at
       666 ps, and a gate's clock is early by its leaf's delay.
     - serious
     - The grade's stage table has a row for each class of gate enable
       (root, stage, SRAM and skid gates), made by
       ``make grade-stage-table``, and the repair counts them.
     - Release 1.1 timed at 666 ps (run record grade_01: root gate -8.1 ps,
       skid gates -8.4 ps), then sign-off timing of ``hru_1500`` on the
       grade's layout (run record signoff_07), and the gate enable rows of
       Leopon-HRU Per-Stage Slack Table, 1.5 GHz Grade
   * - S2
     - Release 1.2 is already the number of ECO 2, so a grade released as
       1.2 would give two layouts one name.
     - minor
     - The grade is release 1.3, and ECO 2 keeps 1.2 as not made.
     - documents and the README's release table
   * - S3
     - The functional constraints bound ``rst_n``, ``presetn`` and the
       crossings at 709 ps, one core period of release 1.1, which is the
       crossings' written reason. At 666 ps the reason is false, and a
       crossing can land one ``clk`` edge later than the counts of the
       Leopon-HRU Interface Specification.
     - minor
     - ``constraints/hru_1500_func.sdc`` sets the reset inputs' delay bound
       and the crossing bound at 666 ps, one period of the grade
       (section 10.1).
     - The grade's constraints read against their clock: the reset bound
       and the crossing bound equal the 666 ps period. Sign-off's ``sdc``
       and ``exceptions`` checks of ``hru_1500`` (run record signoff_07)
       read the bounds and their reasons but do not compare a bound with
       the period, so a bound left at 709 ps would pass them too.

The reset and scan cases that the requirements list are covered by the
tests below. Bench runs are runs of the top-level testbench in the sign-off
bench check, which the sign-off command repeats on the synthesized and the
routed netlists from three random start states and from all ones.

.. list-table::
   :header-rows: 1
   :widths: 5 27 46 22

   * - ID
     - Case
     - Tests
     - Runs in
   * - T1
     - Each reset alone in mid-traffic
     - reset_core (``rst_n`` in the middle of a line, the rest of the frame
       discarded), reset_apb (``presetn`` while a frame streams and while an
       access waits in its access phase)
     - bench
   * - T2
     - An access in the first cycle after each reset ends
     - reset_core, reset_sweep (a pair offered through a core reset is taken
       at the first edge at which ``in_ready`` is high), reset_apb,
       reset_both (an access that meets the reset completes at the first
       edge at which ``apb_ready`` is high, which every run requires by the
       sixth ``pclk`` edge after ``presetn`` rises)
     - bench
   * - T3
     - Each reset at its minimum length, alone and together, from a random
       start state
     - at power-on: reset_core (``rst_n`` alone at 64 ``clk`` cycles),
       reset_apb (``presetn`` alone at 6 ``pclk`` cycles), reset_sweep (both
       at their minimums); in the run: reset_core, reset_apb, reset_both,
       reset_sweep
     - bench, whose netlist runs start from random states; reset-sim from
       an unknown state
   * - T4
     - A reset in each cycle of a transfer between ``clk`` and ``pclk``
     - reset_sweep (``rst_n`` in each of 130 ``clk`` cycles of the commit
       handshake and of the status handshake, ``presetn`` in each of 12
       ``pclk`` cycles of the status handshake), reset_apb (``presetn`` in
       each of 10 ``pclk`` cycles of the commit handshake), reset_both (both
       resets in each of 10 ``pclk`` cycles of the commit handshake)
     - bench
   * - T5
     - Scan shift through every chain of the routed netlist
     - all 16 chains, 200 bits each, with order and polarity traced from the
       routed DEF
     - scan-sim
   * - T6
     - No unknown control output after reset, in four states
     - both resets at their minimums from an unknown state
     - reset-sim, on the synthesized netlist (and run on the routed
       netlist with ``RESET_SIM_NETLIST``)
