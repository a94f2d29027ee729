.. ------------------------------------------------------------------
.. 005_routed.rst: the first routed layout
.. ------------------------------------------------------------------

===============================
Run 10: the first routed layout
===============================

1. Cause of the overflow
========================

The scan stitch sorted the flops with two stable sorts in the wrong order,
so each chain followed x alone. In run 7, 16,108 scan links took 7,786 mm of
wire, 7,774 mm of it vertical, up and down the die across all four SRAM rows,
about 30% of the 25.4 m of signal wire. Only Metal2 and Metal4 in the
corridors and row ends cross a row, so the chains alone filled them.

Three more changes followed the congestion map.

1. The multiplexer that selects the line buffer's read-queue entry was not
   fenced, so its 180 inputs a lane crossed the rows. Found by structure and
   fenced with the line buffer, it leaves 33 to 35 nets a lane crossing.
2. The fences now hold through repair and legalization, and are taken off
   only for the clock tree, whose buffers must sit beside their sinks.
3. The register-file strip has a 40% placement density limit, and global
   route has its own layer reserves (Metal2 0.3, Metal3 0.35, Metal4 0.1,
   Metal5 0.15), while placement keeps the larger ones, which held the clock
   insertion delay down.

2. Figures
==========

Run 10 is ``make place cts route final gds`` at commit eaadf0c from a clean
worktree, 8 threads, 12 minutes from the clock tree to the final database.
The figures before and after are listed below.

===================================  ================  ================
Figure                               Run 7 (c4eb36a)   Run 10 (eaadf0c)
===================================  ================  ================
Scan chain wire                      7,786 mm          411 mm
Signal wire after global route       25.4 m            14.9 m
Global route overflow (tracks)       352,139           225
Die over capacity                    29.6%             2.3%
Router violations                    not routed        0
Markers at SRAM pins                 not routed        0
Antenna violations                   not routed        0
WNS at placement, func               -0.003 (run 9)    -0.118
WNS after the tree, func             -0.410            -0.491
WNS routed and extracted, func       not routed        -0.354
Hold routed and extracted            not routed        0.148
WNS routed and extracted, shift      not routed        6.656
Clock insertion delay (ns)           2.497 to 2.826    2.143 to 3.025
Utilization                          63% after tree    62% routed
===================================  ================  ================

3. Open items
=============

The clock report fails. After the tree five sinks of lane 0's line buffer
(``u_linebuf.even_q``) arrive at 3.085 ns against the 3.0 ns limit, 3.025 ns
after extraction, and the branch of lane 2's ``u_sum_gate`` has 159.9 ps of
clock slew against 150 ps. A larger clock-gate buffer made it worse (88
violations). The late sinks lie in the pin channels, where the fences hold the
line-buffer registers.

Setup misses by 0.354 ns in lane 3's error loop
(``u_weight.weight_carry_q[2][3]`` to ``u_decision.feedback_color[26]``).

A whole sign-off run was started on this layout, and its results belong in a
record of their own. The scan shift simulation and the equivalence proof on
the routed netlist run in CI.
