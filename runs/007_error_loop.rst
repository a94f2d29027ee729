.. ------------------------------------------------------------------
.. 007_error_loop.rst: setup closure of the lanes' error loop
.. ------------------------------------------------------------------

==============================================
Runs 12 to 16: setup closure of the error loop
==============================================

1. Cause
========

Sign-off of run 10 missed setup by 0.551 ns, on paths from the weight
stage's registers (``u_weight.s1_weight_sum``, ``u_weight.weight_carry_q``)
through the vertex decision into ``u_decision.feedback_color``,
``residual`` and ``result_code``. The flow's own extracted figure was
-0.354 ns. The path report of the placed layout of run 12 split the worst
path as follows::

    slack -289.3 ps   logic 4,324 ps   buffers 1,441 ps   wire 1,375 ps
    best wire 212 ps  distance 1,542 um   length 2,909 um   detour 1.89

The logic fits the period. Stage 2 of each lane's error loop was spread over
1.5 to 1.8 mm of its strip, half of lane 0's decision cone stood at the east
edge of the core, and wires and repeaters took 2.6 to 2.9 ns.

Three further faults of the flow were found on the way.

1. The flow extracted at the rules' nominal capacitance with the wire
   estimate's cut resistance of 2 ohm, where sign-off takes the slow corner's
   capacitance at 1.12 times nominal and the technology LEF's 20 ohm a cut.
   Timed on sign-off's own SPEF, the flow's timer gave sign-off's -0.551 ns
   exactly, so the gap lay in extraction alone.
2. The flow left ``test_mode`` free, so that it timed ``rst_n`` through the
   reset bypass into all 16,126 reset pins within one period, a path that
   no sign-off mode has. After the tree it led the repair (-0.604 ns in
   run 10) with 4,957 failing endpoints.
3. The repair after the tree stopped at a price of 2% of area for 1% of the
   period (RSZ-9933) with 88% of the cells' area still free.

2. Fixes
========

==============================================  ====================================
Fix                                             Commit
==============================================  ====================================
Extraction at each corner's RC, LEF cut R       840968c
``test_mode`` held at 0 in the layout stages    6407b4d
A region for each lane's loop stage 2           3af85ba
Routed repair stage after detailed routing      2766f9b
Repair price of 10% area for 1% of the period   908def1
Synthesis at high effort                        908def1
==============================================  ====================================

The routed repair stage was tried on run 10's routed layout (run 14). Its
three rounds took the worst setup slack, at the slow corner's maximum RC,
from -0.667 to -0.244 ns and the pins over their capacitance or fanout
limit from 6 to 0. A hold margin of 0.05 ns added 2,037 hold buffers there.

3. Figures
==========

Runs 12 and 13 share the flow and differ in synthesis (default and high
effort). Run 12's first placement had no loop regions. Each run was at four
threads and judged at placement, after the tree and at global route. The
figures are from the flow's reports, at the slow corner.

================================  =================  =================
Figure                            Run 12 (default)   Run 13 (high)
================================  =================  =================
Synthesized cells                 125,838            124,329
Synthesis estimate, worst slack   -1.721 ns          -1.137 ns
WNS placed, no loop regions       -0.289 ns          -0.493 ns
WNS placed, loop regions          -0.879 ns (reset)  -0.255 ns (reset)
Worst core-clock path, placed     +0.51 ns           +0.51 ns
WNS after the tree and repair     +0.341 ns          +0.302 ns
Clock insertion after the tree    not kept           2.442 to 3.005 ns
Global route overflow             1,024              1,122
================================  =================  =================

With loop regions the worst placed paths are the reset synchronizer's
release into the falling-edge line-buffer flops, which the tree's latency
then covers. Setup after the tree met in both runs, but global routing
overflowed in the corridors of the outer macro rows, where the corridors
meet the pin channels (section 4).

4. Overflow at the outer corridors
==================================

The overflow markers of run 13 lie in the corridors of the outer rows at
x = 900 to 1,100 um and 1,900 to 2,050 um, at y = 150 to 225 um in the
south and 2,075 to 2,125 um in the north, on vertical edges. The nets are
those of cells placed in the outer corridors (1,684 in corridor A of the
south) and of the line buffer's capture registers in the channel beside
them (``gen_capture[*].word_q``). Placed freely, lane logic that reads the
line buffer fills the outer corridors next to the channel it cannot enter.

The variants of run 16 below were placed from run 13's netlist and judged
after the tree and at global route.

=================================================  ==========  ===============
Variant (run 16)                                   Overflow    After the tree
=================================================  ==========  ===============
Square loop regions at 55% (run 13)                1,122       +0.302 ns
Loop regions one strip high, at 55%                1,695       +0.381 ns
Square loop regions at 70%                         1,073       +0.414 ns
Square regions at 55%, placement density 0.65      1,871       +0.312 ns
Strip-high regions, outer corridors blocked        not routed  -0.886 ns
Same, outer corridors held to 10% density          19,793      -0.840 ns
Outer corridors fenced to the line buffer, 70%     148         +0.366 ns
=================================================  ==========  ===============

Placement blockages in the outer corridors broke the clock tree: gated
branches of lanes 0 and 1 reached 400 to 1,289 ps of clock slew and the
latest sink 4.5 to 5.8 ns. They are not used. Joined to the channels'
fences, the outer corridors hold line-buffer cells alone, and the overflow
fell below run 10's (commit fe3d537). Run 17 (``009_closed.rst``) routed that
layout.
