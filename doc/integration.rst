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

2. Revisions
============

The block is delivered in two revisions with the same outline, pins, port
budgets, macros and clock tree. The base revision ships first. The ECO
revision adds the saturation select of section 7, which awaits the
customer's approval of a coated-media profile. The revisions are listed
below.

=========  ==============================  ===============================  ==========================
Revision   Layout                          Sign-off configuration           Hand-off folder
=========  ==============================  ===============================  ==========================
base       routed by the flow              ``signoff/hts_top.toml``         ``build/handoff/base/``
ECO        the base layout, edited by      the ECO's own configuration,     ``build/handoff/eco/``
           the ECO script (section 8)      with the same limits
=========  ==============================  ===============================  ==========================

Each revision has its own GDS, abstract, netlist, timing views, SPEF and
SDC. The chip takes all of them from one folder. The hand-off check of the
ECO revision compares its outline, every pin's direction, layer and shape,
and every port budget of both modes with the base revision's, and fails on
any difference, so the chip's floorplan and constraints serve both.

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
and 0.72 um deep at the die edge. The positions in the abstract of the base
revision's layout, unchanged from run 18 to run 58, are listed below in block coordinates, with the origin at the die's
south-west corner.

==============================================  ==========  ========================================
Pins                                            Edge        Position (um)
==============================================  ==========  ========================================
lane 0 ``pix_*``                                west        y = 611.10 to 642.18
lane 1 ``pix_*``                                west        y = 805.98 to 837.06
lane 2 ``pix_*``                                west        y = 1,468.74 to 1,499.82
lane 3 ``pix_*``                                west        y = 1,706.46 to 1,737.54
lane 0 ``drop_*``                               east        y = 581.70 to 595.98
lane 1 ``drop_*``                               east        y = 805.98 to 820.26
lane 2 ``drop_*``                               east        y = 1,282.26 to 1,296.54
lane 3 ``drop_*``                               east        y = 1,711.50 to 1,725.78
``reg_*``, ``reg_clk``, ``reg_rst_n``           north       x = 916.32 to 1,087.20
``clk``, ``rst_n``, ``scan_en``, ``test_mode``  north       x = 1,892.64 to 1,906.08
==============================================  ==========  ========================================

Signals of the block route on Metal1 to Metal5 only, and TopMetal1 holds
only the block's supply straps. The abstract nevertheless closes every
layer from Metal1 to TopMetal1 over the whole die, so the chip routes no
signal across the block below TopMetal2, and reaches the signal pins from
outside the die.

4. Clocks and budgets
=====================

4.1 Port budgets
----------------

``clk`` is the 128 MHz core clock and ``reg_clk`` the 50 MHz register-port
clock, asynchronous to it. Port budgets count from the mean clock arrival at
the port registers, as listed below. They are the same in both revisions.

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

The figures of the base revision's layout of release 1.1 (run 55, judged
by sign-off run 58) are listed below, with release 1.0's (run 37) beside
them; release 1.1's tree is later by about 0.43 ns, within the same limit.

=================================================  ==================  ==================  ==================
Figure                                             Slow corner (ns)    Fast corner (ns)    Release 1.0, slow
=================================================  ==================  ==================  ==================
Mean arrival at the registers, sign-off            2.416               1.136               1.988
Insertion delay with 5% OCV, flow's clock report   2.300 to 2.696      not reported        1.814 to 2.170
Clock-tree arcs of the hand-off timing views       2.059 to 2.436      0.949 to 1.110      1.593 to 1.931
=================================================  ==================  ==================  ==================

The timing views give the insertion delay for an ideal edge at the ``clk``
pin. ``reg_clk`` reaches its registers at a mean of 0.671 ns at the slow
corner in sign-off run 58.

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
3%. Sign-off run 58 measured the block's share on the base revision's layout
of release 1.1 at the workload's 147.6 mW (release 1.0: run 37, 164.7 mW),
as listed below. The ECO revision is measured by its own sign-off run,
whose ``ir/`` reports are handed over with it.

=========  ==================  ===============  ===========  ==================
Rail       Worst drop (mV)     Share of 1.2 V   Limit        Release 1.0
=========  ==================  ===============  ===========  ==================
``VDD``    0.91                0.076%           3%           1.04 mV, 0.087%
``VSS``    1.18                0.098%           3%           1.57 mV, 0.131%
=========  ==================  ===============  ===========  ==================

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
differs from the base revision as listed below (release 1.1: run 59, commit
given in ``runs/runs.rst``; release 1.0: run 40).

=========================================  ==============================================================
Place                                      Change
=========================================  ==============================================================
register file                              the new control flop ``u_regfile.saturate_q`` and the gates of
                                           the read-back of ``CTRL`` bit 2
control register's clock leaf              one more sink, the new flop, on the leaf of ``u_regfile.run_q``
                                           (three sinks with it, of the eight allowed)
each lane's line buffer                    the saturation select on bits 9 and 8 of the stored error of
                                           each colour, ahead of ``stored_q``, and the select's buffers
cells in place                             seven cells on the new paths resized by the routed repair, two
                                           of them shifted to the nearest free site (326 added, 333
                                           disturbed in all)
scan                                       the new flop stands ahead of ``u_regfile.run_q`` in its chain,
                                           which is one flop longer
=========================================  ==============================================================

The ECO run's report, handed over in ``eco/`` with the script and the
equivalence proof, gives the counts of cells added, resized and moved and
of nets routed again. Pins, port budgets, the clock insertion delay of
section 4.2 and the supply figures of section 5 are those of the base
revision; the ECO revision's timing views, SPEF and sign-off reports are
its own, since the edited nets change the timing inside the block.
