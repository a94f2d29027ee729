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
second. The pipeline moves one slot at a time and keeps the slot order, so
the error loop alternates between the rows, and the next pixel of a row
follows two cycles later.

Each row pair is processed in steps 0 to 3,071 + L. In steps 0 to L-1 the
row B slot is empty, and in steps 3,072 to 3,071 + L the row A slot is empty.
Row B's last L pixels are drained in those steps without further input. The
next pair starts with step 0 after the last step of the previous pair. While
the next pair has no pixel yet, the lane advances with empty steps at step 0.

A pair's last slot needs T = 11 more advances of the registers behind it
before its code has left register 9 for the output and its shares have left
register 10. Each register therefore loads on an enable of its own. When the
slot entering register 0 waits for a pixel while the last slot of the
previous pair has had fewer than T advances, registers 0 to ``b - 1`` hold
and registers ``b`` on take a drain step, two advances in which register
``b`` loads empty slots. ``b`` is the number of advances of register 0 since
the previous pair's last slot, so registers ``b`` on hold only the previous
pair and the next pair's slots stay together. Its row A loop only finds more
empty slots ahead of its first pixel (section 4.3). Two cycles after the
last row B pixel's shares leave register 10, the line buffer completes that
pixel's error as if an empty position had followed, so the pair's last word
is written without the next pair's first row B position.

A pair's codes therefore leave, and its errors are stored, within a fixed
time of its last pixel, whatever the source does next. With the sink
ready, the last code leaves 20 cycles after the last pixel is taken, and the
last line-buffer word is written 23 to 26 cycles after it, by the write
turn (lane bench, drain runs with 0 to 14 pixels of the next pair taken and
then a source pause or ``RUN`` written 0). A sink stall that begins while
they are inside delays the last code by its length. Counting as n the
cycles with ``drop_ready`` at 0 from the cycle before the last pixel is
taken until the last code leaves, the last code leaves 20 + n cycles after
the last pixel, and the last word is written 23 to 26 + n cycles after it
(lane bench, stall pass: stalls of 1, 7 and 300 cycles, beginning from 3
cycles before to 21 cycles after the cycle in which the last pixel is taken
without a stall, with 0, 5 and 14 pixels of the next pair taken). A stall
that begins before the cycle ahead of the last pixel can hold that pixel
back, and the figures then count from the cycle in which it is taken.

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
9         loop stage 2 result (``hts_decision``): drop code, residual, next color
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

Stage 2 loads the feedback only for a slot that found a pixel in register
5 when stage 1 formed its candidates, which register 8 records. Outside a
drain step that pixel is the next of the slot's row. In a drain step from
register 6 (section 4.1), register 5 holds the next pair's first row A
pixel, and every slot that moves from register 7 then loads that pixel's
clamped base. The feedback therefore holds over empty slots, and a first
pixel behind a drain step still takes its clamped base.

The loop's registers are listed below. A register of several fields holds
them as one packed vector, field 0 in the lowest bits, so that each bit keeps
its name from the RTL through synthesis and the equivalence checks pair it by
that name. The vertex index and the slot's row are not stored, because the
drop code, the residual and the feedback already carry the vertex, and the
stage number gives the row.

==================  =======  ======================================================
Register            Bits     Contents
==================  =======  ======================================================
``s1_weight_sum``   3 x 26   sum row of each weight ``w[1]`` to ``w[3]``
``weight_carry_q``  3 x 23   bits 3 to 25 of each carry row, whose bits 0 to 2 are 0
``s1_residual``     12 x 15  the four candidate residuals ``e - VC[V[k]]``
``s1_next_color``   12 x 14  the four candidate corrected colors of the next pixel
``s1_vertex_code``  4 x 16   the drop codes of the four vertices
``s1_next_valid``   1        register 5 held a pixel when stage 1 formed the slot's candidates
``result_code``     16       drop code of the chosen vertex
``residual_q``      3 x 15   residual ``r`` of each channel
``feedback_color``  3 x 14   corrected color of the next pixel of the row
``share3_q``        3 x 13   ``s3`` of each channel
``share5_q``        3 x 13   ``s5`` of each channel
``share1_q``        3 x 11   ``s1`` of each channel
==================  =======  ======================================================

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

With the source always valid and the sink always ready, no slot waits for a
pixel and no drain step is taken. A pair then takes 3,072 + L = 3,076 steps
of two cycles, so a lane delivers 6,144 drop codes in 6,152 cycles, 0.9987
codes a cycle. In the last L steps of a pair the input skid takes the next
pair's first two pixels and then holds ``pix_ready`` at 0 for 2L cycles, and
the output delivers no code in the first L steps of the next pair. A drain
step delays the next pair by at most one cycle, when its pixel arrives
between the step's two advances.

4.7 Flow control
----------------

``pix_ready`` comes from a flop. The input skid holds two pixels, so a pixel
is never lost or overwritten when the lane stalls. The output skid holds two
codes and reports full from a flop. The lane advances in a cycle when its
output skid is not full, when the slot entering register 0 has its pixel (or
is empty by section 4.1), when a row A slot that forms its base has its
line-buffer word, and when it is not in the second cycle of a drain step.
A drain step needs only room in the output skid. No input
port reaches these enables through logic alone. The register file's read
port loads its plane, select and tetrahedron registers with the lane's
registers 2, 5 and 6.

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
corner. The slow Liberty view of the macro in the PDK (1.08 V, 125 C) gives
a clock-to-output of 6.31 to 6.73 ns, shorter than either period, but with 5%
derate, the bank select, the capture register's setup and 0.25 ns of
uncertainty the read path does not fit in one period. Read data therefore
pass the bank select straight into the read queue entry and are captured on
the second rising edge after the read. An assertion in ``hts_linebuf`` proves that a queue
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

The block comes in two speed grades, which differ only in the period of
``clk`` in the functional mode: 7.8125 ns (128 MHz, a 40 kHz row rate) and
6.944 ns (144 MHz, a 45 kHz row rate), each 3,200 cycles a strip row. Both
grades have one RTL and one layout of each revision, closed at 144 MHz.
The clocks of each mode are listed below.

======  ======================  ===========  ====================================
Mode    ``clk``                 ``reg_clk``  Case analysis
======  ======================  ===========  ====================================
func    7.8125 ns or 6.944 ns   20 ns        ``scan_en`` = 0, ``test_mode`` = 0
shift   40 ns                   40 ns        ``scan_en`` = 1, ``test_mode`` = 1
======  ======================  ===========  ====================================

``reg_clk`` is asynchronous to ``clk``. The register port crosses between
them with two-flop synchronizers for the request, the acknowledge and each
domain's reset state, and with held data for the address, write data and read
data. The held write data are bits 29 to 0 of ``reg_wdata``, since no register
has a field in bits 30 and 31.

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

Snapped to whole rows and sites, the core is 2,940.00 x 2,260.44 um and the
die 2,980.32 x 2,305.80 um (6,872,022 um2), which the locked limits hold as
the outline. Release 1.0's routed cells (run 37) held 2.43 mm2, 63.7% of the
core with the SRAMs, with a copy of each clock gate for each cluster of
eight registers. Release 1.1's (run 55) hold 2.32 mm2, 62.0%: a tie cell
for each group of eight constant loads in place of buffered constant nets,
no blanket resize, the gates copied for each group of eight leaf buffers
(section 10.1), and slack beyond the repair's aim spent on area
(``runs/018_power_area.rst``).

8.2 Macro rows
--------------

The SRAMs form four rows of three, in two bands against the south and north
core edges. In each band two rows face each other across a pin channel, so
the middle of the core is free of macros and the register file reaches every
lane without crossing one. Facing banks share x. The banks of a row start
about 100 um from the core's west and east edges with two equal corridors
between them, so they start at x = 99.84, 1,077.60 and 2,055.36 um in core
coordinates, on the site grid. Facing rows stand one macro and at least
150 um apart in whole cell rows of 3.78 um, so each channel is 152.64 um
high, and the core is 2,260.44 um high in whole rows. The rows as built are
listed below in core coordinates, whose origin is the die's point
(20.16, 22.68) um.

=====  ====  ====================  ===========  ==============================
Row    Lane  y (um)                Orientation  Pins face
=====  ====  ====================  ===========  ==============================
S0     0     0 to 191.34           FS           north, into the south channel
S1     1     343.98 to 535.32      N            south, into the south channel
N1     2     1,725.12 to 1,916.46  FS           north, into the north channel
N0     3     2,069.10 to 2,260.44  N            south, into the north channel
=====  ====  ====================  ===========  ==============================

The gaps between banks form corridor A (x = 884.32 to 1,077.60 um) and
corridor B (x = 1,862.08 to 2,055.36 um) through both bands, 193.28 um wide,
with about 100 um at each end. A channel holds the two line-buffer
controllers of its band with their falling-edge launch and capture
registers, kept below about 50% placement density so that a later change
finds free sites there. Placement halos keep cells off the macros' other
three edges. The corridors and ends of the inner rows hold no cells, since
they carry the routes between the band and the channels. Those of the outer
rows join their channel's fence, so they hold line-buffer cells alone,
because other logic placed there would reach the band only across a channel
and a row.

The free sites of the channels on the routed layout of run 35 (commit
7bbfad4) are listed below. A free site is a site of the channel's rows that
no cell other than a filler covers, and the ECO places its cells there. The
gaps of each band's outer row, which belong to the same fence, are listed
apart. ``scripts/hold_buffers.py`` counts them
(``runs/010_floorplan_as_built.rst``, section 6).

=========================  ====  =======  ======  =======  ========  ======
Area                       Rows  Sites    Taken   Free     Free um2  Free
=========================  ====  =======  ======  =======  ========  ======
South channel              40    235,136  58,178  176,958  321,073   75.3%
North channel              40    235,136  57,944  177,192  321,497   75.4%
South outer row, gaps      50    59,650   14,831  44,819   81,320    75.1%
North outer row, gaps      50    59,650   15,660  43,990   79,815    73.7%
=========================  ====  =======  ======  =======  ========  ======

Cells cover 24.7% of the south channel's sites and 24.6% of the north
channel's, under the 50% limit. The fences and the channels' density limits
end ahead of the clock tree (``flow/cts.tcl``), and the channels keep what
placement put there, which covered 23.5% and 23.4% of their sites. In run 18
only the fences ended there. Its tree stage moved cells out of the channels
into the outer rows' gaps, from 22.7% and 23.0% of the channel sites covered
after placement to 14.5% and 15.0%, so run 18 left 85.5% and 85.0% of the
channel sites free and 38.4% and 37.8% of the gaps. On the routed layout of
run 35 the outer rows' gaps hold, beside 779 (south) and 1,002 (north)
line-buffer cells, 87 and 107 clock-tree cells and 192 and 96 cells that
feed lane registers. The corridors and ends of the inner rows hold no cell in
either run.

8.3 Lanes and pins
------------------

The middle band (y = 535.32 to 1,725.12 um) was planned to hold the lanes
as horizontal strips of 237.96 um, lane 0 at the bottom, then lane 1, the
register file with its read ports, lane 2 and lane 3. Pixels enter on the
west edge and drop codes leave on the east edge within each lane's own
strip, and the register port and both clocks enter on the north edge over
corridors A and B. The flow uses the strips for the pin ranges and, during
placement, for a density limit of 40% on the register file's strip, which
ends ahead of the clock tree like the channels' limits. It uses them for
nothing else: no region holds a lane's cells to its strip. The 128 MHz
grade's own build places the pins within those ranges by the pin placer,
which follows the netlist. Every other grade keeps the places that gave
(``flow/pin_places.tsv``, written from that build), since synthesis maps
the netlist afresh at each period and the placer then moves them (208 of
345 pins in run 67).

The lanes do not keep to their strips, but each pair of lanes keeps to its
half of the band. Where each unit's cells sit on the routed layout of run 35
(commit 7bbfad4) is listed below, as measured by
``scripts/unit_extents.py``, with the share within the strip on run 18's
layout (commit 892200a) for comparison. Cells without a module name count in
the unit whose named registers their outputs reach, so the line buffers'
read multiplexers, fenced into the channels, count in their lanes. The clock
tree is left out. The y ranges hold the middle 80% and 95% of a unit's
cells.

=============  ====================  ======  ==========  ==================  ==================  ========  ========
Unit           Strip y (um)          Cells   Area (mm2)  80% in y (um)       95% in y (um)       In strip  Run 18
=============  ====================  ======  ==========  ==================  ==================  ========  ========
Lane 0         535.32 to 773.28      22,136  0.311       580.2 to 973.4      285.4 to 1,014.9    55.0%     78.3%
Lane 1         773.28 to 1,011.24    22,026  0.312       610.5 to 962.0      565.1 to 1,007.4    59.2%     18.7%
Register file  1,011.24 to 1,249.20  42,036  0.747       795.7 to 1,385.4    723.9 to 1,521.5    17.7%     6.4%
Lane 2         1,249.20 to 1,487.16  22,691  0.317       1,283.3 to 1,665.1  1,203.9 to 1,944.8  38.5%     37.8%
Lane 3         1,487.16 to 1,725.12  22,641  0.318       1,374.0 to 1,657.5  1,306.0 to 1,706.7  50.8%     3.5%
=============  ====================  ======  ==========  ==================  ==================  ========  ========

A strip holds 0.700 mm2. A lane's cells take about 0.31 mm2, so a lane fits
its strip at about 45%. The register file's take 0.747 mm2, more than its
whole strip, of which the strip's 40% limit admits at most 0.28 mm2, so the
file spreads into the lanes' strips by design.

In x each lane runs west to east as planned. Its pixel input stage sits at
its west pins, its locator in the west beside its port's plane registers
(medians at x = 232 to 450 um), and its weight and decision stages east of
the middle, the weight stages' medians at x = 1,717 to 2,699 um. In y the
lanes pair by half of the band, on the side of their line buffers. Lanes 0
and 1 hold 93.3% and 96.8% of their cells in the two southern strips, and
lanes 2 and 3 hold 92.5% and 97.6% in the two northern ones. Within a half
the two lanes stand side by side, lanes 1 and 3 west of lanes 0 and 2 (weight
stages at x = 1,868 and 1,717 um, against 2,587 and 2,699 um), so each lane
spreads over its own strip and its neighbour's. No lane crosses the band to
reach its line buffer, as lanes 1 and 3 did in run 18.

The register file lies mostly in the strips of lanes 1 and 2 (40.4% and
30.3%), with 17.7% in its own. Cells covered 29.3% of its strip after
placement and 33.9% after the clock-tree stage and on the routed layout,
within the strip's 40% limit, and the file's share within the strip stayed
at 17.5% and 17.7%. In run 18, whose density limit held through the tree
stage, that stage's legalization moved the file's cells out of the strip to
just beyond its edges, from 28.4% to 8.0% covered. The strips of lanes 1 and
2 beside it stand 72.5% and 78.2% covered on the routed layout of run 35,
against 84.3% and 86.4% in run 18. The layout picture of the README draws
the strips over the cells of the layout that its caption names.

Stage 2 of each lane's error loop (section 4.3), which is the lane's longest
path, is placed within a region of its own: the decision registers, their
fan-in cone and the stage-1 registers that start it, at 70% density (about
330 um square). Placed freely, the stage spread over 1.5 to 1.8 mm, and its
wires and repeaters took 2.6 to 2.9 ns of the period. A region is centred on
where a first placement without regions puts these cells, and refers to no
strip. The regions of run 35 are listed below.

======  ==================  ==================  ===================
Region  x (um)              y (um)              Strip of its centre
======  ==================  ==================  ===================
Lane 0  2,500.8 to 2,846.4  535.3 to 880.9      lane 0
Lane 1  1,763.9 to 2,090.2  535.3 to 861.6      lane 0
Lane 2  2,607.6 to 2,940.0  1,392.7 to 1,725.1  lane 3
Lane 3  1,624.4 to 1,949.6  1,399.9 to 1,725.1  lane 3
======  ==================  ==================  ===================

The regions of lanes 0 and 1 stand against the south edge of the band and
those of lanes 2 and 3 against its north edge, each on the side of its
lane's line buffer, so the centres of lane 1's and lane 2's lie one strip
from their own. The first placement had put these cells there, and the
second placement keeps them there. Nothing in the first placement holds a
lane to its strip. A lane's largest connection to another unit is the
register file, mostly its read port, with 878 to 1,058 driver-to-load pairs
against 384 to 422 with its line buffer and 56 with its pins, and the file
spreads over the three middle strips, so a lane can settle against it on
either side. Run 18's first placement put the loops of lanes 1 and 3 across
the band from their line buffers, and run 35's put every loop on its line
buffer's side.

The single connections between a lane and its line buffer reach 713 to
1,437 um, with medians of 113 to 351 um (1,132 to 1,397 um and 129 to
598 um in run 18). Those of lanes 1 and 3 (up to 1,437 and 1,042 um) are
longer than the hop of about 900 um that section 9 budgets for the
line-buffer transport. Run 35 meets setup by +0.306 ns at the slow corner.

Signals route on Metal1 to Metal5. Metal5 runs horizontally, so it can cross
the macro rows, but nothing crosses a row vertically outside the corridors
and the ends.

8.4 Read ports as built
-----------------------

Each read port of the register file (section 6) sits where its tables and
its lane pull it. On the routed layout of run 35 (commit 7bbfad4) the index
registers of every port (``index_q``) stand at the north edge of the file's
strip, at about x = 790 to 1,010 um, y = 1,230 to 1,260 um, near the
tetrahedron map at (697, 1,332) whose entry loads them. The vertex registers
(``vertices_q``) stand south of them at about x = 645 to 670 um, y = 795 to
870 um. Both sit at the west end of the tables that they select from, the
matrix table around (1,971, 1,280) and the vertex table around (1,118, 890).
Every bit of them selects among the 24 matrices or 16 vertices of each
output bit, so each drives selection logic spread over its whole table. The
output registers spread from the tables toward the lane that takes them, and
the lanes' weight stages sit in the east of the band. The matrix registers
of ports 0 and 1 stand at y = 1,030 to 1,121 um, south of the band's middle
(y = 1,130 um), and those of ports 2 and 3 at y = 1,295 to 1,344 um, north
of it, each on its lane's side. So the table read from ``index_q`` into
``tetra_matrix_q`` spans 1,203 to 1,708 um from the west of the band to the
east. It holds +0.663 to +1.013 ns, against +0.139 to +0.575 ns in run 18,
whose port 1 fed a lane across the band and gave the block's worst path. The
worst path of run 35, at +0.306 ns, is the register port's read of the
vertex table within the file. The places (median, um) and the worst setup
slack at the slow corner are listed below, from ``scripts/read_ports.tcl``
on the final layout with its slow-corner extraction.

====  ==============  ==============  ==============  ================  =========  ================  ============
Port  index_q         tetra_matrix_q  Lane matrix_q7  Matrix read (ns)  Span (um)  Vertex read (ns)  To lane (ns)
====  ==============  ==============  ==============  ================  =========  ================  ============
0     (886, 1,242)    (2,363, 1,121)  (2,599, 1,038)  +1.013            1,560      +1.098            +1.478
1     (793, 1,227)    (2,109, 1,030)  (2,186, 996)    +0.802            1,708      +1.721            +1.366
2     (893, 1,253)    (2,343, 1,295)  (2,465, 1,280)  +0.695            1,602      +0.863            +1.397
3     (1,013, 1,261)  (1,799, 1,344)  (1,187, 1,370)  +0.663            1,203      +1.586            +1.409
====  ==============  ==============  ==============  ================  =========  ================  ============

The matrix read is the worst path from ``index_q`` into ``tetra_matrix_q``
and its span the distance from its start to its end. The vertex read is the
worst path from ``vertices_q`` into ``tetra_color_q``, and the last column
the worst path from the port's matrix, color and plane registers into the
lane, which is the plane registers' path on every port. The matrix reads run
2,333 to 3,322 um through their cells, more than twice the 900 um hop of
section 9, and the read ports keep at least +0.663 ns (port 3's matrix read)
on the closed layout.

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
Clock derate and skew, derived below        0.59
Logic                                       5.82
==========================================  =========

The main paths are budgeted below. Port budgets count from the mean clock
arrival at the port registers.

=========================================  ==========================================
Path                                       Budget
=========================================  ==========================================
Error loop                                 two stages, each at most 5.8 ns of logic
SRAM read                                  6.73 ns clock-to-output, captured two cycles later
SRAM inputs                                falling-edge launch, half a period for setup and hold
Pixel input pin to register                7.81 - 3.1 - 0.25 ns, less setup and derate, about 4.1 ns
Register to drop-code pin                  7.81 - 3.5 - 0.25 ns, less clock-to-output, about 3.6 ns
Register port                              20 - 9 - 0.25 ns each way on ``reg_clk``
Table read and line-buffer transport       one registered stage a read, or a hop of up to 900 um
Clock insertion delay                      at most 3.0 ns at the slow corner, 2.26 to 2.64 ns in run 55
=========================================  ==========================================

Placed timing at the slow corner, with scan flops, clock gates, on-chip
variation and uncertainty, must be within 5% of the period (no worse than
-0.39 ns) before routing is judged.

The clock item is derived from the tree of section 10.1 as built (run 55,
sign-off's arrivals at the slow corner without derate, read by
``scripts/clock_skew_parts.py``):

====================================================  =====
Part                                                  ns
====================================================  =====
Between the 24 taps' mean arrivals, after balancing   0.22
on the placement to within 0.124 ns
Within one tap (builder's tree, the levels behind     0.21
the gates, SRAM parents), largest; median 0.13
Over all 15,994 sinks of the core clock (sign-off's   0.39
clock skew)
Derate of the clock paths below the centre, 5% late   0.20
at launch and 5% early at capture over about 2.0 ns
Item: all sinks and derate                            0.59
====================================================  =====

The 0.15 ns that the first plan took is not met by this tree, nor was it by
release 1.0's (0.34 ns). A path within one tap sees at most 0.21 ns of
spread with its share of the derate; the error loops of section 4.3 keep to
their region, whose registers lie under one or two taps. The routed layout
of run 55 keeps +0.30 ns of setup slack at the slow corner, and its worst
path, an error loop, has its launch clock 0.36 ns later than its capture
clock, derate included.

9.1 The 144 MHz grade
---------------------

At 6.944 ns the stage budget is derived again with the clock items of the
first layout of both grades that met every class (run 67, sign-off's
arrivals at the slow corner without derate, read by
``scripts/clock_skew_parts.py``). The layout of release 1.3 (run 88)
spreads more: 0.360 ns over all sinks and at most 0.219 ns under one band
tap, in its sign-off at 144 MHz (run 92), so it exceeds the budget's
0.34 ns across taps by 0.020 ns and its 0.21 ns under one tap by 0.009 ns,
and a stage whose clock pair sees that spread has that much less logic
than the table below gives. Run 92 still finds +0.072 ns of setup slack,
on an SRAM address path. Release 1.2's layout (run 73) spread 0.319 ns
and 0.178 ns (run 75), within the budget. Skew
cancels around the error loop's two registers, so the loop as a whole
keeps the budget of its last row, and each stage's share follows from its
own clock pair.

==========================================  ===========  ===========  ===========
Item (ns)                                   Across taps  One tap      Loop, two
                                                                      stages
==========================================  ===========  ===========  ===========
Period                                      6.944        6.944        13.888
Setup uncertainty                           0.25         0.25         0.50
Clock-to-output and setup                   0.80         0.80         1.60
Data derate (5% of the stage)               0.33         0.33         0.66
Clock spread (all sinks, widest band tap)   0.34         0.21         none
Clock derate (5% each way over 2.0 ns)      0.20         0.20         0.40
Logic                                       5.02         5.15         10.73
==========================================  ===========  ===========  ===========

The loop's paths of run 67 use at most 5.37 ns (stage 1) and 5.41 ns
(stage 2) of data delay, clock-to-output included, and keep +0.33 and
+0.38 ns of setup slack in the flow's extraction; those of run 88, the
layout of release 1.3, keep +0.064 and +0.133 ns (``make path-classes
PATHS_STAGE=final``). Release 1.1 gave all setup slack
beyond the flow's aim back to area, so its loop paths took up to 6.35 ns;
at 6.944 ns the same repair sizes them faster, and no path of any class
needed a change of the RTL (``runs/021_grade_144.rst``).

The grade's additions are budgeted against the power and area goals of the
144 MHz configurations, 168.75 mW (150 mW at the energy per pixel of the
128 MHz grade) and 2.37 mm2 (62.8% of the core with the SRAMs). At 144 MHz
release 1.1's layout scales to about 166.1 mW, and a lane register costs
about 6.6 uW and 65 um2 before its leaf buffer. The budget and its use as
built are listed below.

=============================================  ===========  ===========  =========================
Addition                                       Budget       As built     Run
=============================================  ===========  ===========  =========================
Registers added to the RTL                     none         none         one RTL for both grades
Repair at the faster clock (sizing, buffers)   2.7 mW,      included     run 92, sign-off
                                               0.05 mm2     below
Store reserve at ``stored_q`` (below)          in the       area 0.002   runs 65 and 66
                                               repair       mm2 less
Power at the workload                          168.75 mW    167.61 mW    run 92 (layout of run 88)
Cell area                                      2.37 mm2     2.361 mm2    run 92 (layout of run 88)
=============================================  ===========  ===========  =========================

Release 1.2's layout (run 73) drew 166.33 mW with 2.342 mm2 of cells in
its sign-off at 144 MHz (run 75).

The same layout signed off at 7.8125 ns draws the power of the 128 MHz
grade, at the same energy per pixel less the leakage.

Every register of the line buffers' store (``stored_q``) keeps at least
1.2 ns of setup slack at the slow corner in the base revision, where the
ECO revision (section 2.5) puts its saturator. The flow holds it at every stage as
extra clock uncertainty at those registers, which repair and area recovery
see and the ECO stage does not. The saturator as mapped costs up to 1.4 ns
there with the base cells held, and 0.45 ns, the first figure, left the
ECO's first repair 0.79 ns short. Run 88, the layout of release 1.3,
keeps +1.574 ns at the worst of the 120 registers (run 73, release 1.2:
+1.657 ns).

10. Clock tree, scan and power grid
===================================

10.1 Clock tree
---------------

The core clock has about 16,000 sinks, and 95% of them sit behind 291 clock
gates of synthesis. The tree is built in four parts. A trunk and an H-tree
of ``sg13g2_buf_16`` are placed by the flow at points derived from the
floorplan. The tree builder makes only the trees below the 24 taps. Below
each clock gate the flow builds two levels of its own, so that the gates sit
at the leaf level of the builder's trees: a leaf buffer for each cluster of
at most eight of the gate's registers, and a copy of the gate for each group
of at most eight of those leaf buffers. A gate at the top of a tree of its
own starts that tree from the leaf level of the main tree, which made the
insertion delay of run 18 about 1.3 ns too long. Release 1.0 copied the gate
once for each cluster of at most eight registers instead, which gave 2,964
gates, each with a buffer behind it, and cost 24 mW of the clock's 49 mW
(``runs/018_power_area.rst``).

The nodes of the upper tree are listed below in core coordinates. The core
is 2,940 um wide and the middle band runs from y = 535 um to y = 1,725 um.

======================  =====  ==============================================
Node                    Count  Place
======================  =====  ==============================================
Trunk start             1      north pin channel, below the clock pin in
                               corridor B
Centre                  1      centre of the middle band (1,470, 1,130)
Quadrant nodes          4      centres of the band's quadrants, 735 um and
                               298 um from the centre
Band taps               16     centres of the band's 16 tiles of 735 x 298 um
Channel taps            8      centres of the four quarters of each pin channel
======================  =====  ==============================================

Each wire of the upper tree has a buffer of its own at its start, so a node
holds one buffer for each branch below it. The trunk buffer in the north
channel drives the trunk down corridor B to the centre. The centre holds the
four buffers of the quadrant wires, and each quadrant node the buffers of its
four band taps and of the two taps of the pin channel on its side, whose
wires run through the corridor beside it, because nothing crosses a macro
row vertically outside the corridors and the ends. Each sink goes to the tap
of its tile or of its channel quarter. The wires of the upper tree have twice
the width and spacing of the layer and keep to Metal4 and Metal5.

The builder's trees take ``sg13g2_buf_2``, ``sg13g2_buf_4`` and
``sg13g2_buf_8``, with ``sg13g2_buf_8`` at their roots; the
``sg13g2_buf_4`` given for their leaves only seeds them, and the builder
sizes most leaves up to ``sg13g2_buf_8``. Release 1.0 let it choose
``sg13g2_buf_16`` too, and its 433 such buffers drew 13 mW. Where the
builder gives a tap more than eight branches, the tap buffer is copied, and
so on up the tree, so every clock net keeps to the library's fanout limit
of 8; a copy of an upper-tree buffer keeps the trunk's rule and layers, and
the taps on it are balanced with the rest.

The trees below the taps still differ from tap to tap. After the builder,
the flow times every tap on the placement and balances the taps against
the latest one of the first round, which gets no buffer. In each round a
tap that is earlier than that target by more than 0.05 ns, half the delay
of a delay buffer as estimated, gets one more buffer at the start of its
net: the first takes the tap buffer's size, since it drives the tap's
tree, and each later one is an ``sg13g2_buf_4`` put ahead of it, which
drives one buffer alone; the stage stops with an error if a tap is still
early after 8 rounds. A buffer adds 0.10 to 0.15 ns as timed, so a tap may
end up to about 0.075 ns past the target; in run 55 the taps settled in
five rounds within 0.124 ns of each other on the placement, and within
0.218 ns after routing (section 9). Release 1.0 added ``sg13g2_buf_16``
by an estimate of 0.17 ns a buffer, where each added about 0.11 ns, so the
early taps stayed early.

Below each gate, a leaf buffer (``sg13g2_buf_4``) stands at the centre of
each cluster of at most eight of its registers within 150 um, and a copy
of the gate at the centre of each group of at most eight leaf buffers
within 300 um. ``sg13g2_slgcp_1`` has drive 1 and passes the 150 ps
clock-slew limit only up to about 35 fF, so every gate copy drives one
``sg13g2_buf_4`` beside it (the gate buffer), and its leaf buffers hang on
that buffer. The copies of the clock inverter of the falling-edge
registers drive their registers themselves, in clusters of at most eight
within 300 um. The clusters are bounded by count and span only; their
loads as built in run 55 (sign-off's extraction at the typical corner,
0.166 to 0.176 fF an um of wire, with the pins) and the typical tables
give:

=======================  ===============================  ============  ==============
Driver                   Load                             Largest (fF)  Typical slew
=======================  ===============================  ============  ==============
Gate copy                the gate buffer beside it        16            about 75 ps
Gate buffer              at most 8 leaf buffers, 300 um   159           about 170 ps
Leaf buffer              at most 8 registers, 150 um      74            about 95 ps
Clock inverter copy      at most 8 registers, 300 um      75            repair sized
                                                                        them to drive
                                                                        8 and 16
=======================  ===============================  ============  ==============

Eight pins spread round the edge of a square of side L need a route of
about 4L, so the spans alone bound nothing: a 300 um group could need
about 234 fF, 248 ps behind ``sg13g2_buf_4`` (``sg13g2_buf_4``: 169 ps at
156 fF, 273 ps at 259 fF, typical). The layout is therefore held by its
checks: sign-off's 150 ps limit at every register, SRAM and gate clock pin
(92.6 ps in run 55, 102.97 ps in run 73 and 87.61 ps in run 88, by sign-off
runs 58, 75 and 92), and the clock report's limit at
the inputs of the tree's own buffers, 200 ps, so that each buffer keeps
near the delays of the level table below (a buffer of the upper tree
loses about 15 ps of delay to 50 ps more input slew). The layout of both
grades meets it, with 187.7 ps at the worst input in the flow's extraction
(run 88; 171.6 ps in run 73, release 1.2). Release 1.1's layout read 204 ps at the ends of its quadrant
wires, and the 128 MHz grade's own build of it is held to 220 ps. The builder counts the levels behind each gate, so it
delays the leaves of ungated registers and of the inverter copies to
match. The enables and scan enables of the copies are buffered like any
other net. The enable of a gate copy is timed to the copy's own clock pin,
which the clock reaches 0.5 to 1.0 ns before the registers that the copy
clocks, so the enable path keeps about 5.7 ns.

The twelve SRAM clock pins leave the net before the builder runs. Each then
gets a ``sg13g2_buf_8`` beside its pin, driven from the nearest net one
level above the register leaves that has room, so that the SRAM is clocked
as nearby registers are. The nearest such net can be one of a band tap that
reaches the pin channel only through a corridor (about 1.4 mm of wire for
the SRAMs of bank 1 in run 52), which makes the registers beside it the
latest of their tap. Release 1.1's layout, which the 128 MHz grade
rebuilds, keeps that rule. The layout of both grades takes an SRAM's
parent only from nets driven from its own pin channel: in run 66 the two
SRAMs of bank 1 in the north channel hung on a band tap through corridor
A and read 3.11 ns on estimates, and from run 67 on they hang on nets of
the channel's own taps. The control register's leaf is buffer-driven, on the ungated
clock (the stage stops otherwise), and keeps room for one more sink.

The delay of each level on one of the latest paths of run 55 (launch of
``gen_lane[3].u_lane.u_decision.feedback_color[0]``) is listed below, from
sign-off's timing at the slow corner with 5% of on-chip variation. A
buffer of the upper tree costs about 0.17 ns and a millimetre of its wire
about 0.1 ns, so the upper tree has few levels and long wires.

=====================================  ============================  =====
Level                                  Wire or load                  ns
=====================================  ============================  =====
Clock pin to the trunk buffer          290 um                        0.09
Trunk buffer                           1,350 um to the centre        0.17
Quadrant buffer, with the trunk        1,030 um to the quadrant      0.38
Tap buffer, with the quadrant wire     520 um band                   0.35
Tap delays, two ``sg13g2_buf_4`` and   short wires                   0.41
one ``sg13g2_buf_16``
Builder's tree, three levels           clusters of at most 8         0.55
Clock gate copy (``sg13g2_slgcp_1``)   the gate buffer               0.19
Gate buffer (``sg13g2_buf_4``)         seven leaf buffers            0.26
Leaf buffer (``sg13g2_buf_4``)         eight registers               0.30
Sum on this path (run 55)                                            2.70
Range over all sinks (run 55, sign-                                  2.26
off's arrivals without derate)                                       to 2.64
Limit, section 9                                                     3.0
=====================================  ============================  =====

The insertion delay at every sink, SRAM pins included, stays within 3.0 ns
at the slow corner, with about 2.8 ns aimed at in the flow's report after
extraction, so that sign-off keeps margin. The spread of the sinks and the
power of each part as built are given in ``runs/018_power_area.rst``; the
tree's skew as built is derived in section 9.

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
