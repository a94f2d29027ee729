.. ------------------------------------------------------------------
.. specification.rst: remora-hts block specification
.. ------------------------------------------------------------------

==============================
remora-hts block specification
==============================

1. Design
=========

remora-hts is the vector error-diffusion halftone separator of a page-wide
printer ASIC. Each lane converts one strip of 3,072 pixels, two rows at a
time, from three 12-bit channels in linearized colorant space into one 16-bit
drop code a pixel (eight inks, two bits each). A strip is 3,000 printed pixels
with 36 pixels of overlap on each side. The block holds ``NUM_LANES`` lanes
(4, accepted range 2 to 5), one register file of tables shared by every lane,
and a register port on its own clock. It is built in IHP SG13G2 and hardened
as one flat level, ``hts_top``.

The core clock ``clk`` runs at 128 MHz, which is the row rate of 40 kHz times
3,200 cycles a strip row. A lane accepts one pixel a cycle, so a row pair of
6,144 pixels takes 6,152 cycles (section 4.6) and fits in the 6,400 cycles
that two strip rows allow.

The ports, registers and the outcome of every request are given in
``interface.rst``. This document gives the algorithm, the pipeline, the
memories, clocks, resets, floorplan and budgets.

2. Algorithm
============

2.1 Notation
------------

All arithmetic is on signed integers of unbounded width unless a saturation
is named. ``floor(a / b)`` rounds toward minus infinity, so for a power of two
it is an arithmetic right shift. ``sat14(a)`` clamps ``a`` to the range
-8,192 to 8,191. Channel index ``j`` is 0, 1 or 2. A pixel's input color is
``c[j]``, an unsigned 12-bit value.

The tables are listed below. Their register layout is in ``interface.rst``.

=============  =======================  ================================
Table          Entries                  Field
=============  =======================  ================================
``PLANE``      6 regions x 3 planes     ``a[0..2]`` signed 8-bit, ``d`` signed 22-bit
``MAP``        6 regions x 8 outcomes   tetrahedron index, 0 to 23
``TETRA``      24 tetrahedra            vertex indices ``V[0..3]``, 4-bit each
``MATRIX``     24 tetrahedra            ``M[k][j]``, k = 0..2, signed 10-bit
``VERTEX``     16 vertices              color ``VC[j]`` unsigned 12-bit, drop code ``VD`` 16-bit
=============  =======================  ================================

2.2 Locator
-----------

The region is chosen from three pair comparisons of the input color:
``g01 = c[0] >= c[1]``, ``g12 = c[1] >= c[2]`` and ``g02 = c[0] >= c[2]``.

=========  =====================================  ===================
Region     Condition                              Order of channels
=========  =====================================  ===================
0          ``g01`` and ``g12``                    c0 >= c1 >= c2
1          ``g01``, not ``g12``, ``g02``          c0 >= c2 > c1
2          ``g01``, not ``g12``, not ``g02``      c2 > c0 >= c1
3          not ``g01``, ``g02``                   c1 > c0 >= c2
4          not ``g01``, not ``g02``, ``g12``      c1 >= c2 > c0
5          not ``g01``, not ``g12``               c2 > c1 > c0
=========  =====================================  ===================

The three planes of region ``R`` are tested in parallel. Plane ``i`` gives
the bit ``p[i] = (a[0] c[0] + a[1] c[1] + a[2] c[2] >= d)`` with the
coefficients of ``PLANE[R][i]``, computed exactly. The outcome
``o = p[0] + 2 p[1] + 4 p[2]`` and the region select the tetrahedron
``t = MAP[R][o]``. The tetrahedron depends on the input color only, never on
the diffused error, so its matrix and vertices are fetched ahead of the error
loop.

2.3 Corrected color and weights
-------------------------------

Each pixel has a base color ``b[j]``, which is its input color plus the error
from the row above (section 2.5). The corrected color is
``e[j] = sat14(b[j] + s7[j])``, where ``s7`` is the 7/16 share of the
previous pixel of the same row, and 0 for the first pixel of a row.

With ``u0 = V[0]`` of tetrahedron ``t``, the differences
``dlt[j] = e[j] - VC[u0][j]`` give the weights of vertices 1 to 3 and,
from them, that of vertex 0::

    w[k+1] = M[k][0] dlt[0] + M[k][1] dlt[1] + M[k][2] dlt[2]    k = 0, 1, 2
    w[0]   = 262144 - w[1] - w[2] - w[3]

The matrix holds the barycentric coordinates scaled by 2^18, which firmware
computes by inverting the tetrahedron's vertex matrix, so no divide sits in
the pixel path. The chosen vertex is ``k* = `` the smallest ``k`` whose
``w[k]`` is the largest of the four, so ties go to the lower vertex number.
The pixel's drop code is ``VD[V[k*]]``.

The base of row B lies in -6,911 to 8,703, and the sum of a base and its
``s7`` in -12,287 to 12,286 before ``sat14``, so that sum needs 15 bits.
The value ranges that size the weights follow from the saturation:
``dlt`` lies in -12,287 to 8,191 (15 bits), each product in 24 bits, the sum
of three in 26 bits and ``w[0]`` in 27 bits, all signed. A difference of two
weights, as the compare forms it, needs 28 bits.

2.4 Residual and shares
-----------------------

The residual is ``r[j] = e[j] - VC[V[k*]][j]``, in -12,287 to 8,191. It is
split into four shares that add up to it exactly::

    s7 = floor(7 r / 16)
    s3 = floor(3 r / 16)
    s5 = floor(5 r / 16)
    s1 = r - s7 - s3 - s5

``s7`` goes to the next pixel of the same row, and ``s3``, ``s5`` and ``s1``
go to the pixels below-left, below and below-right. A share that would land
outside pixels 0 to 3,071 is dropped, as is ``s7`` of pixel 3,071.

2.5 Row pairs and the row above
-------------------------------

A lane works on row pairs. Row A is the upper row of a pair and row B the
lower. Row pairs are numbered from 0 at the page start (section 4.5).

The base color of row B pixel ``x`` takes its three shares from row A
directly inside the lane::

    b_B(x) = c_B(x) + s5_A(x) + s3_A(x+1) + s1_A(x-1)

Row B's shares go to row A of the next pair through the line buffer. The sum
for pixel ``x`` of that row is ``acc(x) = s5_B(x) + s3_B(x+1) + s1_B(x-1)``.
One stored error code stands for four color codes, so the sum is divided by
four with the remainder carried along the row::

    tot(x)   = acc(x) + carry(x-1)           carry(-1) = 0
    q(x)     = clamp(floor(tot(x) / 4), -511, 511)
    carry(x) = tot(x) - 4 floor(tot(x) / 4)   (0 to 3)

The scale of four keeps the error of light tints in range. At a flat tint of
200 on an edge whose vertices are 0 and 4,095, the stored errors swing between
about -140 and 280 codes over the pairs, so they are never clipped, where a
scale of one would clip them at 511 and print no dot at all. The carry keeps
the rounding loss of a row under one code. Saturation discards the error beyond
plus or minus 511 stored codes (2,044 color codes).

Row A pixel ``x`` of pair ``n`` has ``b_A(x) = c_A(x) + 4 q(x)`` with the
``q`` written by row B of pair ``n-1``. For pair 0 after a page start the
row-above errors are taken as zero, ``b_A(x) = c_A(x)``, whatever the line
buffer holds. The choice is made by pair number, not by whether a word was
written, so drop codes never depend on gaps in the input or on stale or
uninitialized SRAM contents.

In the ECO revision, ``CTRL.SATURATE`` (``interface.rst``, section 4.3) adds
a second clamp behind the first. While the bit is set, the stored error is
``clamp(q(x), -255, 255)``, which discards the error beyond plus or minus 255
stored codes (1,020 color codes), and row A of the next pair takes it in
place of ``q(x)``. While the bit is clear, the stored error is ``q(x)`` and
the drop codes are exactly those of the base revision. The second clamp acts
on the stored error alone. ``carry(x)`` is taken from ``tot(x)`` before
either clamp, so the carry along the row is the same for both limits. A
stored error is a 10-bit two's complement field in both revisions (section
5.1), with values from -511 to 511, or from -255 to 255 while the bit is set.

3. Block structure
==================

The units and their modules are listed below.

====================  ==================  ==================================================
Unit                  Module              Work
====================  ==================  ==================================================
Top                   ``hts_top``         lanes, register file, register port, reset synchronizers
Lane                  ``hts_lane``        one strip, pixel input to drop-code output
Pixel input           ``hts_pixel_in``    two-entry skid, row B delay of L pixels, slot order
Locator               ``hts_locator``     pair comparisons, plane tests, tetrahedron request
Weight unit           ``hts_weight``      loop stage 1: weights in carry-save form, candidate colors
Decision unit         ``hts_decision``    loop stage 2: four-way compare, vertex, residual, shares
Line-buffer control   ``hts_linebuf``     error sums, scaling, saturation, packing, SRAM access
Drop-code output      ``hts_drop_out``    row A delay of L codes, two-entry skid
Register file         ``hts_regfile``     tables, control, status, one read port a lane
Register port         ``hts_regport``     request/acknowledge transfer across the clock domains
Synchronizer          ``hts_sync``        two-flop synchronizer
Reset synchronizer    ``hts_reset_sync``  asynchronous assert, synchronous release, test bypass
Clock gate            ``hts_clock_gate``  wrapper of ``sg13g2_slgcp_1``
SRAM                  ``hts_sram``        wrapper of ``RM_IHPSG13_1P_512x64_c2_bm_bist``
====================  ==================  ==================================================

4. Lane pipeline
================

4.1 Slots and steps
-------------------

A lane processes row A pixel ``x`` and row B pixel ``x - L`` in one step of
two cycles, the row A pixel in the first slot and the row B pixel in the
second. Every pipeline register of the lane advances on one enable, so a
stall freezes the whole lane and the slot order is kept. The error loop
therefore alternates between the rows, and the next pixel of a row follows
two cycles later.

Each row pair is processed in steps 0 to 3,071 + L. In steps 0 to L-1 the
row B slot is empty, and in steps 3,072 to 3,071 + L the row A slot is empty.
Row B's last L pixels are drained in those steps without further input. The
next pair starts with step 0 after the last step of the previous pair. While
the next pair has no pixel yet, the lane advances with empty steps at step 0,
so the codes of the previous pair leave the pipeline without further input.

4.2 Stages
----------

The pipeline registers of one slot are listed below. Register ``k`` holds the
slot ``k`` advances after it entered the slot register, and the work in the
table forms that register's contents.

========  ==================================================================
Register  Contents
========  ==================================================================
0         slot: row A pixel from the input, row B pixel from the L-pixel delay
1         region, which addresses the plane read
2         the region's three planes from the register file
3         plane sums in carry-save form, with the carry of their low bits
4         outcome, which with the region addresses the tetrahedron read
5         base color: row A from the line buffer, row B from the row A share store
6         delay, while the register file's tetrahedron data arrive
7         loop stage 1 input (``hts_weight``), with the tetrahedron data
8         loop stage 1 result: weights in carry-save form, candidates
9         loop stage 2 result (``hts_decision``): vertex, drop code, residual
10        shares of the residual
========  ==================================================================

4.3 Error loop
--------------

Loop stage 1 of pixel ``x`` takes its corrected color ``e(x)``, which stage 2
of pixel ``x-1`` selected, and computes the three product sums of section
2.3 in carry-save form. In parallel it forms the four candidate residuals
``e(x) - VC[V[k]]`` and the four candidate corrected colors of the next pixel
of the row, ``sat14(b(x+1) + floor(7 (e(x) - VC[V[k]]) / 16))``. The next
pixel's base is in register 5 while pixel ``x`` is in register 7, since the
slots alternate rows. Loop stage 2 adds the carry-save pairs, forms ``w[0]``,
compares the four weights, and selects the vertex, the residual and the next
corrected color with 4:1 multiplexers. The selected color is stage 1's input
two cycles after the current pixel's, which is the two-cycle loop of the
requirements.

The first pixel of a row enters the loop the same way. When the next pixel
of the row is its first, stage 1 sets candidate 0 to that pixel's clamped
base ``sat14(b)`` and stage 2 selects candidate 0 for the feedback, whatever
the weights of the current slot, which may be empty.

4.4 Second-row lag
------------------

The lag L is the smallest whole number of pixels by which row B trails row A
so that the base of row B pixel ``x`` holds all three shares from row A.

Time is counted in slots with no stall, and a slot that enters register 0 at
time ``n`` is in register ``k`` at ``n + k``. Row A pixel ``x + 1`` is slot
``2x + 2``, so its shares are in register 10 at ``2x + 12`` and in the share
store from ``2x + 13``. Row B pixel ``x`` is slot ``2(x + L) + 1``, and its
base is formed from register 4 at ``2x + 2L + 5``. The store must be ready by
then, so ``2L + 5 >= 13`` and L = 4, with no slack. The base then sits in
register 5 at ``2x + 14``, when row B pixel ``x - 1`` is in register 7 and
forms pixel ``x``'s candidates, as section 4.3 requires.

4.5 Page start and the row-above flag
-------------------------------------

After a core reset, and after a ``PAGE_START`` command (``interface.rst``),
every lane is at pair 0, pixel 0, and its row-above flag is clear. While the
flag is clear, row A's errors are taken as zero. The flag is set when the
lane moves from pair 0 to pair 1, that is when its step counter wraps at the
end of pair 0, and it stays set until the next reset or page start. Line
buffer words are read ahead of use, and the zero select is applied where a
word is used, by the pair number of the pixel that uses it.

4.6 Throughput
--------------

A pair takes 3,072 + L = 3,076 steps of two cycles, so a lane delivers 6,144
drop codes in 6,152 cycles, 0.9987 codes a cycle, with the source always
valid and the sink always ready. The input accepts no pixel in the last L
steps of a pair, and the output delivers none in the first L steps of the
next.

4.7 Flow control
----------------

``pix_ready`` comes from a flop. The input skid holds two pixels, so a pixel
is never lost or overwritten when the lane stalls. The output skid holds two
codes and reports full from a flop. The lane advances in a cycle when its
output skid is not full, when the slot entering register 0 has its pixel (or
is empty by section 4.1), and when a row A slot that forms its base has its
line-buffer word. No input
port reaches the advance enable through logic alone.

5. Memories
===========

5.1 Line buffer
---------------

Each lane owns three ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros behind the
wrapper ``hts_sram``. A word holds two pixels, pixel ``2w`` in bits 29 to 0
and pixel ``2w + 1`` in bits 59 to 30, each as ``q`` of channels 0, 1 and 2
in 10-bit two's complement from the low end. Bits 63 to 60 are written as
zero. Bank ``k`` holds words ``512k`` to ``512k + 511``, so 1,536 words hold
one row.

In each group of four cycles the controller may make one read (for row A of
the next use) and one write (from row B), in the order read, idle, write,
idle, so a read's output is never disturbed before it is captured. Reads are
made ahead of use into a queue of three words, and a finished row B word
waits in one pending register for its write turn, so the schedule runs
freely while the lane stalls. Words are finished at most once in four
cycles, so the pending register is always free in time, and the read queue
never stalls a lane whose source and sink keep up.

A row A pixel of pair ``n`` reads the word that row B of pair ``n - 1``
wrote about 3,000 pixels earlier, and the read pointer of pair ``n`` reaches
word 0 only after pair ``n - 1`` has written it, so reads and writes of one
word never race.

5.2 SRAM timing
---------------

The wrapper ties the BIST inputs low, the bit masks high and ``A_DLY`` high,
as the macro's datasheet asks. Address, write data, write and read
are launched from falling-edge registers that the three banks share, and each
bank's enable from a falling-edge register of its own. That gives half a period for setup
and for hold at the macro, whose address hold is up to 1.38 ns at the slow
corner. The clock-to-output of 6.4 to 6.6 ns at the slow corner is longer than
a period, so read data are captured two cycles after the read, through a bank
select, straight into the read queue entry. An assertion in ``hts_linebuf`` proves that a queue
entry loads only in that cycle and that no access falls between the read
and the capture. The constraints give this path a multicycle of 2 for setup
and 1 for hold.

6. Register file
================

``hts_regfile`` holds 4,445 bits of tables, the control register and status,
in the core clock domain. Each table word is clocked through a clock gate
enabled by its write enable. The file has one read port a lane. A port takes
the lane's region (for the planes) and its region and outcome (for the
tetrahedron), and returns registered planes, matrix, vertex colors and drop
codes, about 500 bits, so the broadcast of the tables stays inside the file.

Table writes are ignored while ``RUN`` is set or any lane is busy, so a pixel
always sees one consistent set of tables. A table write is acknowledged
either way.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

The clocks of each mode are listed below.

======  ===========  ===========  ====================================
Mode    ``clk``      ``reg_clk``  Case analysis
======  ===========  ===========  ====================================
func    7.8125 ns    20 ns        ``scan_en`` = 0, ``test_mode`` = 0
shift   40 ns        40 ns        ``scan_en`` = 1, ``test_mode`` = 1
======  ===========  ===========  ====================================

``reg_clk`` is asynchronous to ``clk``. The register port crosses between
them with two-flop synchronizers for the request, the acknowledge and each
domain's reset state, and with held data for the address, write data and read
data.

7.2 Resets
----------

``rst_n`` resets the core domain and ``reg_rst_n`` the register-port domain.
Both are active low, asserted asynchronously and released through a reset
synchronizer of the domain (``hts_reset_sync``). In test mode the
synchronizer output is replaced by the reset pin, so the tester controls
every asynchronous reset during shift.

A core reset clears every register, table and lane, sets ``RUN`` to 0 and
puts every lane at the page start. The SRAM contents are kept but never used
(section 2.5). A register-port reset clears the port's handshake state only.
What each reset alone does to a transfer in flight is given in
``interface.rst``.

7.3 Scan and clock gating
-------------------------

Every flop is a scan flop, and the flow stitches 18 chains by location after
global placement, each within one clock domain and of at most about 1,000
flops, with falling-edge flops first in their chains. Synthesis gives about
16,200 flops, so the register port's 132 take one chain of their own and
the core clock's flops 17 chains of about 950. No chain ends on a
synchronizer's first stage. Clock gates are ``sg13g2_slgcp_1`` behind
``hts_clock_gate``, with their test enable on ``scan_en``. Register-file words
are gated by their write enables and lane pipeline stages by their advance
enable. The functional mode's path from ``scan_in`` has an exception, since
the scan input is deselected while ``scan_en`` is 0.

A chain whose head is a falling-edge flop takes its first bit in the same
shift cycle as it is presented, so its pattern leaves after one cycle fewer
than its flop count. A chain of rising-edge flops takes exactly its flop
count.

8. Floorplan
============

8.1 Outline
-----------

The block is a rectangle of about 1.3:1, wide over high, at 62% utilization
of the core by cells and macros. The RTL was frozen at commit 1ad45d2, and
the outline was fixed then from the placed cell area. It never grows, and a
later RTL change needs a reason from a report, a review or a failing test. The sizes below are derived from the
macro's size (784.48 x 191.34 um) and the placed area of the frozen RTL,
2.25 mm2 at placement, with 0.07 mm2 allowed for the clock tree and hold
repair.

====================================  ==============  ==================================
Item                                  Value           Derivation
====================================  ==============  ==================================
SRAM area                             1.80 mm2        12 x 784.48 x 191.34 um
Placed cells                          2.32 mm2        2.25 mm2 placed plus tree and repair
Core                                  2,940 x 2,262   (1.80 + 2.32) / 0.62 = 6.65 mm2 at 1.3:1
Die                                   2,980 x 2,302   core plus a 20 um margin, 6.86 mm2
Largest core within 7 mm2             2,977 x 2,281   at most 2.41 mm2 of placed cells at 62%
====================================  ==============  ==================================

8.2 Macro rows
--------------

The SRAMs form four rows of three, in two bands against the south and north
core edges. In each band two rows face each other across a pin channel 150 um
high, so the middle of the core is free of macros and the register file
reaches every lane without crossing one. Facing banks share x. The banks of
a row start 100 um from the core's west and east edges with two equal
corridors between them, so they start at x = 100, 1,077.8 and 2,055.5 um
in core coordinates.

=====  ====  ====================  ===========  ==============================
Row    Lane  y (um)                Orientation  Pins face
=====  ====  ====================  ===========  ==============================
S0     0     0 to 191.34           FS           north, into the south channel
S1     1     341.34 to 532.68      N            south, into the south channel
N1     2     1,729.32 to 1,920.66  FS           north, into the north channel
N0     3     2,070.66 to 2,262     N            south, into the north channel
=====  ====  ====================  ===========  ==============================

The gaps between banks form corridor A (x = 884.5 to 1,077.8 um) and
corridor B (x = 1,862.3 to 2,055.5 um) through both bands, 193.3 um wide,
with 100 um at each end. A channel holds the two line-buffer controllers of its band with
their falling-edge launch and capture registers, kept below about 50%
placement density so that a later change finds free sites there. Placement
halos keep cells off the macros' other three edges. The corridors and ends
of the inner rows hold no cells, since they carry the routes between the
band and the channels. Those of the outer rows join their channel's fence,
so they hold line-buffer cells alone, because other logic placed there would
reach the band only across a channel and a row.

8.3 Lanes and pins
------------------

The middle band (y = 532.68 to 1,729.32 um) holds the lanes as horizontal
strips, lane 0 at the bottom, with the register file and its read ports in a
strip across the full width between lanes 1 and 2. Pixels enter on the west
edge and drop codes leave on the east edge at each lane's own height, so each
lane's data flow runs west to east. A lane's line-buffer stream runs to its
channel through the nearest corridor. The register port and both clocks
enter on the north edge over corridors A and B.

Stage 2 of each lane's error loop (section 4.3), which is the lane's longest
path, is placed within a region of its own: the decision registers, their
fan-in cone and the stage-1 registers that start it, at 70% density (about
330 um square), centered on where a first placement puts these cells in the
middle band. Placed freely, the stage spread over 1.5 to 1.8 mm of its
strip, and its wires and repeaters took 2.6 to 2.9 ns of the period.

Signals route on Metal1 to Metal5. Metal5 runs horizontally, so it can cross
the macro rows, but nothing crosses a row vertically outside the corridors
and the ends.

9. Timing budget
================

Setup uncertainty is 0.25 ns and hold uncertainty 50 ps, with 5% on-chip
variation on cells and nets, at the slow corner (1.08 V, 125 C) for setup and
at both the slow and the fast corner for hold. The budget of one core-clock
stage is derived below.

==========================================  =========
Item                                        ns
==========================================  =========
Period                                      7.8125
Setup uncertainty                           0.25
Clock-to-output and setup of the scan flop  0.80
Data derate (5% of the stage)               0.35
Clock derate and skew                       0.15
Logic                                       6.26
==========================================  =========

The main paths are budgeted below. Port budgets count from the mean clock
arrival at the port registers.

=========================================  ==========================================
Path                                       Budget
=========================================  ==========================================
Error loop                                 two stages, each at most 6.2 ns of logic
SRAM read                                  6.6 ns clock-to-output, captured two cycles later
SRAM inputs                                falling-edge launch, half a period for setup and hold
Pixel input pin to register                7.81 - 3.1 - 0.25 ns, less setup and derate, about 4.1 ns
Register to drop-code pin                  7.81 - 3.5 - 0.25 ns, less clock-to-output, about 3.6 ns
Register port                              20 - 9 - 0.25 ns each way on ``reg_clk``
Table read and line-buffer transport       one registered stage a read, or a hop of up to 900 um
Clock insertion delay                      at most 3.0 ns at the slow corner, 2.5 ns planned
=========================================  ==========================================

Placed timing at the slow corner, with scan flops, clock gates, on-chip
variation and uncertainty, must be within 5% of the period (no worse than
-0.39 ns) before routing is judged.

10. Clock tree, scan and power grid
===================================

10.1 Clock tree
---------------

The core clock enters on the north edge over corridor B. A trunk carries it
to the centre of the core, an H-tree to four quadrant taps, then leaf
clusters of at most eight sinks, which is the fanout limit of the library.
``sg13g2_slgcp_1`` has drive 1 and passes the 150 ps clock-slew limit only up
to about 35 fF, so every clock gate drives one clock buffer and its sinks
hang on that buffer. The twelve SRAM clock pins hang on the same register
tree, and the insertion delay at every sink, SRAM pins included, stays within
3.0 ns at the slow corner. The control register's leaf is buffer-driven and
keeps room for one more sink.

10.2 Power grid
---------------

The supply pins are TopMetal1 straps. The grid uses Metal1 rails under the
cell rows, joined by via stacks to vertical TopMetal1 straps of 4 um, which
alternate ``VDD`` and ``VSS`` every 37.8 um. Over each SRAM, Metal5 straps of
2 um every 24 um cross its Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and
``VSS!``) and join the TopMetal1 straps. Metal5 carries no straps over the
cell rows, since the grid tool could not join the rails under them, so it is
left to signals. TopMetal2
belongs to the chip. The block is fed where the chip's TopMetal2 straps
cross its TopMetal1 straps, at the pitch given in ``integration.rst``, and
the static drop stays within 3% of the supply on each rail.
