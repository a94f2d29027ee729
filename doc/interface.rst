.. ------------------------------------------------------------------
.. interface.rst: remora-hts ports, registers and transfers
.. ------------------------------------------------------------------

===========================
remora-hts interface
===========================

1. Ports
========

Every port is registered at the block edge. The ports are listed below for
``NUM_LANES`` = 4. Lane ``l`` owns bit ``l`` of each per-lane control and the
slice ``[36l+35:36l]`` of ``pix_data`` and ``[16l+15:16l]`` of
``drop_code``.

================  =====  =====  =========  ==========================================
Port              Dir    Width  Clock      Function
================  =====  =====  =========  ==========================================
``clk``           in     1      -          core clock, 128 or 144 MHz by grade
``rst_n``         in     1      async      core reset, active low
``pix_valid``     in     4      clk        pixel valid, per lane
``pix_data``      in     144    clk        pixel color, 36 bits a lane
``pix_ready``     out    4      clk        pixel ready, per lane
``drop_valid``    out    4      clk        drop code valid, per lane
``drop_code``     out    64     clk        drop code, 16 bits a lane
``drop_ready``    in     4      clk        drop code ready, per lane
``reg_clk``       in     1      -          register-port clock, 50 MHz
``reg_rst_n``     in     1      async      register-port reset, active low
``reg_req``       in     1      reg_clk    transfer request
``reg_write``     in     1      reg_clk    1 for a write, 0 for a read
``reg_addr``      in     12     reg_clk    word address
``reg_wdata``     in     32     reg_clk    write data
``reg_ack``       out    1      reg_clk    transfer acknowledge
``reg_rdata``     out    32     reg_clk    read data, valid while ``reg_ack`` is 1
``scan_en``       in     1      -          scan shift enable
``test_mode``     in     1      -          test mode, reset bypass
``scan_in``       in     18     clk        scan chain inputs
``scan_out``      out    18     clk        scan chain outputs
================  =====  =====  =========  ==========================================

In functional use ``scan_en`` and ``test_mode`` are held at 0, and
``scan_out`` is 0 in the RTL, where the chains are not yet stitched.

The block comes in two speed grades, with ``clk`` at 7.8125 ns (128 MHz)
or at 6.944 ns (144 MHz) in the functional mode. The ports, transfers and
registers below are the same in both grades, and so is every count of
``clk`` cycles.

2. Pixel and drop-code streams
==============================

2.1 Handshake
-------------

Both streams are valid/ready. A beat transfers on a rising edge of ``clk``
where valid and ready are both 1. The sender keeps valid and data stable
until the beat transfers. ``pix_ready`` and ``drop_valid`` come from flops, and
``drop_code`` is stable while ``drop_valid`` is 1 and ``drop_ready`` is 0.

2.2 Pixel format and order
--------------------------

A pixel beat holds channel 0 in bits 11 to 0, channel 1 in bits 23 to 12 and
channel 2 in bits 35 to 24, each an unsigned 12-bit code. A lane takes the
two rows of a pair interleaved, row A first, as ``A0 B0 A1 B1 ... A3071
B3071``, then the next pair in the same order. The drop codes leave in the
same order as the pixels arrive. The port carries no row marker, so source,
lane and sink count the same order from the page start. A page holds a whole
number of pairs. The source pads a page of an odd number of rows with one
row.

2.3 Flow of a pair
------------------

The lane delays row B internally by L = 4 pixels and reorders the codes, so
neither neighbour sees the lag except as gaps. With the source always valid
and the sink always ready, ``pix_ready`` is 0 only in the cycles listed
below, and the codes of a pair arrive in 6,152 cycles.

===================================================================================  ======
Pause of ``pix_ready``                                                               Cycles
===================================================================================  ======
End of every pair, after the next pair's A0 and B0 are taken                         8
Before A1 of a pair started from empty steps, if A0 came in an empty step's cycle 2  1
===================================================================================  ======

A lane starts a pair from empty steps when A0 is not there as the previous
pair ends, as for the first pair after ``PAGE_START``.

A row B drop code depends on row A pixels up to L positions further on, so a
code can wait for input that has not yet arrived. The end of a pair is
drained without further input, whatever the source does after the pair's
last pixel. With the sink ready, the pair's last code leaves within 20
cycles of its last pixel, and the errors that the pair stores for the next
row are all written within 26 cycles.

2.4 Conditions that hold the input
----------------------------------

``pix_ready`` is 0 while the core is in reset, from the cycle after
``CTRL.RUN`` is written 0, and while the lane cannot take a pixel. A lane is busy while it holds an accepted
pixel whose code has not left, or while it is inside a pair (between the
first accepted pixel and the last code).

3. Register port
================

3.1 Transfer
------------

The register port uses a four-phase request/acknowledge handshake on
``reg_clk``. Inputs are sampled and outputs change on the rising edge of
``reg_clk``.

1. With ``reg_ack`` at 0, the controller sets ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` and raises ``reg_req``. It keeps them stable until
   ``reg_ack`` is 1.
2. The block raises ``reg_ack``. For a read, ``reg_rdata`` holds the word and
   stays stable while ``reg_ack`` is 1. For a write ``reg_rdata`` is 0.
3. The controller lowers ``reg_req``.
4. The block lowers ``reg_ack`` within 16 cycles of ``reg_clk``, also while
   the core is in reset. The next request may be raised from the following
   cycle.

A transfer takes about fourteen ``reg_clk`` cycles with both domains running. The
acknowledge comes within 64 cycles of ``reg_clk`` unless the core is held in
reset. A request that waits for a core reset is acknowledged within 64 cycles
of ``reg_clk`` after ``rst_n`` rises. The port handles one transfer at a time,
so requests from the port never meet inside the block.

``reg_clk`` may stop while ``reg_req`` and ``reg_ack`` are 0. A core reset
that is under way when ``reg_clk`` restarts counts, for section 3.2, as
beginning at the restart.

3.2 Resets and transfers
------------------------

What a reset of one domain alone does to the port is listed below. The abort
word is ``0xFFFF_FFFF``, which no register can return, since bit 31 of every
register reads 0.

=========================================  =================================================
Case                                       Outcome
=========================================  =================================================
``rst_n`` low, request not yet passed on   The request waits with ``reg_ack`` at 0, and is
to the core                                carried out normally once the core is out of reset
``rst_n`` low while the core holds a       The transfer ends with ``reg_ack`` and the abort
transfer that it has not acknowledged      word. A write so aborted may or may not have
                                           taken effect, and the reset clears it either way
``rst_n`` low after the acknowledge        The transfer completes normally
``reg_rst_n`` low during a transfer        ``reg_ack`` falls at once and the transfer ends
                                           without an acknowledge. A write has taken effect
                                           whole or not at all, never in part
request in the first cycle after either    Carried out normally, after the port's internal
reset ends                                 handshake has returned to idle. After a port
                                           reset it is passed on to the core at most 12
                                           cycles of ``reg_clk`` after ``reg_rst_n`` rises,
                                           and counts as raised then for the rule on core
                                           resets below the table
=========================================  =================================================

Every request gets exactly one acknowledge unless ``reg_rst_n`` cuts it, and
a read returns its own register's value or the abort word, never the data of
another transfer. While ``reg_rst_n`` is low, ``reg_ack`` is 0. A request
raised within three ``reg_clk`` cycles of the start of a core reset may end
in either of the first two ways, since the port sees the reset through its
synchronizer.

4. Registers
============

4.1 Map
-------

Addresses are word addresses. Bits that no field names read 0 and ignore
writes, and addresses that the table does not list read 0 and ignore writes.
The register map is listed below.

===================  =========  ======  ==========================================
Address              Name       Access  Fields
===================  =========  ======  ==========================================
``0x000``            CTRL       RW      bit 0 ``RUN``, bit 1 ``PAGE_START`` (write 1, reads 0), bit 2 ``SATURATE`` (ECO revision, section 4.3)
``0x001``            STATUS     RO      bits ``NUM_LANES-1:0`` lane busy
``0x002``            ID         RO      ``0x4854_5300`` plus ``NUM_LANES``
``0x100 + 2p``       PLANE_A    RW      bits 7:0 ``a[0]``, 15:8 ``a[1]``, 23:16 ``a[2]``, signed
``0x101 + 2p``       PLANE_D    RW      bits 21:0 ``d``, signed
``0x200 + 8R + o``   MAP        RW      bits 4:0 tetrahedron index
``0x300 + t``        TETRA      RW      bits 3:0 ``V[0]``, 7:4 ``V[1]``, 11:8 ``V[2]``, 15:12 ``V[3]``
``0x400 + 4t + k``   MATRIX     RW      bits 9:0 ``M[k][0]``, 19:10 ``M[k][1]``, 29:20 ``M[k][2]``, signed
``0x500 + 2v``       VERTEX_C   RW      bits 11:0 ``VC[0]``, 23:12 ``VC[1]``
``0x501 + 2v``       VERTEX_D   RW      bits 11:0 ``VC[2]``, 27:12 ``VD``
===================  =========  ======  ==========================================

The indices are plane ``p = 3R + i`` (region ``R`` 0 to 5, plane ``i`` 0 to
2), outcome ``o`` 0 to 7, tetrahedron ``t`` 0 to 23, matrix row ``k`` 0 to 2
(row 3 of each group, ``0x403 + 4t``, is not a register) and vertex ``v`` 0 to
15. A ``MAP`` write of a value above 23 stores 23. Every register resets to 0
with the core.

4.2 Control and table writes
----------------------------

``RUN`` lets every lane accept pixels. ``PAGE_START`` moves every lane to
pair 0, pixel 0 with its row-above flag clear (section 4.5 of the
specification). It takes effect only when the same write leaves ``RUN`` at 0
and no lane is busy. Otherwise it is ignored, while the ``RUN`` bit of the
write still takes effect.

Table writes (``0x100`` and above) are ignored while ``RUN`` is 1 or any lane
is busy, and are acknowledged either way. Reads of every register are always
carried out and return the current value. Firmware therefore writes the
tables with ``RUN`` at 0 after the lanes have drained (``STATUS`` reads 0),
then gives ``PAGE_START``, then sets ``RUN``.

4.3 Error saturation
--------------------

``CTRL.SATURATE`` (bit 2) exists in the ECO revision of the block. It resets
to 0 with the core. While it is 1, every error that a lane stores for the row
below is clamped at plus or minus 255 codes instead of 511 (section 2.5 of
the specification). While it is 0, the ECO revision gives exactly the drop
codes of the base revision. In the base revision the bit reads 0 and writes
to it are ignored.

Every write of ``CTRL`` sets ``RUN`` and ``SATURATE`` together, so firmware
gives the chosen value in each of its ``CTRL`` writes. It changes
``SATURATE`` only while ``RUN`` is 0 and every lane is idle (``STATUS`` reads
0), in the write of ``PAGE_START`` or in the write that sets ``RUN``, so that
every error of a page takes one limit.

A write while ``RUN`` is 1 is carried out as well. Its value of ``SATURATE``
applies to every error that a lane stores after the core has carried out the
write, which it does before the acknowledge. Errors stored before the
request reached the core keep the old limit. The error of row B pixel ``x``
is stored when the shares of row B pixel ``x + 1`` leave pipeline register 10
(section 4.2 of the specification), and the error of the row's last pixel
two cycles after its own shares leave it (section 4.1), so the row in
flight takes the old limit up to a pixel that depends on where the lane
stands when the write arrives, and the new one from there on. Row A of the
next pair reads those errors as stored. A lane that stands stalled after
taking row B pixel ``y`` of a pair, while it waits for row A pixel ``y + 1``,
has stored every error of the pair before, once 26 cycles have passed since
that pair's last pixel with the sink ready, and the errors of pixels 0 to
``y - 11`` of its own pair. A write made while it stands there applies from
pixel ``y - 10`` on, and from pixel 0 of its pair when ``y`` is under 10.

4.4 After a core reset
----------------------

A core reset clears the tables, ``RUN`` and ``SATURATE``, so firmware writes
the tables again and sets ``RUN`` before the source restarts at pixel A0 of
pair 0. A lane never accepts a pixel before ``RUN`` is set.
