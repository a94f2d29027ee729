.. ------------------------------------------------------------------
.. 010_floorplan_as_built.rst: floorplan of runs 18 and 35 against its plan
.. ------------------------------------------------------------------

=========================================
The floorplan as built on runs 18 and 35
=========================================

The routed layout of run 18 (commit 892200a, ``runs/009_closed.rst``) was
read back against the floorplan of the specification, sections 8.2 to 8.4,
by four scripts. No layout stage was run again and no flow script changed.
``make floorplan-reports`` runs them on a build's layouts. On run 18 they
ran directly with the same arguments, since that build keeps its routed
repair as ``5_3_eco.def`` and ``5_3_eco_before_fast.spef``, under the
stage's name before the rename to ``repair``. Sections 1 to 5 give that
reading. Section 6 repeats it on the closing layout of run 35 (commit
7bbfad4), whose figures the specification now gives.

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

6. Run 35's layout
==================

Run 35 is ``make signoff`` at commit 7bbfad4 from a clean clone. Since run
18 the clock tree was rebuilt with the clock gates at the leaf level
(specification, section 10.1), the density limits of the channels and of the
register file's strip end ahead of the clock tree with the fences
(``flow/cts.tcl``), and the RTL holds the loop's multi-field registers as
packed vectors and no longer has 58 register bits that nothing read. Its
layouts were read by the same scripts with the arguments of
``make floorplan-reports``, run directly on the build's files with their
outputs in a folder of their own. No layout stage was run for this reading. The main
figures of both runs are listed below.

========================================================  ================  ================
Figure                                                    Run 18 (892200a)  Run 35 (7bbfad4)
========================================================  ================  ================
Lane 0's cells in its own strip                           78.3%             55.0%
Lane 1's cells in its own strip                           18.7%             59.2%
Register file's cells in its own strip                    6.4%              17.7%
Lane 2's cells in its own strip                           37.8%             38.5%
Lane 3's cells in its own strip                           3.5%              50.8%
Lanes 0 and 1 in the two southern strips                  97.8%, 32.5%      93.3%, 96.8%
Lanes 2 and 3 in the two northern strips                  98.6%, 31.9%      92.5%, 97.6%
Register file's strip covered, placed                     28.4%             29.3%
Register file's strip covered, after the tree stage       8.0%              33.9%
Register file's share within its strip, placed and tree   22.5%, 6.5%       17.5%, 17.7%
Strips of lanes 1 and 2 covered, routed                   84.3%, 86.4%      72.5%, 78.2%
Hold buffers added by the tree stage                      1,041             242
Cells added by the routed repair                          1,530             0
Of them in the pin channels                               50                0
Free sites, south and north channel                       85.5%, 85.0%      75.3%, 75.4%
Free sites, south and north outer row gaps                38.4%, 37.8%      75.1%, 73.7%
Worst read-port slack, slow corner                        +0.139 (port 1)   +0.663 (port 3)
Worst setup slack of the routed layout, slow corner       +0.139            +0.306
Longest connection from a lane to its line buffer (um)    1,397             1,437
========================================================  ================  ================

The lanes still do not keep to their strips, but each pair keeps to its half
of the band, beside its line buffers, and the two lanes of a half stand side
by side in x, lanes 1 and 3 to the west. The error-loop regions follow, with
those of lanes 0 and 1 against the south edge of the band and those of
lanes 2 and 3 against the north edge::

    region    cells            x range            y range  centre y  strip of the centre own strip
    loop_0     4153   2500.8 to  2846.4    535.3 to   880.9     708.1  lane0               lane0
    loop_1     3636   1763.9 to  2090.2    535.3 to   861.6     698.5  lane0               lane1
    loop_2     3807   2607.6 to  2940.0   1392.7 to  1725.1    1558.9  lane3               lane2
    loop_3     3627   1624.4 to  1949.6   1399.9 to  1725.1    1562.5  lane3               lane3

The register file's strip is no longer emptied by the tree stage. Its cells
covered 29.3% of it after placement (``3_3_place.def``) and 33.9% after the
tree stage (``4_cts.def``) and on the routed layout, within its 40% limit.
The medians of the lanes' pixel input, locator and decision stages, which
section 8.3 of the specification gives with those of the weight stages from
``scripts/read_ports.tcl``, were read once from ``final.def`` with the
reader of the scripts, outside them.

The routed repair changed no cell, since the routed layout already met its
margins of 0.05 ns for setup and 0.03 ns for hold, as its log shows::

    before the routed repair:
    worst slack max 0.306
    tns max 0.000
    worst slack min 0.041

``scripts/hold_buffers.py`` therefore stops on ``5_2_route.def`` and
``5_3_repair.def``, and a comparison of their components found none added,
removed, resized or moved::

    hold_buffers: .../5_3_repair.def holds no cell that .../5_2_route.def lacks; are the files in order?

The hold buffers of run 35 are those of the tree stage's repair, 242 cells
(123 ``sg13g2_buf_1``, 108 delay cells, 11 larger buffers). With the
classes of ``scripts/hold_buffers.py``, restricted to these cells by name,
201 stand in the middle band, 19 in the south channel and 22 in the north
channel. Their causes are listed below.

==========================================  ======  ======  ====  ===
Cause                                       S chan  N chan  Band  All
==========================================  ======  ======  ====  ===
Input ports (``pix_data``, ``drop_ready``)  10      16      81    107
Scan path, register to register             7       5       53    65
Lane data, rising-edge launch               2       1       39    42
Output ports                                0       0       17    17
Register file data, rising-edge launch      0       0       11    11
All                                         19      22      201   242
==========================================  ======  ======  ====  ===

``scripts/hold_paths.tcl`` timed the 234 pins behind them on ``final.odb``
with ``final_fast.spef``, with ``scan_en`` free as the layout stages time
it. None of the layout's endpoints is under 0.03 ns at the fast corner, 28
are under 0.07 ns and 134 under 0.10 ns. Of these 134, 4 are behind the
tree stage's hold buffers. The medians at the buffered pins are listed
below::

    endpoints         count    slack  data delay   launch  capture   capture-launch
    scan data (SCD)      73    0.141       0.201    0.826    0.954            0.128
    other pins          159    0.165       0.183    0.877    0.935            0.063
    marked pins within logic, which end no path: 2

The free sites of the routed layout were counted by
``scripts/hold_buffers.py`` with ``4_cts.def`` as the earlier layout, since
the script needs an added cell and routing added only 4 antenna cells after
the tree stage. They are listed below.

=========================  ====  =======  ======  =======  ========  ======
Area                       Rows  Sites    Taken   Free     Free um2  Free
=========================  ====  =======  ======  =======  ========  ======
South channel              40    235,136  58,178  176,958  321,073   75.3%
North channel              40    235,136  57,944  177,192  321,497   75.4%
South outer row, gaps      50    59,650   14,831  44,819   81,320    75.1%
North outer row, gaps      50    59,650   15,660  43,990   79,815    73.7%
=========================  ====  =======  ======  =======  ========  ======

The cells of each area, by kind, are listed below. Cells without a module
name count by the registers that they feed.

=====================  ============  =====  ==========  =====
Area                   Line buffers  Lanes  Clock tree  Other
=====================  ============  =====  ==========  =====
South channel          5,200         942    359         41
South outer row, gaps  779           192    87          6
North channel          5,071         1,042  338         40
North outer row, gaps  1,002         96     107         84
=====================  ============  =====  ==========  =====

The channels are fuller than in run 18 because they keep their placed
cells. The same count on the placed layouts gives 23.5% and 23.4% of the
channel sites covered in run 35 and 22.7% and 23.0% in run 18, whose tree
stage then left 14.5% and 15.0%. The ECO's 150 to 250 cells, at about 8.5
sites a cell, need about 1.2% of either channel's free sites.

The read ports, from ``scripts/read_ports.tcl`` on ``final.odb`` with
``final_slow.spef``, are listed below, with slack in ns and places (median)
in um of the core.

====  ==============  ==============  ===========  =========  ===========  =======
Port  index_q         tetra_matrix_q  Matrix read  Span (um)  Vertex read  To lane
====  ==============  ==============  ===========  =========  ===========  =======
0     (886, 1,242)    (2,363, 1,121)  +1.013       1,560      +1.098       +1.478
1     (793, 1,227)    (2,109, 1,030)  +0.802       1,708      +1.721       +1.366
2     (893, 1,253)    (2,343, 1,295)  +0.695       1,602      +0.863       +1.397
3     (1,013, 1,261)  (1,799, 1,344)  +0.663       1,203      +1.586       +1.409
====  ==============  ==============  ===========  =========  ===========  =======

The index registers now stand at the north edge of the register file's strip
and the vertex registers in the west of the lower strips, apart from each
other, while the median of the matrix table has moved east toward the lanes'
weight stages, from (941, 1,397) to (1,971, 1,280) um. The read ports are no
longer the block's worst paths. The figures went into sections 8.1 to 8.4 of
the specification, which keep run 18's where a comparison helps.

``make floorplan-reports`` was not run, and it would stop at
``hold_buffers.rpt`` on this build, since the routed repair added no cell.
The hold paths before the repair were not timed, because the layout before
it is the final one. Run 35's sign-off result is not part of this reading.
