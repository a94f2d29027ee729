.. ------------------------------------------------------------------
.. integration.rst: notes for placing hts_top in the chip
.. ------------------------------------------------------------------

==============================
remora-hts integration notes
==============================

1. Block
========

``hts_top`` is one flat hard block of 2,980.32 x 2,305.80 um (6.87 mm2),
with a core of 2,940 x 2,260.44 um inside a margin of about 20 um. The chip
carries four instances, each of four lanes, so sixteen lanes cover the
48,000 pixels of a 40-inch row at 1,200 dpi. Its ports, transfers and
registers are given in ``interface.rst``. The views that are handed over,
and how they are built and checked, are given in ``handoff.rst``.

The block comes in two speed grades, with ``clk`` at 7.8125 ns (128 MHz)
or at 6.944 ns (144 MHz) in the functional mode. The grades differ in
nothing else. Both ship one layout of each revision, which the flow closes
at 144 MHz (``make GRADE=144``), and the chip picks its grade by the
constraints and timing views that it loads (section 2).

2. Revisions and grades
=======================

The block is delivered in two revisions with the same outline, pins, port
budgets, macros and clock tree. The base revision ships first. The ECO
revision adds the saturation select of section 7, which awaits the
customer's approval of a coated-media profile. Each revision has one
layout, which serves both grades and is signed off at each grade's period
by a configuration of its own. The revisions are listed below.

=========  ===================================  ===========================================  ============================
Revision   Layout                               Sign-off configurations                      Hand-off folder
=========  ===================================  ===========================================  ============================
base       routed by the flow at 144 MHz        ``signoff/hts_top.toml`` (128 MHz) and       ``build/handoff_144/base/``
           (run 88, ``build/hts_top_144/``)     ``signoff/hts_top_144.toml`` (144 MHz)
ECO        the base layout, edited by the ECO   ``signoff/hts_top_eco.toml`` (128 MHz) and   ``build/handoff_144/eco/``
           script (section 8), in               ``signoff/hts_top_144_eco.toml`` (144 MHz),
           ``build/eco_144/hts_top/`` (run 89)  with the base revision's limits
=========  ===================================  ===========================================  ============================

Each revision's folder holds one GDS, abstract, netlist, SPEF of each
corner and SDC of the shift mode, which serve both grades. The files that
belong to one grade are listed below.

=======  ===========  ==========================  ======================================================  ===================
Grade    ``clk``      Functional SDC              Timing views (slow and fast corner)                     Sign-off reports
=======  ===========  ==========================  ======================================================  ===================
128 MHz  7.8125 ns    ``hts_top_func.sdc``        ``hts_top_slow.lib``, ``hts_top_fast.lib``              ``signoff/``
144 MHz  6.944 ns     ``hts_top_144_func.sdc``    ``hts_top_144_slow.lib``, ``hts_top_144_fast.lib``      ``signoff_144/``
=======  ===========  ==========================  ======================================================  ===================

The timing views of both grades carry the same library and cell names, so
the chip loads the views of one grade only. It takes every view from one
revision's folder. The hand-off check of the ECO revision compares its
outline, every pin's direction, layer and shape, and every port budget of
both modes with the base revision's, and fails on any difference, so the
chip's floorplan and constraints serve both.

3. Pins
=======

The pins sit on the block edges by interface, as listed below, so that each
lane's data flow runs west to east at the lane's own height.

==============================================  =====================  ============================================
Pins                                            Edge                   Place
==============================================  =====================  ============================================
``pix_valid``, ``pix_data``, ``pix_ready``      west                   lane ``l``'s pins within lane ``l``'s strip
``drop_valid``, ``drop_code``, ``drop_ready``   east                   lane ``l``'s pins within lane ``l``'s strip
``reg_*``, ``reg_clk``, ``reg_rst_n``           north                  over corridor A
``clk``, ``rst_n``, ``scan_en``, ``test_mode``  north                  over corridor B
``scan_in``, ``scan_out``                       west, east and north   spread by chain, chain 17 north
==============================================  =====================  ============================================

Signal pins are on Metal2 (north) and Metal3 (west and east), 0.2 um wide
and 0.72 um deep at the die edge. Every grade and revision keeps the pin
places of release 1.1's layout (run 55), which the flow takes from
``flow/pin_places.tsv`` and ``make pin-check`` compares with every
layout. The pin centres are listed below in block coordinates, with the
origin at the die's south-west corner.

==============================================  ==========  ========================================
Pins                                            Edge        Position (um)
==============================================  ==========  ========================================
lane 0 ``pix_*``                                west        y = 568.26 to 599.34
lane 1 ``pix_*``                                west        y = 805.98 to 837.06
lane 2 ``pix_*``                                west        y = 1,468.74 to 1,499.82
lane 3 ``pix_*``                                west        y = 1,687.98 to 1,719.06
lane 0 ``drop_*``                               east        y = 578.34 to 592.62
lane 1 ``drop_*``                               east        y = 805.98 to 820.26
lane 2 ``drop_*``                               east        y = 1,282.26 to 1,296.54
lane 3 ``drop_*``                               east        y = 1,519.98 to 1,534.26
``reg_*``, ``reg_clk``, ``reg_rst_n``           north       x = 916.32 to 1,082.40
``clk``, ``rst_n``, ``scan_en``, ``test_mode``  north       x = 1,892.64 to 1,905.12
==============================================  ==========  ========================================

The layouts of release 1.3 (runs 88 and 89) keep them (PIN PLACES PASS
on run 88, and no pin changed by the ECO in its sign-off runs 91 and 93).
An earlier layout of the 144 MHz grade, run 67, did not: its pin placer
followed the 144 MHz netlist and moved 208 of the 345 signal pins within
their regions, by up to 113.4 um, and reordered the 81 pins of the register
port. The flow places the pins from the table from commit 685c5a8 on.

Signals of the block route on Metal1 to Metal5 only, and TopMetal1 holds
only the block's supply straps. The abstract nevertheless closes every
layer from Metal1 to TopMetal1 over the whole die, so the chip routes no
signal across the block below TopMetal2, and reaches the signal pins from
outside the die.

4. Clocks and budgets
=====================

4.1 Port budgets
----------------

``clk`` is the core clock, at 128 MHz (7.8125 ns) or 144 MHz (6.944 ns)
by grade, and ``reg_clk`` the 50 MHz register-port clock, asynchronous to
it. Port budgets count from the mean clock arrival at the port registers,
as listed below. They are the same in both revisions and, in ns, in both
grades.

=========================  ===========  ===========  =============
Ports                      Clock        Input (ns)   Output (ns)
=========================  ===========  ===========  =============
``pix_*``, ``drop_*``      ``clk``      3.1          3.5
``reg_*``                  ``reg_clk``  9.0          9.0
``scan_*`` (shift mode)    both         30% of 40    30% of 40
=========================  ===========  ===========  =============

Each input is expected from a driver no weaker than ``sg13g2_buf_4``, and
each output drives up to 20 fF. ``rst_n`` and ``reg_rst_n`` may be asserted
at any time and are released inside the block through reset synchronizers.

4.2 Clock insertion delay
-------------------------

The port registers are clocked one insertion delay after the edge at the
``clk`` pin, so the neighbours' interfaces see the block's outputs and
sample its inputs that much later than the chip's clock edge. Both
neighbours' interfaces are budgeted on an insertion delay of at most
3.0 ns inside the block, from the ``clk`` pin to every register and SRAM
clock pin at the slow corner, and that is the figure they may count on.
The ECO leaves the clock tree as it is, so the figure holds for both
revisions.

The figures of the base revision's layout of release 1.3 are listed
below, each with its run, with those of release 1.2 (run 73, judged by
sign-off runs 75 and 77) and release 1.1 (run 55, judged by sign-off run
58) beside them. Each figure of release 1.3 lies within 0.05 ns of
release 1.2's, and the latest sink with OCV keeps 0.27 ns of the 3.0 ns.

===================================  ================  ================  =================  =================  ======================================================
Figure                               Slow corner (ns)  Fast corner (ns)  Release 1.2, slow  Release 1.1, slow  Run
===================================  ================  ================  =================  =================  ======================================================
Mean arrival at the port registers   2.472             1.154             2.515              2.416              sign-off of ``hts_top_144`` and of ``hts_top`` on run 88 (runs 92, 90)
Arrival at the register sinks        2.305 to 2.665    not reported      2.338 to 2.657     2.26 to 2.64       sign-off's sink arrivals of run 92 (``scripts/clock_skew_parts.py``)
Insertion delay with 5% OCV          2.355 to 2.727    not reported      2.390 to 2.718     2.300 to 2.696     flow's clock report of run 88
Clock-tree arcs of the timing views  2.112 to 2.466    0.976 to 1.111    2.147 to 2.459     2.059 to 2.436     hand-off views of run 88's layout, both grades
===================================  ================  ================  =================  =================  ======================================================

The timing views give the insertion delay for an ideal edge at the ``clk``
pin, and both grades' views give the same arcs. ``reg_clk`` reaches its
port registers at a mean of 0.675 ns at the slow corner in the sign-off of
``hts_top_144`` and of ``hts_top`` on run 88 (0.714 ns in release 1.2,
sign-off runs 75 and 77; 0.671 ns in release 1.1, sign-off run 58). On
the ECO revision (run 89), the sign-off of ``hts_top_144_eco`` and of
``hts_top_eco`` (runs 93 and 91) both read a mean arrival at the port
registers of 2.472 ns at the slow corner and 1.154 ns at the fast corner,
and the ECO revision's timing views give arcs of 2.112 to 2.466 ns at the
slow corner and 0.976 to 1.111 ns at the fast corner, within 1 ps of the
base revision's.

5. Power
========

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V. Its supply pins
are vertical TopMetal1 straps, 4 um wide, alternating ``VDD`` and ``VSS``
every 37.8 um, so each net repeats every 75.6 um. The chip's TopMetal2 power
straps must cross them horizontally, 10 um wide, with ``VDD`` at y = 25.2 um
plus multiples of 100.8 um and ``VSS`` at y = 75.6 um plus multiples of 100.8
um in block coordinates, and join each TopMetal1 strap of the same net at
every crossing. Sign-off feeds the block at exactly those crossings
(``signoff/hts_top.power.toml``, written by ``scripts/power_sources.py``).

The drops of the block and of the chip's network add, so the static drop
limit of the specification is shared between them. The block's share is
3% of the supply on each rail, measured from the crossings to every cell
and SRAM supply pin. The chip's TopMetal2 network from its bumps to the
crossings must keep its own drop within the chip's total limit less that
3%. Sign-off measured the block's share on the base revision's layout of
release 1.3 at each grade's workload power, 167.6 mW at 144 MHz in the
sign-off of ``hts_top_144`` on run 88 (run 92) and 149.0 mW at 128 MHz in
the sign-off of ``hts_top`` on run 88 (run 90). The drops are listed
below, with release 1.2's at 144 MHz (run 73, sign-off run 75, 166.3 mW)
and release 1.1's (sign-off run 58, 147.6 mW at 128 MHz) beside them.

=========  =====================  =====================  ===========  =====================  ===================
Rail       144 MHz, worst drop    128 MHz, worst drop    Limit        Release 1.2, 144 MHz   Release 1.1
=========  =====================  =====================  ===========  =====================  ===================
``VDD``    0.996 mV, 0.083%       0.885 mV, 0.074%       3%           1.458 mV, 0.122%       0.91 mV, 0.076%
``VSS``    1.125 mV, 0.094%       1.000 mV, 0.083%       3%           0.964 mV, 0.080%       1.18 mV, 0.098%
=========  =====================  =====================  ===========  =====================  ===================

The ECO revision is measured by its own sign-off runs, whose ``ir/``
reports are handed over with it. On the ECO revision (run 89), the
sign-off of ``hts_top_144_eco`` (run 93) measured worst drops of 0.996 mV
on ``VDD`` and 1.126 mV on ``VSS`` at 167.8 mW, and the sign-off of
``hts_top_eco`` (run 91) 0.885 mV and 1.001 mV at 149.2 mW, each 0.094%
of the supply or less.

6. Test
=======

Scan shift runs at 25 MHz with ``test_mode`` and ``scan_en`` at 1. In test
mode both reset pins reach the flops directly, so the tester holds them
inactive during shift. The 18 chains and their lengths are reported by the
flow's stitch step, and a chain whose head is a falling-edge flop delivers
its pattern one cycle earlier than its flop count (specification section
7.3). ``scan_out`` carries the last flop of each chain and has no defined
value in functional use.

The ECO revision's new control flop joins the scan chain that passes the
control register, so that chain is one flop longer than in the base
revision. The tester therefore takes the chain lengths and patterns of the
revision that it tests.

7. Control bit
==============

Bit 2 of the control register ``CTRL`` (address ``0x000``) differs between
the revisions, as listed below. Every other register and field is the same
in both.

=========  ================================================================================
Revision   ``CTRL`` bit 2
=========  ================================================================================
base       reserved, reads 0 and ignores writes; every lane saturates the error that it
           stores in its line buffer at plus or minus 511 codes
ECO        when 1, every lane saturates the error that it stores in its line buffer at plus
           or minus 255 codes in place of plus or minus 511; resets to 0 with the core
=========  ================================================================================

The ``ID`` register reads the same in both revisions. Firmware tells them
apart by a write of ``CTRL`` with bit 2 at 1 and a read of ``CTRL``, which
gives bit 2 at 0 in the base revision and at 1 in the ECO revision, and then
writes bit 2 as the print mode needs it.

8. ECO revision
===============

The ECO revision is the base revision's routed layout edited by a script
(``make eco``: ``scripts/eco_diff.py`` and ``flow/eco.tcl``). It follows
section 2.2 of "Inside the ECO flow of ICC II: from pre-tapeout to freeze
silicon" in placing the change's cells in free sites with the least
displacement of the cells in place, and the edit is proved equivalent to
the RTL with the change applied. The SRAMs, the pins, the outline and the
clock tree stay as they are: every clock net keeps its wiring, and the
control register's leaf gains only the branch to the new flop. The layout
of release 1.3, the ECO revision of run 89, differs from the base revision
as listed below.

=========================================  ==============================================================
Place                                      Change
=========================================  ==============================================================
register file                              the new control flop ``u_regfile.saturate_q`` and the gates of
                                           the read-back of ``CTRL`` bit 2
control register's clock leaf              one more sink, the new flop, on the leaf of ``u_regfile.run_q``
                                           (two sinks with it, of the eight allowed)
each lane's line buffer                    the saturation select on bits 9 and 8 of the stored error of
                                           each colour, ahead of ``stored_q``, and the select's buffers
cells in place                             none resized or moved (388 cells added in all, 315 by the edit
                                           and 73 buffers by its repair)
scan                                       the new flop stands ahead of ``u_regfile.run_q`` in its chain,
                                           which is one flop longer
=========================================  ==============================================================

Release 1.1's ECO (run 59) resized seven cells of the base revision on the
new paths and shifted two of them, and disturbed 333 cells with its 326
added. The base revision of release 1.3 keeps at least 1.2 ns of setup
slack at the line buffers' store registers, where the select goes
(specification section 9.1), so the ECO's repair leaves the base
revision's cells as they are.

The ECO run's report, handed over in ``eco/`` with the script and the
equivalence proof, gives the counts of cells added, resized and moved and
of nets routed again. The sign-off of ``hts_top_144_eco`` and of
``hts_top_eco`` on the ECO revision of run 89 (runs 93 and 91) both count
388 cells added, none resized or moved, and 633 nets routed again (522 in
release 1.2, sign-off runs 76 and 78; 573 in release 1.1, sign-off run
60). Pins, port budgets and the clock tree are those of the
base revision. The ECO revision's timing views, SPEF and sign-off reports
are its own, since the edited nets change the timing inside the block.
