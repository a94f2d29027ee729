.. ------------------------------------------------------------------
.. design_review.rst: review findings and the tests that cover them
.. ------------------------------------------------------------------

========================
remora-hts design review
========================

1. Findings
===========

The architecture was reviewed against the requirements before design work,
and again by a second reading of the plan. Each finding below was shown with
a failing case. The table gives the case, its severity, the fix taken or the
reason for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - DR-1
     - With a lag of two pixels, the 3/16 share of row A pixel x+1 reaches
       row B pixel x after the loop needs it.
     - high
     - L derived from the pipeline in specification 4.4, L = 4. The
       pixel input delays row B by L.
     - Bench run ``lag`` (case ``tests/cases/lag``), checked against the
       model.
   * - DR-2
     - An outline sized on synthesized area misses 62% once scan, the
       clock tree and repair are added.
     - high
     - The outline is fixed from the placed area of the first full pass.
       Flops whose inverted output is unused take ``sg13g2_sdfrbpq_1``.
     - Synthesis run record with area before and after the scan swap.
   * - DR-3
     - One input register with a registered ready gives 0.5 pixel a
       cycle or overwrites a held pixel.
     - medium
     - Two-entry skids at the input and the output, ready and full from
       flops.
     - Bench runs ``workload`` (``lane_pixels_per_cycle``) and
       ``backpressure``.
   * - DR-4
     - A stage filled to 6.7 ns of logic reads about -0.4 ns once
       register overhead, derate and skew are counted.
     - medium
     - 6.2 ns of logic a stage. Loop stage 1 forms the candidate colors
       so that stage 2 is the compare and a 4:1 multiplexer.
     - Slow-corner timing of the loop alone and of the placed block.
   * - DR-5
     - The locked cell count of 230,000 lets a design far above the
       machine's capacity pass the size check.
     - medium
     - No change. The figure is a ceiling against gross error. The first
       synthesis counts cells against 115,000 and 150,000.
     - First synthesis run record and the ``size`` check.
   * - DR-6
     - A short core reset after an acknowledged write lets the core
       replay the write and close the next read with the wrong data.
     - high
     - Each domain's reset state crosses through its own synchronizer,
       the core acts only on a request that it saw rise from low, and a
       cut transfer ends with the abort word.
     - Bench run ``resets``, sweep over every cycle of a write and a read.
   * - DR-7
     - After reset the first row pair reads line-buffer words that were
       never written.
     - high
     - Row A's errors are zero in pair 0 after a page start, chosen by
       pair number.
     - Bench run ``resets`` (core reset in mid-row and restart), gate
       simulation from all-ones and random starts.
   * - DR-8
     - The incremental route of the change moves clock wiring while the
       frozen clock-tree check stays green.
     - high
     - The change routes only its own nets with every other net held.
     - Clock-net comparison between the base and the changed database.
   * - DR-9
     - The floorplan holds only four lanes.
     - medium
     - Four lanes is the planned size. Another count redoes the floorplan.
     - First synthesis run record.
   * - DR-10
     - A falling-edge chain head far from its ``scan_in`` pin leaves the
       functional mode half a period from the pin.
     - high
     - Functional-mode exception on ``scan_in`` with its reason.
     - Functional-mode slow-corner slack from ``scan_in`` after
       stitching, and the scan shift simulation.
   * - DR-11
     - A drive-1 clock gate with eight sinks breaks the clock slew limit,
       and the changed revision's flop has no room on its leaf.
     - medium
     - Every clock gate drives one clock buffer that carries its sinks.
       The control register's leaf keeps a spare sink.
     - Sign-off ``clocks`` on both databases, and the clock script.
   * - SR-1
     - Stored errors counted in color codes clip at 511, so tints below
       about 320 on a 0 to 4,095 edge never print.
     - high
     - One stored code stands for four color codes, with the remainder
       carried along the row (specification 2.5).
     - Model self-test of the flat tint, bench run ``tables`` (clamp hit).
   * - SR-2
     - A request raised while only the core is in reset waits for an
       acknowledge that never comes.
     - high
     - The port holds the request until the core is alive and then
       carries it out (interface 3.2).
     - Bench run ``resets``, request raised during a core reset.
   * - SR-3
     - Nothing marks the start of a page, so the last pair's errors flow
       into the next page.
     - medium
     - ``PAGE_START`` in CTRL, legal with ``RUN`` at 0 and the lanes idle.
       A lane accepts no pixel before ``RUN`` is set.
     - Bench runs ``workload`` and ``resets``.
   * - SR-4
     - A rising-edge chain head before falling-edge flops makes the two
       hold one value, so a test bit is lost.
     - medium
     - Falling-edge flops first in every chain, no rising-edge head, and
       the functional-mode exception on ``scan_in``.
     - Scan shift simulation with distinct values in neighbouring flops.
   * - SR-5
     - The order of the two rows at the ports is open, so a formatter
       that alternates rows misplaces codes.
     - medium
     - ``A0 B0 A1 B1`` at both ports. The lag stays inside the lane and
       each pair drains without further input.
     - Bench runs ``workload`` and ``backpressure``, every code in order.
   * - SR-6
     - A row-above flag set when the first pair's last word is written
       zeroes the second pair's first errors, depending on input gaps.
     - medium
     - The zero select follows the pair number of the pixel.
     - Bench run ``backpressure`` against the model over two pairs.
   * - CR-1
     - One buffer at each node of the upper clock tree drives four to six
       wires of about 1 mm, so the quadrant nodes' inputs see 0.23 ns of
       slew at the typical corner and the taps 0.24 ns.
     - high
     - Each wire of the upper tree has a buffer of its own (specification
       10.1). The 150 ps limit holds at clock pins. The tree's own inputs
       are held to 200 ps and reach 187 ps at the quadrant wires' far ends
       (release 1.1: 220 ps and 204 ps, ``scripts/clock_report.tcl``).
     - Clock report of run 34: 126.7 ps at clock pins, 186.6 ps into the
       tree's buffers.
   * - CR-2
     - A copy of a gate and its buffer for each cluster costs 0.086 mm2,
       over the 0.07 mm2 that section 8.1 allows for the tree and repair.
     - medium
     - Copies take clusters within 200 um, not 80, which took the gates of
       run 28 from 4,076 to 2,964. Section 8.1 states the area as built.
     - Run 34: 2.41 mm2 of routed cells, 63% of the core.
   * - CR-3
     - The 24 trees below the taps are built apart and differ by up to
       0.43 ns, over the 0.15 ns of section 9, and a loop region spans two
       band taps.
     - medium
     - Taps clocked early by a buffer's delay or more get that many buffers
       at their start. Section 9 states the skew as built.
     - Run 34: sinks within 0.36 ns, routed setup +0.31 ns and hold
       +0.04 ns.
   * - CR-4
     - The delay table's rows do not add up to its sum, and the extracted
       figure it announces is missing.
     - low
     - The table gives the levels of one routed path and the range over
       all sinks.
     - Run 34, specification 10.1.
   * - CR-5
     - Copies of tap buffers have no bound, and a quadrant node can then
       drive over eight pins.
     - low
     - Copies go up the tree until every net drives at most eight pins.
     - Clock report fanout check, runs 30 to 34.
   * - CR-6
     - The trunk buffer stands in the outer row's corridor, which holds
       line-buffer cells alone.
     - low
     - The trunk starts in the north pin channel.
     - Run 34.
   * - CR-7
     - Tap balancing that recomputes the latest tap each round chases its
       own overshoot: a buffer adds 0.10 to 0.15 ns against a threshold of
       0.05 ns, and a replay of run 55's steps climbs to 3.0 ns and stops.
     - high
     - The form that the review read was an intermediate one (run 54, which
       did chase, section 3 of ``runs/018_power_area.rst``); run 55 fixes
       the target at the first round's latest tap, which gets no buffer, so
       no tap becomes a new target. A tap can still end up to 0.075 ns past
       the target. Adding a buffer only where it brings the tap nearer, by
       the step that its last buffer gave, was tried in runs 56 and 57 and
       left (see CR-9).
     - Run 55: settled in five rounds, tap means within 0.124 ns of each
       other on the placement (0.218 ns after routing, section 9).
   * - CR-8
     - The tree's skew is neither budgeted nor derived: section 9 keeps
       0.15 ns and run 34's figures, and run 52 spreads its sinks over
       0.394 ns, of which an error-loop path loses 0.315 ns.
     - medium
     - Section 9 derives the item from the tree as built, from its parts
       (between the taps' means, within a tap, over all sinks), and cuts
       the logic budget to match.
     - Run 55, ``scripts/clock_skew_parts.py`` on sign-off's arrivals.
   * - CR-9
     - The load table of 10.1 is a typical case: a route of twice the
       span bounds nothing, and 8 pins on the edge of a 300 um box need a
       route of 4 times the side (234 fF, 248 ps behind ``sg13g2_buf_4``).
     - medium
     - Section 10.1 gives the loads as built and says that the spans bound
       nothing; the layout is held by sign-off's clock-pin slew and the
       clock report's 220 ps at the tree's inputs. Splitting clusters by an
       estimated load (runs 56 and 57, with CR-7, CR-10, CR-14 and CR-16)
       gave more gate copies, and the repair that followed kept 4,900 more
       cells: 2.360 mm2 and 150.24 mW, over the 150 mW aimed at, against
       2.320 mm2 and 147.63 mW in run 55. Left.
     - Run 55: clock-pin slew 92.6 ps at typical (limit 150).
   * - CR-10
     - An SRAM clock buffer takes the nearest net above a register leaf
       anywhere, so bank 1's SRAMs hang on band-tap nets that reach the
       channel through a corridor (1.4 mm) and make their registers the
       latest of the tap.
     - medium
     - Left, and stated in 10.1; the skew item of section 9 is taken from
       the tree as built and includes it. Parents from the SRAM's own
       channel were tried in runs 56 and 57 (see CR-9).
     - Run 55: sign-off's clock checks pass at every SRAM pin.
   * - CR-11
     - The level table of the insertion delay is gone, and the cited run
       record does not exist.
     - medium
     - The table is restored with the levels of a path of run 55, and
       ``runs/018_power_area.rst`` holds the runs.
     - Specification 10.1, ``runs/018_power_area.rst``.
   * - CR-12
     - A gate copy's clock arrives up to 1.0 ns ahead of its registers,
       not 0.5 ns, so its enable keeps about 5.7 ns.
     - low
     - The text gives the measured range and the enable path's time.
     - Specification 10.1.
   * - CR-13
     - The builder's leaves are mostly ``sg13g2_buf_8``, not
       ``sg13g2_buf_4``: the leaf buffer given to it only seeds them.
     - low
     - The text says so.
     - Specification 10.1.
   * - CR-14
     - The clock inverter's copies took the gates' 300 um, and 8 pins in
       300 um need more than ``sg13g2_inv_4`` drives within 150 ps.
     - low
     - Left and stated in 10.1: repair sizes those copies to drive 8 and
       16, and sign-off's clock-pin slew passes. Tried in runs 56 and 57.
     - Run 55.
   * - CR-15
     - Taps moved to a copy of a quadrant buffer are not balanced, and
       the copy's net misses the trunk's rule.
     - low
     - Tap buffers are read from every quadrant buffer and its copies, and
       a copy of an upper-tree buffer gets the trunk's rule and layers
       (commit 3fa5ad2, layout unchanged).
     - Not triggered in runs 48 to 57 (no quadrant buffer was copied).
   * - CR-16
     - The power claims hold, but the text leaves out the new structure's
       cost (20 mW behind the gates in run 52), and 614 gate copies with
       eight registers or fewer still have a leaf level.
     - low
     - The run record gives each part's power. Dropping the leaf level of
       gates whose registers fit one leaf was tried in runs 56 and 57 and
       left with them (see CR-9).
     - ``runs/018_power_area.rst``.
   * - CR-17
     - If the control register were gated, the spare-leaf move would put
       a gated register on an ungated leaf.
     - low
     - The stage stops if the control register's leaf is behind a gate
       (commit 3fa5ad2).
     - ``flow/cts.tcl`` (not triggered: the leaf is ungated).

   * - SG-1
     - The 144 MHz stage budget used the retired 0.15 ns clock item:
       release 1.1's worst loop path, launched 0.36 ns after its capture
       clock, cut to 5.4 ns of logic, misses 6.944 ns by 0.20 ns.
     - high
     - Specification 9.1 derives 5.02 ns a stage across taps, 5.15 ns
       under one tap and 10.73 ns for the loop's two stages from the
       clock items as built. No RTL change: at 6.944 ns the repair sizes
       the loop's paths to 5.41 ns at most.
     - Run 64 (first look, paths by class and tap pair) and run 67 in
       ``runs/021_grade_144.rst``; sign-off slack of ``hts_top_144`` on
       release 1.3's layout (run 92, +0.072 ns, with 0.360 ns of skew
       against the 0.34 ns item) and on release 1.2's (run 75, +0.154 ns,
       and release run 81).
   * - SG-2
     - Release 1.1 scaled to 144 MHz draws 166.1 mW, 2.7 mW under the
       goal, so about 400 added lane registers would exceed it.
     - medium
     - Goal 168.75 mW, cell area 2.37 mm2 stated as 62.8%. The grade adds
       no register, and the budget table of specification 9.1 holds the
       repair's cost.
     - Sign-off power and cell area of ``hts_top_144`` and
       ``hts_top_144_eco`` against the table (runs 92 and 93: 167.61 and
       167.80 mW, 2.361 and 2.365 mm2; release 1.2's runs 75 and 76:
       166.33 and 166.51 mW, 2.342 and 2.345 mm2).
   * - SG-3
     - The saturator's gates left ``stored_q`` at -0.078 ns after the
       ECO's first repair in release 1.1, and closing it without sizing
       took 430 cells.
     - medium
     - The 144 MHz base holds extra slack at every ``stored_q`` register
       outside area recovery. 0.45 ns was not enough (run 65: first
       repair -0.79 ns, 3,854 cells disturbed), since the saturator as
       mapped costs up to 1.4 ns; 1.2 ns is held from run 66 on.
     - ``make GRADE=144 store-slack`` (fails on
       ``tests/cases/path_classes_bad.tsv``); the ECO trials of runs 65
       and 66 and the ECO stages of runs 67, 74 (release 1.2, 308 cells)
       and 89 (release 1.3, 388 cells), none resizing or moving a cell.
   * - SG-4
     - The locked 144 MHz limits hold no power or area goal, so a
       configuration without them passes at any power.
     - low
     - Both 144 MHz configurations list ``power_mw`` and
       ``cell_area_um2`` as goals.
     - Sign-off ``goals`` of ``hts_top_144`` and ``hts_top_144_eco``.
   * - SD-1
     - After a pair and 1 to 9 pixels of the next, a source pause or
       ``RUN`` written 0 leaves 10 - k codes of the pair in registers 1 to
       10 and the row A code delay, and its last line-buffer word unwritten
       for up to 12 pixels, since every register moves on one enable.
     - high
     - Registers load on enables of their own, the registers that hold
       only the previous pair take drain steps, and the line buffer
       flushes the row's last error (specification 4.1, commit 22d13eb).
     - Lane bench drain runs, 0 to 14 pixels and three stops, which fail
       on the RTL of commit 631c121, and its stress pass; CI runs both.
   * - SD-2
     - The flush cleared ``share_valid`` through a gate ahead of the share
       sums' 111 selects, so every ``stored_q`` path began on its buffer
       tree, and the ECO's first repair added 288 buffers (598 cells).
     - medium
     - A copy of ``share_valid`` in a flop of its own, cleared for the
       flush (commit 1c10371).
     - Runs 83 (ECO COUNT FAIL) and 85 (341 cells, ECO COUNT PASS).
   * - SD-3
     - Specification 4.1 gave 21 to 26 cycles from the last pixel to the
       last line-buffer word, but after a source pause or ``RUN`` written 0
       the lane bench measures 23 to 26, and 21 only after a sink stall.
     - low
     - Section 4.1 gives the figures after a source pause or ``RUN``
       written 0, and those after a sink stall as counts of its cycles
       (SD-6).
     - Lane bench drain runs, ``last word stored after`` in each line, and
       its stall pass.
   * - SD-4
     - Specification 4.7 left the second cycle of a drain step out of the
       advance condition: a pixel that arrives in the first cycle waits for
       the second.
     - low
     - Section 4.7 lists it, and section 4.6 gives the cycle it costs.
     - Lane bench stress pass (pixels arriving within drain steps).
   * - SD-5
     - Specification 4.3 had the feedback load only for a slot whose next
       pixel of its row was in register 5, but in a drain step from
       register 6 a row B slot loads the next pair's first row A pixel's
       clamped base.
     - low
     - Section 4.3 states it. The value loaded is the one that pixel needs,
       and no valid pixel reads the feedback in between.
     - Lane bench stress pass, every code and line-buffer write checked.
   * - SD-6
     - Specification 4.1 gave 18 cycles from the end of a sink stall to the
       last code, which holds only for a stall whose first cycle with
       ``drop_ready`` at 0 is the second after the last pixel: each such
       cycle delays the last code by one.
     - low
     - Section 4.1 counts the stall's cycles from the one before the last
       pixel: the last code leaves 20 + n cycles after the last pixel, and
       the last word 23 to 26 + n cycles after it.
     - Lane bench stall pass: 225 stalls of 1, 7 and 300 cycles, beginning
       from 3 cycles before to 21 cycles after the last pixel. It fails
       with the drain steps removed (75 passes) or the flush one cycle
       later (22 passes).

2. Coverage of the findings
===========================

Every test and run named above exists and passes, with two exceptions.
The clock-net comparison of DR-8 needs the changed revision, so it has not
run. The functional-mode slack from ``scan_in`` of DR-10 is set aside by its
exception, which the early sign-off run finds matching real paths, and the
scan shift simulation passes on the routed netlist. The gate simulation of
DR-7 passed in sign-off's ``gatesim`` check on the synthesized and the
routed netlist of run 10, from random and all-ones starts (run 15). Sign-off
``clocks`` of DR-11 has run on the base revision alone.

The findings CR-1 to CR-6 come from a reading of the first form of the
clock tree (run 28) against the requirements and the plan. CR-7 to CR-17
come from an independent reading of the tree of release 1.1 (the
derivation of specification 10.1 and the code of run 55, with the sign-off
reports of run 52) before its layout, which ran no flow, timer or proof of
its own. The present form of specification 10.1 holds the fixes of both.

The findings SG-1 to SG-4 come from a reading of the 144 MHz grade's plan
against its budgets before its runs. The grade changes no RTL, so its
microarchitecture had no further review.

SD-1 is the defect that release 1.3 mends. SD-2 to SD-5 come from its
layout runs and from an independent reading of the drain (specification
4.1 to 4.7, interface 2.3 and 4.3, and the RTL), which worked the row
parity, the loop's feedback, the flush, the read queue, the register
file's read ports, ``PAGE_START``, ``RUN`` and the sink through each drain
bound cycle by cycle, and ran a stress pass of the lane bench with random
gaps and ``RUN`` toggles around a pair's end. It found no fault in the
lane's behaviour. A core reset in a drain step was worked by reasoning
alone, not simulated. SD-6 comes from timing the last code after sink
stalls that begin at different cycles round a pair's last pixel.
