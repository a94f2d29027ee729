.. ------------------------------------------------------------------
.. integration.rst: notes for placing hts_top in the chip
.. ------------------------------------------------------------------

==============================
remora-hts integration notes
==============================

1. Block
========

``hts_top`` is one flat hard block of 2,980 x 2,302 um (6.86 mm2) with a
core of 2,940 x 2,262 um inside a 20 um margin. The chip carries four
instances, each of four lanes, so sixteen lanes cover the 48,000 pixels of a
40-inch row at 1,200 dpi. Its ports, transfers and registers are given in
``interface.rst``.

2. Pins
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

Signal pins are on Metal2 (north) and Metal3 (west and east). Signals of the
block route on Metal1 to Metal5 only, so the chip may route over the block on
TopMetal1 between the block's straps and on TopMetal2.

3. Clocks and budgets
=====================

``clk`` is the 128 MHz core clock and ``reg_clk`` the 50 MHz register-port
clock, asynchronous to it. The neighbours' interfaces are budgeted on a clock
insertion delay of at most 3.0 ns inside the block, from the ``clk`` pin to
every register and SRAM clock pin at the slow corner. The current layout
misses that figure. Its arrivals at the slow corner run from 2.861 to
3.683 ns in sign-off's timing (mean 3.083 ns), and the open list of the
block carries the item. Port budgets count from the mean clock arrival at
the port registers, as listed below.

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

4. Power
========

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V. Its supply pins
are vertical TopMetal1 straps, 4 um wide, alternating ``VDD`` and ``VSS``
every 37.8 um, so each net repeats every 75.6 um. The chip's TopMetal2 power
straps must cross them horizontally, 10 um wide, with ``VDD`` at y = 25.2 um
plus multiples of 100.8 um and ``VSS`` at y = 75.6 um plus multiples of 100.8
um in block coordinates, and join each TopMetal1 strap of the same net at
every crossing. Sign-off feeds the block at exactly those crossings
(``signoff/hts_top.power.toml``, written by ``scripts/power_sources.py``).

The static drop limit of the requirements, 3% a rail, is the block's share,
measured from those crossings to every cell and SRAM pin. The chip's
TopMetal2 network from its bumps to the crossings adds its own drop on top,
so the chip's budget for that network is its total limit less the 3% that the
block uses.

5. Test
=======

Scan shift runs at 25 MHz with ``test_mode`` and ``scan_en`` at 1. In test
mode both reset pins reach the flops directly, so the tester holds them
inactive during shift. The 18 chains and their lengths are reported by the
flow's stitch step, and a chain whose head is a falling-edge flop delivers
its pattern one cycle earlier than its flop count (specification section
7.3). ``scan_out`` carries the last flop of each chain and has no defined
value in functional use.
