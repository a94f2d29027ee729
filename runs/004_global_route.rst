.. ------------------------------------------------------------------
.. 004_global_route.rst: clock tree and the first global routes
.. ------------------------------------------------------------------

=========================================
Runs 7 and 8: clock tree and global route
=========================================

Run 7 took the frozen RTL in its outline (commit c4eb36a, ``make cts`` and
``make route`` from a clean worktree, 8 threads) through the clock tree into
global route, where the stage stopped on overflow.

1. Clock tree
=============

The tree met its limits. Every clock gate drives one buffer, the twelve SRAM
clock pins hang on the register tree through a buffer each, and the control
register's leaf keeps free places. The clock report, at the slow corner with
late arrivals and on-chip variation, read::

    clock        sinks   min (ns)  mean (ns)   max (ns)     skew
    clk          16006      2.497      2.627      2.826    0.329
    reg_clk        132      0.752      0.758      0.774    0.022
    insertion delay limit 3.000 ns at the slow corner, late arrival with OCV

The worst clock-pin slew was 135.6 ps at the typical corner, against 150 ps.
Two earlier attempts missed the 3.0 ns limit, one by 0.287 ns at an SRAM
pin, one by 66 ps behind a small tree buffer that the SRAM buffer's wire
also loaded, which a larger buffer mended.

After the tree and its repair, setup at the slow corner in functional mode
read -0.410 ns (TNS -43.9 ns), from lane 3's loop stage 1 register into stage
2 (``u_weight.weight_carry_q[1][4]`` to ``u_decision.result_code[15]``). The
design met the clock at placement with ideal clocks in run 6, before the
fences and keep-outs of this run, so either the tree's skew or the changed
placement costs the path. The two were not told apart. Hold read +0.319 ns, shift mode +3.985 ns.

2. Global route
===============

Global route overflowed by 352,139 tracks, and 29.6% of the die asked for
more than detailed routing can fill. The congestion map shows vertical
overflow in every corridor and row end of the macro rows, and vertical and
horizontal overflow in the west half of the register-file strip. Two causes
stand out.

* The line-buffer controllers sit in the pin channels, and 1,072 nets join
  the south channel to the middle band after repair, against about 70 a lane
  in the plan. The crossing nets include the read queue (``word_q``), the
  error sums and the packing registers, so the interface between the loop
  and the line buffer is several times wider than planned. Only Metal2 and
  Metal4 cross a row, and only in the corridors and row ends.
* The register file's four read ports fan its 4,445 table bits out to four
  multiplexer trees, whose outputs run across the lane strips.

Run 8 repeated global route alone on run 7's clock-tree database with other
settings. The results are listed below.

=============================================  ==========  ===================
Setting                                        Overflow    Die over capacity
=============================================  ==========  ===================
Metal2 0.65, Metal3 0.5, above 0.15 (run 7)    352,139     29.6%
Same, Metal2 0.1 in corridors and row ends     354,257     29.8%
Metal2 0.4, Metal3 0.35, gaps 0.05             195,348     30.2%
=============================================  ==========  ===================

Lower reserves halve the overflow but leave the same share of the die over
capacity, so settings alone do not close it. The causes named above were not
the main one. Run 10 (``005_routed.rst``) found that the scan stitching chained
the flops by x alone, so the chains ran up and down the die across every SRAM
row. The fix lies in the wiring the
design asks for: a narrow line-buffer interface that keeps the error sums,
scaling and packing in the lane and sends only packed words across the rows,
fences that hold through repair and legalization, and read ports whose
multiplexers sit beside their lanes. Detailed routing, fill, the GDS and a
whole sign-off were not run.

Run 9 is the CI run of commit 7b2a4c2 from a fresh clone. Its placement read
-0.003 ns (TNS -0.005 ns) and its clock tree gave the same figures as run 7,
to the picosecond, so the flow repeats exactly. The scan shift simulation
passed all 18 chains and the equivalence proof passed on the clock-tree
netlist of that run.
