.. ------------------------------------------------------------------
.. 025_drain.rst: runs 83 to 93, the drain of a row pair
.. ------------------------------------------------------------------

=====================================================================
Runs 83 to 93: a pair drained without the next pair's input
=====================================================================

1. Cause
========

Every register of a lane moved on one advance enable. Once the first
pixel of the next pair was in the input skid, the lane started step 0,
and from then on each slot needed its own pixel. When pixel ``k + 1`` of
the next pair was missing, the whole lane stopped with the previous pair's
last row B pixels in registers 1 to 10 and their row A codes in the output's
row A delay. The lane bench's drain runs (pair 0, then ``k`` pixels of pair
1, then a source pause, ``RUN`` written 0 or a sink stall) showed it on the
RTL of commit 631c121::

    drain a, k 1: failed, pair 0 gave 6135 of 6144 codes within 40 cycles of the last pixel, worst latency over 1040 cycles
    drain a, k 9: failed, pair 0 gave 6143 of 6144 codes within 40 cycles of the last pixel, worst latency over 1040 cycles
    drain a, k 12: lane 0 wrote no last line-buffer word of pair 0 within 40 cycles

Codes were missing for ``k`` = 1 to 9 and the last line-buffer word for
``k`` = 1 to 12, in all three variants. The error of the last row B pixel
waited for the shares of the next pair's first row B position, 13 advances
after the pair's last slot.

2. Fix
======

Each register now loads on an enable of its own (commit 22d13eb). While the
slot entering register 0 waits for a pixel and the previous pair's last slot
has had fewer than 11 advances, the registers from ``b`` on take a drain
step of two advances, where ``b`` counts the advances of register 0 since
that slot, and register ``b`` loads empty slots. The next pair's slots stay
together. The loop's feedback loads only for a slot whose next pixel of the
row is in the pipeline, so a first pixel behind a drain step keeps its
clamped base, and two cycles after the last row B pixel's shares are taken
the line buffer completes that pixel's error. The register file's read port
loads with the lane's registers 2, 5 and 6. Specification 4.1, 4.3, 4.6 and
4.7 and interface 2.3 and 4.3 describe it.

The same drain runs then passed for every ``k`` from 0 to 14 and every
variant, with pair 1's codes all correct after them::

    drain a, k 1: passed, pair 0 gave 6144 of 6144 codes within 40 cycles of the last pixel, worst latency 20 cycles, last word stored after 26 cycles
    drain c, k 12: passed, pair 0 gave 6144 of 6144 codes within 40 cycles of the sink release, worst latency 18 cycles, last word stored after 23 cycles

With the source always valid and the sink always ready the lane takes no
drain step: the bench's workload measures 0.9993 pixels a cycle, as before,
and the lane bench's other runs keep their check counts.

3. Layout
=========

Run 83 laid out the first form of the fix (RTL of commit 5747c90). The base
closed, but the ECO stage failed its count: 598 cells added. The flush had
cleared ``share_valid`` through a gate in front of the 111 selects of the
line buffer's share sums, so every ``stored_q`` path started on that gate's
buffer tree. With the ECO's saturator behind it, 26 ``stored_q`` endpoints
stood 0.216 ns under zero before the first repair, which aims under the
base's worst slack (0.205 ns there), and that repair strung 288 buffers on
them. Commit 1c10371 gives the line buffer a copy of ``share_valid`` in a
flop of its own, cleared for the flush, and run 84 is the base of that RTL.
Run 85 is its ECO: 341 cells added, none resized or moved.

The ECO stage's final report had read the base flow's 1.2 ns margin at the
store registers (-0.849 ns at ``stored_q`` on a layout at +0.096 ns).
Commit ec9987d leaves that margin out there, as the ECO stage's own repair
does, and the layout stays the same (final DEF md5 d9b299d6).

The flow's figures of the three runs and of release 1.2's run 73 follow.

===============================  ==========  ==========  ==========
Figure                           Run 73      Run 83      Run 84
===============================  ==========  ==========  ==========
Cells after synthesis            123,368     127,457     124,447
Placed setup, slow corner        +0.183      +0.235      +0.129
Setup after the tree             +0.041      +0.113      +0.038
Routed setup, slow corner        +0.116      +0.215      +0.097
Routed hold, fast corner         +0.101      +0.263      +0.307
Worst ``stored_q`` endpoint      +1.657      +1.742      +1.691
Insertion, latest sink, OCV      2.718       2.594       2.739
Tree buffer input slew (ps)      171.6       182.2       189.0
Global-route overflow (edges)    22          -           143
ECO cells added                  308         598         341
Final DEF md5                    f8142e73    -           d18d0530
===============================  ==========  ==========  ==========

Run 84 passed every project check in the working tree at commit ec9987d:
the slack at each stage, the scan shift simulation (18 chains, 16,178
flops, 132 to 944 a chain), the four-state reset check, the supply feed
points, equivalence of the routed netlist to the RTL (EQUIVALENT in 129 s),
the ``stored_q`` reserve (PATH CLASSES PASS) and the pin places (PIN PLACES
PASS). Run 85 passed the ECO's: ECO COUNT PASS (341 of 400), CLOCK WIRING
PASS (6,575 clock nets compared, 0 changed), the clock report, the
floorplan check, scan (18 chains, 16,179 flops, 132 to 945 a chain), the
reset check on the patched RTL and EQUIVALENT in 128 s. Its routed setup is
+0.096 ns and hold +0.099 ns in the flow. The global router left 143
overflowing edges on run 84, and detailed routing cleared them with no
marker.

4. Sign-off's mutants
=====================

Sign-off's mutant check on the changed RTL caught 29 of 30 and 19 of 20
(limits 26 and 14), at commit 22d13eb and again in runs 90 and 91. Both survivors sit in the drain's control and
change only when codes leave, which the top-level bench does not time:

- survivor 4: bit 1 of the constant 8 in ``4'(k) >= bound_q``;
- survivor 95: ``bound_q``'s count stuck at 0, which never drains.

The lane bench's drain runs catch both: with each applied to a copy of
the RTL, survivor 4 fails the runs with ``k`` of 9 and 10 and survivor 95
those with ``k`` of 1 to 12. The top-level bench is locked, so the lane
bench is where these are caught, and CI runs it.

5. Cell area
============

Run 86 is the whole sign-off of ``hts_top`` on run 84's layout with
``--record``, in a clean clone of commit ec9987d, whose build rebuilt runs
84 and 85 byte for byte and passed every project check. It passed every
check but the goals::

    fail cell_area_um2: 2.3745e+06 (at most 2.37e+06)
    SIGNOFF FAIL hts_top (not signed off): 28 passed; failed: goals

with 149.73 mW, setup +0.527 ns and hold +0.081 ns at 128 MHz. The cells
held 32,700 um2 more than release 1.2's layout of run 73, rebuilt byte for
byte from tag ``v1.2`` for the comparison. The RTL adds 15 registers and
seven clock gates a lane, about 8,000 um2 with their logic. Synthesis gave
14,000 um2 more, as it maps the flat design anew, mostly in the lanes'
loop, and the layout 21,000 um2 more, in repair buffers, in the table
registers' gate copies and in the loop's sizing.

Run 87 (commit b2da0eb) gives the rows of registers 4 and 10 flops of
their own, so that the base select and the code select come from flops
again: 2.3766 mm2, routed +0.116 ns, and 168.37 mW at 144 MHz in sign-off's
power check. The repair after the tree aimed at 0.3 ns of setup slack,
set for run 10's fall from the tree to the routed layout, which came from
the estimates' wire resistance and was mended in run 18. Runs 73 and 84
gained slack from the tree to the routed repair, and their loop paths
never reached 0.3 ns after the tree, so that repair spent area on them up
to its price. Commit da51e75 has it aim at 0.1 ns. Run 88 is that flow,
and run 89 its ECO.

===============================  ==========  ==========  ==========
Figure (flow)                    Run 84      Run 87      Run 88
===============================  ==========  ==========  ==========
Cells after synthesis            124,447     124,947     124,947
Cell area (mm2)                  2.3745      2.3766      2.3612
Setup after the tree             +0.038      +0.143      +0.144
Routed setup, slow corner        +0.097      +0.116      +0.064
Routed hold, fast corner         +0.307      +0.327      +0.328
Worst ``stored_q`` endpoint      +1.691      -           +1.574
Global-route overflow (edges)    143         -           18
Final DEF md5                    d18d0530    -           fa5187ad
===============================  ==========  ==========  ==========

Run 88 passed every project check in the working tree at commit da51e75
(scan 18 chains, 16,186 flops, 132 to 945 a chain; EQUIVALENT in 131 s;
PATH CLASSES PASS; PIN PLACES PASS), with insertion 2.355 to 2.727 ns with
OCV and 187.7 ps at the tree's buffer inputs (clock report pass). Run 89,
its ECO, adds 388 cells and resizes and moves none (ECO COUNT PASS, 388 of
400), changes no clock net's wiring (6,898 compared), passes scan (16,187
flops), the reset check and EQUIVALENT in 119 s, with routed setup +0.063
ns and hold +0.099 ns in the flow (final DEF md5 94d6d1f3). Its first
repair, aimed under the base's worst slack at 0.054 ns, found 4 endpoints
under the aim and added 73 cells to the edit's 315.

6. Sign-off
===========

``make signoff SIGNOFF_ARGS="--record -j 14"`` ran in a clean clone of
commit da51e75. Its build rebuilt runs 88 and 89 byte for byte (final DEF
md5 fa5187ad and 94d6d1f3) and passed every project check, and the four
configurations then passed::

    SIGNOFF PASS hts_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hts_top_eco: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS hts_top_144: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hts_top_144_eco: 31 passed; not applicable: rebuilt, levels, record

=====================  ==========  ==========  ==========  ==========
Figure                 Run 90      Run 91      Run 92      Run 93
=====================  ==========  ==========  ==========  ==========
Configuration          hts_top     hts_top     hts_top     hts_top
                                   _eco        _144        _144_eco
Power (mW)             149.01      149.17      167.61      167.80
Cell area (mm2)        2.3612      2.3646      2.3612      2.3646
Setup slack (ns)       +0.506      +0.507      +0.072      +0.073
Hold slack (ns)        +0.082      +0.082      +0.082      +0.082
Clock skew (ns)        0.360       0.360       0.360       0.360
=====================  ==========  ==========  ==========  ==========

``runs/signoff.csv`` holds their figures. ``make GRADE=144 handoff`` then
passed in the clone for both revisions (``doc/handoff.rst``, section 8).
No run with ``--release`` was made for these layouts.

7. Sink stalls round a pair's end
=================================

The drain runs' sink-stall variant raised its stall at the falling edge
after the rising edge that took the pair's last pixel (edge P), so
``drop_ready`` was first 0 at edge P + 2, and the last code left 18 cycles
after the stall ended for that start alone. The lane bench's stall pass
(commit be93684, ``+stall``) places stalls of 1, 7 and 300 cycles to begin
at every edge from P - 3 to P + 21, with 0, 5 and 14 pixels of the next
pair taken before the source stops: 225 stalls, each followed by pair 1
with every code checked. Counting as n the edges with ``drop_ready`` at 0
from P - 1 until the last code leaves, every stall passed::

    stall 0+7, k 14: passed, stall from P+0 (lane 0), last pixel 6145 cycles after the page start, last word of pair 0 stored 33-7 33-7 33-7 33-7 cycles after it, less m
    stall -2+7, k 5: passed, stall from P-9 (lane 0), last pixel 6152 cycles after the page start, last word of pair 0 stored 25-0 25-0 25-0 25-0 cycles after it, less m
    stall: last word of pair 0 stored at least 23 cycles after its last pixel, and at most 26 + m

The last code left exactly 20 + n cycles after P in every stall, and the
last word 23 to 26 + n cycles after it. A stall whose first edge is P - 2
or earlier holds the last pixel back (P moves by the stall's length, to
6152 in the second line above), and n is then counted from the new P.
Specification 4.1 states this (design review SD-6).

The pass fails on two changed copies of the RTL, run once each: with the
drain steps removed (``drain`` held at 0) 75 of the 225 stalls fail, as
pair 0 does not finish; with the flush one cycle later 22 fail, the last
word 27 cycles after P with no stall cycle counted. Two further copies
pass it: the output skid blocking the pipeline as soon as its head waits
(``full`` also set by ``drop_valid & !drop_ready``), or for one cycle more
after each cycle in which it waits. By reasoning, both move only
``pix_ready`` during a sink stall, which the interface leaves open, and no
lane bench run times ``pix_ready`` there.
