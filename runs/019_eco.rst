.. ------------------------------------------------------------------
.. 019_eco.rst: runs 59 and 60, the ECO revision on release 1.1's base
.. ------------------------------------------------------------------

=====================================================================
Runs 59 and 60: the ECO revision on release 1.1's base layout
=====================================================================

1. What was run
===============

Run 59 is ``make eco`` at commit 4c416a2 on release 1.1's base layout
(run 55's, final DEF md5 1cf07e34), then ``make eco-gds`` and ``make
eco-project-checks`` at commit f49963e, whose only change to the flow is
the clock report's limit on the tree's own inputs (220 ps,
``scripts/clock_report.tcl``). The stage is that of release 1.0 (section
2.2 of "Inside the ECO flow of ICC II: from pre-tapeout to freeze
silicon" for placement, ``runs/016_eco.rst``) with two changes:

- The first repair, on estimated wires, keeps every cell of the base
  revision as it is (dont_touch): it may buffer the new paths in free sites
  and size new cells only. A resized cell is a replaced one, and counts.
- ``scripts/eco_count.py`` counts the cells disturbed as those added,
  resized or moved, each once, against 400; ``signoff/hts_top_eco.toml``
  bounds their sum with a goal too.

With the base held through the routed rounds as well (the first form of
run 59), the routed round mended 7 endpoints at ``stored_q`` of the line
buffers with 104 buffers: 430 cells added, ECO COUNT FAIL. The routed
rounds therefore may size cells in place (commit 4c416a2), where one
count mends a path that buffering mends with many.

Run 60 is ``signoff run signoff/hts_top_eco.toml --record`` on run 59's
layout, at commit 801d382.

2. Results of the stage (run 59)
================================

=================================  ==============================  ============================
Item                               Run 59                          Release 1.0 (runs 40, 41)
=================================  ==============================  ============================
Edit list                          314 cells (313 gates and the    314
                                   new flop), 0 removed
After the first repair             326 new cells                   326
Routed rounds                      2: setup -0.078 ns, then        1
                                   +0.054 ns; 7 cells sized
Cells added, resized, moved        326, 7, 2: 333 disturbed        326, 92, 49: 413 disturbed
                                   (328 added and moved)           (375 added and moved)
Limit                              400 disturbed, ECO COUNT PASS   400 added and moved
Clock nets, wiring                 6,268 compared, 0 changed,      0 changed
                                   CLOCK WIRING PASS
Clock wiring put back (restore)    0 nets                          0 nets
New flop                           on the control register's       same leaf, 7 of 8
                                   leaf, 3 of 8 sinks
Setup, hold (flow, extracted)      +0.054 ns, +0.057 ns            +0.197 ns, +0.072 ns
Scan shift simulation              18 chains, 16,127 flops, 132    18 chains, 132 to 942
                                   to 941 a chain, SCAN PASS
Four-state reset check             XCHECK PASS on the patched RTL  pass
Equivalence, routed netlist to     EQUIVALENT in 124 s             EQUIVALENT in 123 s
the patched RTL
Clock report                       pass: insertion 2.30 to 2.70    pass
                                   ns, clock-pin slew 97.1 ps,
                                   tree inputs 204.3 ps
Floorplan check                    passed                          passed
=================================  ==============================  ============================

The proof's verdict, from ``build/eco/hts_top/reports/eco_equiv.log``::

    verdict      EQUIVALENT (exit 0)
    wall time    124 s

3. Why the patched RTL has fewer cells
======================================

The patched RTL synthesizes to 124,531 cells and 12 SRAMs against the
base's 125,674. Synthesis maps the flat design in one pass, and with the
new control register and its select the whole mapping comes out
differently, not only the clamp: by cell type, the base netlist has 2,042
more ``sg13g2_inv_1``, 1,515 more ``sg13g2_nand2b_1``, 1,093 more
``sg13g2_xor2_1`` and 664 more ``sg13g2_nand2_1``; the ECO netlist has
1,151 more ``sg13g2_buf_2``, 901 more ``sg13g2_o21ai_1``, 896 more
``sg13g2_xnor2_1``, 499 more ``sg13g2_a21o_1`` and 420 more
``sg13g2_buf_4``. Its registers are the base's, by name, and one more
(``u_regfile.saturate_q``). ``scripts/eco_diff.py`` draws the edit list
from the ECO netlist by matching registers by name and comparing each
register's fan-in cone by its function over random patterns, so the
cones that differ only in their mapping stay as the base layout has them;
the proof of section 2 shows that the result is the patched RTL.

4. Sign-off (run 60)
====================

Run 60 is ``signoff run signoff/hts_top_eco.toml --record -j 12`` at commit
801d382 on run 59's layout (31 min), which wrote the ECO revision's rows of
``runs/signoff.csv``. Its verdict::

    SIGNOFF PASS hts_top_eco: 31 passed; not applicable: rebuilt, levels, record

=================================  ======================  ======================  ==============
Figure                             Run 60                  Release 1.0 (run 41)    Limit
=================================  ======================  ======================  ==============
Setup slack, worst corner          +0.155 ns (slow)        +0.237 ns               0
Hold slack, worst corner           +0.043 ns (fast)        +0.059 ns               0
Power at the workload              147.78 mW               164.90 mW               150 mW
Cell area                          2.323 mm2               2.436 mm2               2.37 mm2
Cells added, resized, moved        326, 7, 2               326, 87, 49
Cells disturbed (goal's sum)       335                     not counted             400
Cells added and moved              328                     375                     400
Nets routed again                  573                     726
Clock mean arrival, skew, slew     2.417 ns, 0.385 ns,     1.990 ns, 0.342 ns,     3.0 ns, -,
                                   92.6 ps                 126.8 ps                150 ps
Static IR drop                     0.098% (1.18 mV)        0.131% (1.57 mV)        3%
Frozen: pins, order, outline,      0 changes each; the     the same
clock tree                         new flop excepted
Coverage, mutants, faults          100%, 99.59%; 30/30,    the same
                                   20/20; 4 faults caught
DRC, LVS                           pass, pass              pass, pass
=================================  ======================  ======================  ==============

The goal ``eco_cells_disturbed`` sums sign-off's three counts, so the two
cells that were both resized and moved count twice there (335), and once in
``make eco-checks`` (333). Sign-off's ``rtl`` check proves 15,706 of the
16,127 registers' next states and rests the rest on random cycles, as for
the base revision; ``make eco-equiv`` proves the routed netlist in full.
