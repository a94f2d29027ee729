.. ------------------------------------------------------------------
.. 013_clock_tree.rst: clock tree built by construction
.. ------------------------------------------------------------------

==========================================
Runs 24 to 34: clock tree by construction
==========================================

1. Cause
========

Run 18 missed the insertion-delay limit of 3.0 ns at every sink, with 3.011
to 3.880 ns in the flow's report after extraction. The tree builder had the
whole clock. It hung each of the 291 clock gates at the leaf level of the
main tree, about 2.0 ns from the clock pin, and built four to five levels
below each gate (1.2 to 1.4 ns), and then delayed the ungated sinks to
match. Section 10.1 of the specification now derives a tree that the flow
builds itself down to 24 taps, with the gates copied to the leaf level.

2. Runs on run 18's placement
=============================

Runs 24 to 30 ran ``flow/cts.tcl`` alone on the placed database of run 18
(commit 892200a, old RTL), eight threads. Runs 24 to 29 were judged on the
clock report with estimated wires. Run 30 was routed and extracted.

===  ==========================================  ==============  ===========================
Run  Tree                                        Insertion (ns)  Result
===  ==========================================  ==============  ===========================
24   gates split by count, binary H-tree of      not judged      the inverter of the
     eight levels                                                falling-edge flops drove
                                                                 296 sinks, 9.7 ns of slew
25   gates and inverter copied per 8 sinks       2.200 to 2.707  4,534 gates, one tap net
     within 80 um, binary H-tree                                 with 9 pins
26   trunk buffer, centre, four quadrant nodes,  2.151 to 2.596  3,335 gates, three tap
     24 taps, gates within 160 um                                nets over 8 pins
27   as 26, gates drive 6 sinks within 40 um     2.042 to 2.620  6,896 gates, 222.8 ps at
     with no buffer                                              the clock pins
28   as 26, gate buffer kept, gates within       2.141 to 2.569  4,076 gates, global route
     100 um, tap buffers copied                                  stopped at 678 edges
29   as 28, density limits ended ahead of the    not judged      register file's strip kept
     tree                                                        15,595 cells, 629 edges
30   as 29, gates within 200 um, routed          1.761 to 2.217  2,981 gates, 174 edges,
                                                 (extracted)     setup +0.337, hold +0.053
===  ==========================================  ==============  ===========================

The upper tree's delay goes mostly into its buffers (about 0.17 ns each at
the slow corner), so run 26 took the binary H-tree's eight levels down to
four with four branches at each node, which cost nothing at the far taps.
Run 27 showed that a gate of drive 1 can not drive a cluster of registers
itself. The copies' enable and scan-enable wiring crowded global routing in
run 28, and clusters of 200 um took the gates from 4,076 to 2,981 and the
overflow from 678 to 174 edges in run 30. Run 29 also showed that the tree
stage's legalization took the soft density limits of the pin channels and
the register file's strip for keep-outs. It had moved half the cells of the
register file's strip into the lanes' strips in run 18 (13,747 cells in
the strip after placement, 6,555 after the tree), so the limits now end
ahead of the tree, as the fences do.

3. Full flow
============

Runs 31 to 34 are ``make gds`` from the RTL of commit 399d615 on, at eight
threads, in 10 to 11 minutes from RTL to GDS (5 minutes from the tree on).

===================================  ============  ============  ============
Figure                               Run 31        Run 33        Run 34
===================================  ============  ============  ============
Commit                               633ad1b       (width x3)    1699104
Synthesized cells                    125,686       125,686       125,686
Clock gates after copying            2,929         2,964         2,964
Global route overflow (edges)        323           234           244
Router markers                       0             0             0
Setup, routed and extracted          -0.990 ns     +0.146 ns     +0.306 ns
Hold, routed and extracted           +0.064 ns     +0.029 ns     +0.037 ns
Insertion delay, slow corner         1.758 to      1.867 to      1.831 to
                                     2.236 ns      2.218 ns      2.194 ns
Skew over all sinks                  0.478 ns      0.351 ns      0.362 ns
Slew at clock pins, typical          122.2 ps      131.1 ps      126.7 ps
Slew into the tree's buffers         244.0 ps      187.7 ps      186.6 ps
Cells and SRAMs (design area)        4.207 mm2     not read      4.215 mm2
===================================  ============  ============  ============

Run 31 missed setup by 0.990 ns on the recovery of the core reset at line
buffer 0's registers. Repair had strung 69 buffers in a row on the reset's
tree, most of them to cure crosstalk into reset pins, which no limit asks
for::

    gen_lane[0].u_lane.u_linebuf.read_head_q[0]$_DFFE_PP0P_/RESET_B   9.07   10.06   -0.99 (VIOLATED)

With those cures left out, the same net took a tree of ten levels in a
trial on run 31's placement, and run 34's routed repair found nothing to
do::

    [INFO RCX-0910] Routed: setup slack 0.305, total 0.000, hold slack 0.037, pins at or over limits 0.

Run 32 gave each wire of the upper tree its own buffer, started the trunk in
the north pin channel and balanced the taps. Its figures equal run 34's,
which repeated it at the commit. Run 33 gave the upper wires three times
the layer's width. The slew at their far ends stayed at 187.7 ps, since the
load of six buffers sets most of it, and setup fell to +0.146 ns, so the
width went back to twice. Run 31's report of the tree's own inputs (244 ps)
led to the 200 ps limit on them in the clock report, which failed 16 pins
of run 32 at 150 ps.

4. Not run
==========

The clock report and the flow's timing of runs 30 to 34 are the layout
tool's own extraction. Sign-off of run 34's layout is recorded apart.
