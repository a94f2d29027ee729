.. ------------------------------------------------------------------
.. 010_floorplan_as_built.rst: run 18's floorplan against its plan
.. ------------------------------------------------------------------

===========================================
Run 18's layout: the floorplan as built
===========================================

The routed layout of run 18 (commit 892200a, ``runs/009_closed.rst``) was
read back against the floorplan of the specification, sections 8.2 to 8.4,
by four scripts. No layout stage was run again and no flow script changed.
``make floorplan-reports`` runs them on a build's layouts. On run 18 they
ran directly with the same arguments, since that build keeps its routed
repair as ``5_3_eco.def`` and ``5_3_eco_before_fast.spef``, under the
stage's name before the rename to ``repair``.

=============================  ===============================================
Script                         Reads
=============================  ===============================================
``scripts/unit_extents.py``    ``final.def``, and ``3_3_place.def`` for the loop regions
``scripts/read_ports.tcl``     ``final.odb`` with ``final_slow.spef``
``scripts/hold_buffers.py``    ``5_2_route.def`` and ``5_3_eco.def``
``scripts/hold_paths.tcl``     ``5_2_route.odb`` with ``5_3_eco_before_fast.spef``,
                               and ``final.odb`` with ``final_fast.spef``
=============================  ===============================================

1. Lanes against their strips
=============================

The lanes do not keep to the five strips of the middle band. The share of
each unit's cells within its own strip is listed below, without the clock
tree::

    unit            cells    mm2  ... y 80%               strip    cells in strip
    lane 0          21862  0.310  ...  584.0 to   807.0   lane0             78.3%
    lane 1          22050  0.311  ...  723.9 to  1653.8   lane1             18.7%
    register file   42703  0.753  ...  867.5 to  1502.5   regfile            6.4%
    lane 2          21510  0.307  ...  1351.3 to 1661.3   lane2             37.8%
    lane 3          22044  0.312  ...  602.9 to  1430.7   lane3              3.5%

The flow refers to the strips only for the pin ranges and the register
file's density limit. The error-loop regions are centred on a first
placement without regions, which had put lane 1's stage 2 in lane 3's strip
and lane 3's in lane 1's, and the second placement kept the lanes around
them. A lane's largest connection outside itself is the register file, with
905 to 995 driver-to-load pairs, against 394 to 432 with its line buffer and
56 with its pins. The register file's cells (0.753 mm2) exceed its strip
(0.700 mm2) and spread into the strips of lanes 1 and 2 by design. Cells
covered 28.4% of its own strip after placement (``3_3_place.def``) and 8.0%
after the clock-tree stage (``4_cts.def``), where the register file's share
within the strip fell from 22.5% to 6.5% and the strips of lanes 1 and 2
rose from 68.9% and 70.1% to 83.6% and 85.9% covered. By the stage logs,
that stage's first legalization, after the tree's buffers went in, moved
cells by 27.3 um on average, against 2.5 um in the placement stage. A trial
legalization of the placed layout, with a quarter of the strip's cells
shifted by one site, moved none of them out of the strip, so the strip's
soft blockage alone does not empty it. The cause within the tree stage was
not isolated.

The figures went into section 8.3 of the specification, which now describes
the strips as not held. Lanes 1 and 3 reach their line buffers across the
band, with single connections of up to 1,270 and 1,301 um.

2. Read ports
=============

Every read port's ``index_q`` and ``vertices_q`` stand between the tables
at about (880 to 1,030, 890 to 990) um. The worst setup paths at the slow
corner, from ``scripts/read_ports.tcl``, are listed below.

====  ================  =========  ================  ============
Port  Matrix read (ns)  Span (um)  Vertex read (ns)  To lane (ns)
====  ================  =========  ================  ============
0     +0.540            304        +0.634            +1.186
1     +0.139            1,990      +0.166            +0.662
2     +0.500            942        +0.720            +1.302
3     +0.575            374        +0.207            +1.129
====  ================  =========  ================  ============

The matrix read runs from ``index_q`` into ``tetra_matrix_q``, with its span
from start to end, the vertex read from ``vertices_q`` into
``tetra_color_q``, and the last column is the worst path from the port's
matrix, color and plane registers into the lane.

Port 1's matrix read is the block's worst path, equal to the final report's
+0.139 ns, and runs 2,438 um through its cells. The figures went into
section 8.4 of the specification.

3. Hold buffers of the routed repair
====================================

The routed repair added 1,530 cells (1,527 hold buffers and 3 slew
buffers), resized 250 and moved 93, and removed none::

    cells added 1530 (1527 hold, 3 load_slew), removed 0, resized 250, moved 93
    added by master: sg13g2_buf_1 1389, sg13g2_buf_2 87, sg13g2_dlygate4sd2_1 22, ...
    area added 11,674 um2, 0.50% of the cell area after the repair

Each added cell is classed by where its centre sits and by the first driver
ahead of it and the loads behind it through buffers. The classes are listed
below (S and N are south and north, A and B the corridors beside the rows
of a band, ends the outer rows' ends).

======================================  ====  ====  ===  ===  ===  ===  ======  ======  =====  =====
Cause                                   S     N     S    S    N    N    S       N       Band   All
                                        chan  chan  A    B    A    B    ends    ends
======================================  ====  ====  ===  ===  ===  ===  ======  ======  =====  =====
Scan path, register to register         14    17    5    6    12   18   13      12      1,102  1,199
Register file data, rising-edge launch  0     0     0    0    0    0    0       0       110    110
Output ports                            0     0     0    0    0    0    0       0       102    102
Lane data, rising-edge launch           1     1     0    0    0    0    3       2       69     76
Line-buffer data, rising-edge launch    5     12    0    0    1    3    12      0       0      33
Scan path from ``scan_in``              0     0     0    0    0    0    0       0       6      6
Resets (slew buffers)                   0     0     0    0    0    0    0       0       3      3
Input ports                             0     0     0    0    0    0    0       0       1      1
All                                     20    30    5    6    13   21   28      14      1,393  1,530
======================================  ====  ====  ===  ===  ===  ===  ======  ======  =====  =====

Of the scan-path buffers, 770 serve the register file's chains and 336 the
lanes'. None serves an SRAM input and none follows a falling-edge launch
register, because those paths have half a period for hold (specification,
section 5.2). The buffers sit where the short paths are: a scan connection
runs straight from one flop's ``Q`` to the next flop's ``SCD``, and the
chains, stitched by location, join flops on different clock-gate subtrees,
whose capture clock can arrive later than the launch clock. The layout
stages time these paths with ``scan_en`` free (``flow/open.tcl``), and the
shift mode of sign-off times them too.

``scripts/hold_paths.tcl`` times the 1,045 pins behind the hold buffers at
the fast corner, before the repair (``5_2_route.odb``) and after it
(``final.odb``). The medians before the repair show the cause::

    endpoints         count    slack  data delay   launch  capture   capture-launch
    scan data (SCD)     806    0.113       0.193    1.202    1.382            0.175
    other pins          165    0.134       0.269    1.207    1.405            0.214
    marked pins within logic, which end no path: 74

The count of endpoints by hold slack, and how many of them got buffers, is
listed below.

==================  =================  ===========  ================
Hold slack below    Endpoints, before  Buffered     Endpoints, after
==================  =================  ===========  ================
0.03 ns             4                  4            0
0.07 ns             60                 55           1
0.10 ns             310                277          9
0.15 ns             2,499              888          1,544
==================  =================  ===========  ================

By this timing only 4 of the 1,045 buffered endpoints were under the
repair's margin of 0.03 ns, and the repair's log counted 30 under it. The
repair padded every one of them, up to a median of 0.188 ns at the ``SCD``
pins after the repair, so most of the 1,527 buffers raise hold slack that
already met the margin. They take 0.50% of the cell area, and 50 of them stand in the pin
channels.

4. Free sites of the pin channels
=================================

The free sites of each channel on the routed layout, counted by
``scripts/hold_buffers.py`` as the sites of the channel's rows that no cell
other than a filler covers, are listed below. The gaps of each band's outer
row, which join the channel's fence, are counted apart.

=========================  ====  =======  ======  =======  ========  ======
Area                       Rows  Sites    Taken   Free     Free um2  Free
=========================  ====  =======  ======  =======  ========  ======
South channel              40    235,136  34,152  200,984  364,665   85.5%
North channel              40    235,136  35,267  199,869  362,642   85.0%
South outer row, gaps      50    59,650   36,757  22,893   41,537    38.4%
North outer row, gaps      50    59,650   37,085  22,565   40,942    37.8%
=========================  ====  =======  ======  =======  ========  ======

At the design's mean of about 8.5 sites a cell, the ECO's 150 to 250 cells
need about 1% of either channel's free sites. The fences end ahead of the
clock tree, and the cells of each area on the routed layout are listed
below. Cells without a module name count by the registers that they feed,
so the line buffers' read multiplexers count as lane cells.

=====================  ============  =====  ==========  =====
Area                   Line buffers  Lanes  Clock tree  Other
=====================  ============  =====  ==========  =====
South channel          3,874         659    187         38
South outer row, gaps  2,134         652    341         29
North channel          3,927         749    219         74
North outer row, gaps  2,311         553    337         151
=====================  ============  =====  ==========  =====

The clock-tree stage removes the fences before it builds the tree
(``flow/cts.tcl``), so from there on lane logic and clock buffers may stand
in the gaps. The free sites and these counts went into section 8.2 of the
specification.

5. Checks of the scripts, and what was not run
==============================================

Each script was run once on a wrong input and failed, as listed below.

============================  ================================  =======================================================
Script                        Wrong input                       Result
============================  ================================  =======================================================
``layout_picture.py``         a timing report as the DEF        exit 1, the file lacks units, die, rows or components
``unit_extents.py``           ``final.def`` as ``--regions``    exit 1, the file holds no loop regions
``hold_buffers.py``           before and after swapped          exit 1, no cell added, asks whether the files are in order
``hold_buffers.py``           ``2_3_grid.def`` as after         exit 1, a component is not placed
``read_ports.tcl``            a missing SPEF                    exit 1, ``READ_PORTS_SPEF`` names no file
``hold_paths.tcl``            an endpoint that is no pin        exit 1, the pin is no pin of the layout
============================  ================================  =======================================================

``make floorplan-reports`` itself was not run, since run 18's build names
its repair stage ``5_3_eco``. No layout stage was run again, so whether
regions over the lanes' strips would keep the lanes in them, and what they
would do to timing and routing, is untried. The experiment on the register
file's strip legalized the placed layout alone and did not reach the clock
tree.
