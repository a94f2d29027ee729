.. ------------------------------------------------------------------
.. runs.rst: table of flow runs of hts_top
.. ------------------------------------------------------------------

===========
Flow runs
===========

Every run below is of the full-size ``hts_top`` with four lanes, at the slow
corner (1.08 V, 125 C) with scan flops, 5% derates and 0.25 ns setup
uncertainty, in functional mode unless noted. Clocks are ideal before the
clock tree. Area is the standard-cell area without the SRAMs. Overflow is
in tracks up to run 10 and in gcell edges from run 12 on. From run 14 on,
routed layouts are extracted at the slow corner's maximum RC for setup and
the fast corner's minimum RC for hold. ``runs/signoff.csv`` holds the main
figures written by ``signoff run --record``, of runs 58 (base) and 60 (ECO)
in release 1.1. The WNS and hold of runs 37, 46 to 49, 51 to 53, 55, 57 and 58
are sign-off's; runs 50 and 56 give the flow's. From run 63 on, runs at
144 MHz are timed at 6.944 ns; the WNS and hold of runs 65 and 67 are
sign-off's and the others the flow's, and the area of runs 64 and 66 is the
flow's design area with the SRAMs. Runs 68 to 71 are whole sign-off runs
of run 67's layouts, runs 75 to 78 of those of runs 73 and 74, the
layouts of release 1.2, and runs 90 to 93 of those of runs 88 and 89, the
layouts of release 1.3, each in its configuration's grade;
``runs/signoff.csv`` holds the figures of runs 90 to 93.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (mm2)
     - Record
   * - 1
     - before 93a70de
     - placement
     - -0.754
     - -30.8
     - 0.290
     - not run
     - not run
     - 131,896
     - 2.46 placed
     - ``001_first_synthesis.rst``
   * - 2
     - 45591c8
     - placement
     - -0.751
     - -2.08
     - 0.290
     - not run
     - not run
     - 128,429
     - 2.31 placed
     - ``002_area_cuts.rst``
   * - 3
     - 5db881b
     - placement
     - -0.168
     - -0.24
     - 0.288
     - not run
     - not run
     - 126,955
     - 2.26 placed
     - ``002_area_cuts.rst``
   * - 4
     - e6b9194
     - placement
     - -0.168
     - -0.17
     - 0.289
     - not run
     - not run
     - 126,148
     - 2.24 placed
     - ``003_freeze.rst``
   * - 5
     - 1ad45d2
     - placement
     - -0.038
     - -0.08
     - 0.322
     - not run
     - not run
     - 125,838
     - 2.25 placed
     - ``003_freeze.rst``
   * - 6
     - df00b2d
     - placement
     - 0.071
     - 0
     - 0.318
     - not run
     - not run
     - 125,838
     - 2.24 placed
     - ``003_freeze.rst``
   * - 7
     - c4eb36a
     - global route (stopped)
     - -0.410
     - -43.9
     - 0.319
     - 352,139
     - not run
     - not read
     - 2.35 after the tree
     - ``004_global_route.rst``
   * - 8
     - c4eb36a
     - global route, settings only
     - not run
     - not run
     - not run
     - 195,348
     - not run
     - not read
     - 2.35 after the tree
     - ``004_global_route.rst``
   * - 9
     - 7b2a4c2
     - clock tree (CI)
     - -0.410
     - -43.9
     - 0.319
     - not run
     - not run
     - 125,830
     - 2.35 after the tree
     - ``004_global_route.rst``
   * - 10
     - eaadf0c
     - detailed route, final
     - -0.354
     - -36.0
     - 0.148
     - 225
     - 0
     - 125,830
     - 2.34 routed
     - ``005_routed.rst``
   * - 11
     - eaadf0c
     - sign-off (partial)
     - -0.551
     - -76.15
     - met
     - none
     - not finished
     - 125,830
     - 2.34 routed
     - ``006_signoff.rst``
   * - 12
     - 2766f9b, loop regions of 3af85ba
     - global route (stopped)
     - +0.341 after the tree
     - 0.000
     - 0.100
     - 1,024 edges
     - not run
     - 125,838
     - 2.34 after the tree
     - ``007_error_loop.rst``
   * - 13
     - 2766f9b with 908def1's synthesis
     - global route (stopped)
     - +0.302 after the tree
     - 0.000
     - 0.100
     - 1,122 edges
     - not run
     - 124,329
     - 2.34 after the tree
     - ``007_error_loop.rst``
   * - 14
     - 840968c, 2766f9b on run 10's layout
     - routed repair trial
     - -0.244
     - -397
     - 0.104
     - as run 10
     - 0
     - 125,830
     - 2.34 routed
     - ``007_error_loop.rst``
   * - 15
     - 66052de on run 10's layout
     - sign-off (drc unfinished)
     - -0.551
     - -76.15
     - met
     - none
     - 0 (main rules)
     - 125,830
     - 2.34 routed
     - ``008_signoff_run10.rst``
   * - 16
     - variants on run 13's netlist
     - global route (stopped)
     - +0.302 to +0.414 after the tree
     - 0.000
     - 0.100
     - 148 to 19,793 edges
     - not run
     - 124,329
     - not read
     - ``007_error_loop.rst``
   * - 17
     - fe3d537
     - routed repair
     - -0.871
     - -20.0
     - 0.077
     - 148 edges
     - 0
     - 124,329
     - not read
     - ``009_closed.rst``
   * - 18
     - 892200a
     - final, GDS
     - +0.139
     - 0.000
     - 0.082
     - 334 edges
     - 0
     - 124,329
     - 2.33 routed
     - ``009_closed.rst``
   * - 19
     - 892200a, loop regions at 62%
     - final
     - +0.092
     - 0.000
     - 0.073
     - 420 edges
     - 0
     - 124,329
     - not read
     - ``009_closed.rst``
   * - 20
     - acf7d70 on run 18's layout
     - sign-off (all but record)
     - +0.186
     - 0.000
     - 0.082
     - none
     - 0
     - 124,329
     - 2.35 routed
     - ``009_closed.rst``
   * - 21
     - acf7d70 on run 18's layout, --record
     - sign-off, SIGNOFF PASS
     - +0.186
     - 0.000
     - 0.082
     - none
     - 0
     - 124,329
     - 2.35 routed
     - ``009_closed.rst``
   * - 22
     - 65ddd1a, synthesized netlist
     - synthesis, sign-off rtl check
     - not run
     - not run
     - not run
     - not run
     - not run
     - 124,329
     - 1.86 synthesized
     - ``011_register_names.rst``
   * - 23
     - 399d615, synthesized netlist
     - synthesis, sign-off rtl check
     - not run
     - not run
     - not run
     - not run
     - not run
     - 125,686
     - 1.86 synthesized
     - ``011_register_names.rst``
   * - 24
     - 892200a placement, tree trial
     - clock tree
     - -4.029
     - -1,390.0
     - 0.018
     - not run
     - not run
     - 124,329
     - not read
     - ``013_clock_tree.rst``
   * - 25
     - 892200a placement, tree trial
     - clock tree
     - +0.550
     - 0.000
     - 0.100
     - not run
     - not run
     - 124,329
     - not read
     - ``013_clock_tree.rst``
   * - 26
     - 892200a placement, tree trial
     - clock tree
     - +0.453
     - 0.000
     - 0.100
     - not run
     - not run
     - 124,329
     - not read
     - ``013_clock_tree.rst``
   * - 27
     - 892200a placement, tree trial
     - clock tree
     - +0.446
     - 0.000
     - 0.100
     - not run
     - not run
     - 124,329
     - not read
     - ``013_clock_tree.rst``
   * - 28
     - 892200a placement, tree trial
     - global route, stopped
     - -0.645
     - not read
     - -0.033
     - 678 edges
     - not run
     - 124,329
     - not read
     - ``013_clock_tree.rst``
   * - 29
     - 892200a placement, tree trial
     - global route
     - -0.461
     - not read
     - 0.066
     - 629 edges
     - not run
     - 124,329
     - not read
     - ``013_clock_tree.rst``
   * - 30
     - 892200a placement, tree trial
     - routed repair
     - +0.337
     - 0.000
     - 0.053
     - 174 edges
     - 0
     - 124,329
     - not read
     - ``013_clock_tree.rst``
   * - 31
     - 633ad1b
     - GDS
     - -0.990
     - -6.711
     - 0.064
     - 323 edges
     - 0
     - 125,686
     - 2.39 routed
     - ``013_clock_tree.rst``
   * - 32
     - a25bd65 before its commit
     - GDS
     - +0.306
     - 0.000
     - 0.037
     - 244 edges
     - 0
     - 125,686
     - 2.41 routed
     - ``013_clock_tree.rst``
   * - 33
     - a25bd65 with wires three wide
     - GDS
     - +0.146
     - 0.000
     - 0.029
     - 234 edges
     - 0
     - 125,686
     - not read
     - ``013_clock_tree.rst``
   * - 34
     - 1699104
     - GDS
     - +0.306
     - 0.000
     - 0.037
     - 244 edges
     - 0
     - 125,686
     - 2.41 routed
     - ``013_clock_tree.rst``
   * - 35
     - 7bbfad4, make signoff from a clean clone
     - GDS, project checks, stopped at the equivalence proof
     - +0.306
     - 0.000
     - 0.037
     - 244 edges
     - 0
     - 125,686
     - 2.41 routed
     - ``014_signoff.rst``
   * - 36
     - 2305574
     - GDS and sign-off, stopped at electrical
     - +0.306
     - 0.000
     - 0.037
     - 244 edges
     - 0
     - 125,686
     - 2.41 routed
     - ``014_signoff.rst``
   * - 37
     - f36f794
     - GDS and sign-off, SIGNOFF PASS
     - +0.162
     - 0.000
     - 0.059
     - 254 edges
     - 0
     - 125,686
     - 2.43 routed
     - ``014_signoff.rst``
   * - 38
     - 369d566, make signoff from a clean clone
     - GDS, project checks and sign-off, SIGNOFF PASS
     - +0.162
     - 0.000
     - 0.059
     - 254 edges
     - 0
     - 125,686
     - 2.43 routed
     - ``014_signoff.rst``
   * - 39
     - 6cc0dbb, ECO stage on run 37's layout
     - ECO edit routed, flow timing; no sign-off run
     - -0.478
     - -7.547
     - 0.072
     - incremental
     - 0
     - 125,686 and 259 added
     - 2.43 routed
     - ``015_eco.rst``
   * - 40
     - c6c6175, ECO stage on run 37's layout
     - ECO edit routed, flow timing, ECO checks and proof passed
     - 0.197
     - 0.000
     - 0.072
     - incremental
     - 0
     - 125,686 and 326 added
     - 2.43 routed
     - ``016_eco.rst``
   * - 41
     - e84df32, make signoff and the ECO record, clean clone
     - both revisions rebuilt; ECO sign-off PASS (record run)
     - 0.237
     - 0.000
     - 0.059
     - 0
     - 0
     - 124,531 and 12 SRAMs (ECO)
     - 2.44 routed
     - ``017_signoff_eco.rst``
   * - 42
     - d886a4a, base release run
     - SIGNOFF PASS with the release bars
     - 0.162
     - 0.000
     - 0.059
     - 0
     - 0
     - 125,674 and 12 SRAMs
     - 2.43 routed
     - ``017_signoff_eco.rst``
   * - 43
     - d886a4a, ECO release run
     - SIGNOFF PASS with the release bars
     - 0.237
     - 0.000
     - 0.059
     - 0
     - 0
     - 124,531 and 12 SRAMs
     - 2.44 routed
     - ``017_signoff_eco.rst``
   * - 44
     - 644d4ba, base release run
     - SIGNOFF PASS with the release bars, tag v1.0
     - 0.162
     - 0.000
     - 0.059
     - 0
     - 0
     - 125,674 and 12 SRAMs
     - 2.43 routed
     - ``017_signoff_eco.rst``
   * - 45
     - 644d4ba, ECO release run
     - SIGNOFF PASS with the release bars, tag v1.0
     - 0.237
     - 0.000
     - 0.059
     - 0
     - 0
     - 124,531 and 12 SRAMs
     - 2.44 routed
     - ``017_signoff_eco.rst``
   * - 46
     - c02f7aa, release 1.0 rebuilt
     - sign-off power, slack, electrical, clocks; role table
     - 0.162
     - 0.000
     - 0.059
     - 254
     - 0
     - 125,674 and 12 SRAMs
     - 2.43 routed
     - ``018_power_area.rst``
   * - 47
     - c02f7aa with the blanket resize removed
     - sign-off: slew fails on 23 reset pins
     - -
     - -
     - -
     - -
     - -
     - 125,674 and 12 SRAMs
     - 2.40 routed
     - ``018_power_area.rst``
   * - 48
     - 1c9619e, ties by group
     - sign-off power, slack, electrical, clocks pass, 162.23 mW
     - 0.612
     - 0.000
     - 0.093
     - -
     - 0
     - 125,674 and 12 SRAMs
     - 2.38 routed
     - ``018_power_area.rst``
   * - 49
     - 1c9619e with gate leaves, builder to drive 8
     - as run 48, 153.17 mW
     - 0.575
     - 0.000
     - 0.096
     - -
     - 0
     - 125,674 and 12 SRAMs
     - 2.39 routed
     - ``018_power_area.rst``
   * - 50
     - 1c9619e with repair price 3
     - flow only, rejected
     - 0.266 flow
     - 0.000
     - 0.059 flow
     - -
     - 0
     - 125,674 and 12 SRAMs
     - 2.41 routed
     - ``018_power_area.rst``
   * - 51
     - run 49 with slack spent on area
     - as run 48, 150.38 mW
     - 0.211
     - 0.000
     - 0.041
     - -
     - 0
     - 125,674 and 12 SRAMs
     - 2.34 routed
     - ``018_power_area.rst``
   * - 52
     - run 49 with leaf clusters of 150 um
     - as run 48, 150.21 mW
     - 0.590
     - 0.000
     - 0.102
     - -
     - 0
     - 125,674 and 12 SRAMs
     - 2.34 routed
     - ``018_power_area.rst``
   * - 53
     - runs 51 and 52
     - as run 48, 147.88 mW
     - 0.082
     - 0.000
     - 0.028
     - -
     - 0
     - 125,674 and 12 SRAMs
     - 2.32 routed
     - ``018_power_area.rst``
   * - 54
     - run 53 with taps balanced against each round's latest
     - tree stage stopped: taps not balanced
     - -
     - -
     - -
     - -
     - -
     - 125,674 and 12 SRAMs
     - -
     - ``018_power_area.rst``
   * - 55
     - fcb865e, release 1.1 layout
     - as run 48, 147.63 mW
     - 0.302
     - 0.000
     - 0.043
     - 169
     - 0
     - 125,674 and 12 SRAMs
     - 2.32 routed
     - ``018_power_area.rst``
   * - 56
     - run 55 with the review's tree fixes, loads 90 and 120 fF
     - flow only, rejected
     - 0.108 flow
     - 0.000
     - 0.094 flow
     - 157
     - 0
     - 125,674 and 12 SRAMs
     - 2.38 routed
     - ``018_power_area.rst``
   * - 57
     - run 56 with loads 110 and 170 fF
     - as run 48, 150.24 mW, rejected
     - 0.127
     - 0.000
     - 0.081
     - -
     - 0
     - 125,674 and 12 SRAMs
     - 2.36 routed
     - ``018_power_area.rst``
   * - 58
     - 44bf86f, base sign-off with ``--record``
     - SIGNOFF PASS, 147.63 mW, 2.320 mm2
     - 0.302
     - 0.000
     - 0.043
     - 169
     - 0
     - 125,674 and 12 SRAMs
     - 2.32 routed
     - ``018_power_area.rst``
   * - 59
     - 4c416a2, ECO stage on run 55's layout
     - routed, 333 cells disturbed, EQUIVALENT
     - 0.054
     - 0.000
     - 0.057
     - -
     - 0
     - 124,531 and 12 SRAMs
     - 2.32 routed
     - ``019_eco.rst``
   * - 60
     - 801d382, ECO sign-off with ``--record``
     - SIGNOFF PASS, 147.78 mW, 2.323 mm2, 333 cells disturbed
     - 0.155
     - 0.000
     - 0.043
     - -
     - 0
     - 124,531 and 12 SRAMs
     - 2.32 routed
     - ``019_eco.rst``
   * - 61
     - dd186d5, base release run
     - SIGNOFF PASS with the release bars, tag v1.1
     - 0.302
     - 0.000
     - 0.043
     - 169
     - 0
     - 125,674 and 12 SRAMs
     - 2.32 routed
     - ``020_release_1_1.rst``
   * - 62
     - dd186d5, ECO release run
     - SIGNOFF PASS with the release bars, tag v1.1
     - 0.155
     - 0.000
     - 0.043
     - -
     - 0
     - 124,531 and 12 SRAMs
     - 2.32 routed
     - ``020_release_1_1.rst``
   * - 63
     - 2c7a793, 128 MHz, clean clone
     - GDS, byte for byte run 55
     - 0.242
     - 0.000
     - 0.057
     - 169
     - 0
     - 125,674 and 12 SRAMs
     - 2.32 routed
     - ``021_grade_144.rst``
   * - 64
     - 2c7a793, 144 MHz, release 1.1's flow
     - GDS (first look)
     - 0.310
     - 0.000
     - 0.055
     - 21
     - 0
     - 123,368 and 12 SRAMs
     - 4.13 design
     - ``021_grade_144.rst``
   * - 65
     - b67a1af, 144 MHz, store margin 0.45 ns
     - GDS, ECO trial failed
     - 0.108
     - 0.000
     - 0.098
     - 84
     - 0
     - 123,368 and 12 SRAMs
     - 2.337 routed
     - ``021_grade_144.rst``
   * - 66
     - ee6ab83 with the store margin at 1.2 ns
     - GDS, ECO trial passed
     - 0.228
     - 0.000
     - 0.051
     - 7
     - 0
     - 123,368 and 12 SRAMs
     - 4.136 design
     - ``021_grade_144.rst``
   * - 67
     - bd46b92, 144 MHz
     - GDS, ECO, SIGNOFF PASS (hts_top_144)
     - 0.089
     - 0.000
     - 0.100
     - 9
     - 0
     - 123,368 and 12 SRAMs
     - 2.338 routed
     - ``021_grade_144.rst``
   * - 68
     - bd46b92, hts_top_144 --record
     - SIGNOFF PASS, 29 passed
     - 0.089
     - 0.000
     - 0.100
     - 9
     - 0
     - 123,368 and 12 SRAMs
     - 2.338 routed
     - ``022_release_1_2.rst``
   * - 69
     - bd46b92, hts_top_144_eco --record
     - SIGNOFF PASS, 31 passed
     - 0.090
     - 0.000
     - 0.099
     - -
     - 0
     - 123,803 and 12 SRAMs
     - 2.341 routed
     - ``022_release_1_2.rst``
   * - 70
     - bd46b92, hts_top (128 MHz) --record
     - SIGNOFF PASS, 29 passed
     - 0.523
     - 0.000
     - 0.100
     - 9
     - 0
     - 123,368 and 12 SRAMs
     - 2.338 routed
     - ``022_release_1_2.rst``
   * - 71
     - bd46b92, hts_top_eco (128 MHz) --record
     - SIGNOFF PASS, 31 passed
     - 0.524
     - 0.000
     - 0.100
     - -
     - 0
     - 123,803 and 12 SRAMs
     - 2.341 routed
     - ``022_release_1_2.rst``
   * - 72
     - 194eee3, make signoff --release, clean clone
     - hts_top SIGNOFF PASS; stopped in hts_top_eco
     - 0.523
     - 0.000
     - 0.100
     - 9
     - 0
     - 123,368 and 12 SRAMs
     - 2.338 routed
     - ``023_pins.rst``
   * - 73
     - 7fe207b, 144 MHz, pins of release 1.1
     - GDS, ECO count failed (666)
     - 0.116
     - 0.000
     - 0.101
     - 22
     - 0
     - 123,368 and 12 SRAMs
     - 4.143 design
     - ``023_pins.rst``
   * - 74
     - e870ac1, ECO on run 73
     - ECO, 308 cells
     - 0.116
     - 0.000
     - 0.101
     - -
     - 0
     - 123,803 and 12 SRAMs
     - -
     - ``023_pins.rst``
   * - 75
     - e870ac1, hts_top_144 --record on run 73
     - SIGNOFF PASS, 29 passed
     - 0.154
     - 0.000
     - 0.089
     - 22
     - 0
     - 123,368 and 12 SRAMs
     - 2.342 routed
     - ``023_pins.rst``
   * - 76
     - 001abe4, hts_top_144_eco --record on run 74, clean clone
     - SIGNOFF PASS, 30 passed (lock N/A)
     - 0.153
     - 0.000
     - 0.089
     - -
     - 0
     - 123,803 and 12 SRAMs
     - 2.345 routed
     - ``024_release_1_2.rst``
   * - 77
     - 001abe4, hts_top (128 MHz) --record on run 73, clean clone
     - SIGNOFF PASS, 28 passed (lock N/A)
     - 0.636
     - 0.000
     - 0.089
     - 22
     - 0
     - 123,368 and 12 SRAMs
     - 2.342 routed
     - ``024_release_1_2.rst``
   * - 78
     - 001abe4, hts_top_eco (128 MHz) --record on run 74, clean clone
     - SIGNOFF PASS, 31 passed
     - 0.639
     - 0.000
     - 0.089
     - -
     - 0
     - 123,803 and 12 SRAMs
     - 2.345 routed
     - ``024_release_1_2.rst``
   * - 79
     - 403826c, hts_top (128 MHz) --release on run 73, clean clone
     - SIGNOFF PASS with the release bars, tag v1.2
     - 0.636
     - 0.000
     - 0.089
     - 22
     - 0
     - 123,368 and 12 SRAMs
     - 2.342 routed
     - ``024_release_1_2.rst``
   * - 80
     - 403826c, hts_top_eco (128 MHz) --release on run 74, clean clone
     - SIGNOFF PASS with the release bars, tag v1.2
     - 0.639
     - 0.000
     - 0.089
     - -
     - 0
     - 123,803 and 12 SRAMs
     - 2.345 routed
     - ``024_release_1_2.rst``
   * - 81
     - 403826c, hts_top_144 --release on run 73, clean clone
     - SIGNOFF PASS with the release bars, tag v1.2
     - 0.154
     - 0.000
     - 0.089
     - 22
     - 0
     - 123,368 and 12 SRAMs
     - 2.342 routed
     - ``024_release_1_2.rst``
   * - 82
     - 403826c, hts_top_144_eco --release on run 74, clean clone
     - SIGNOFF PASS with the release bars, tag v1.2
     - 0.153
     - 0.000
     - 0.089
     - -
     - 0
     - 123,803 and 12 SRAMs
     - 2.345 routed
     - ``024_release_1_2.rst``
   * - 83
     - 5747c90, 144 MHz, lanes that drain a pair
     - GDS, ECO count failed (598)
     - 0.215
     - 0.000
     - 0.263
     - -
     - 0
     - 127,457 and 12 SRAMs
     - -
     - ``025_drain.rst``
   * - 84
     - 1c10371, 144 MHz, store valid in a flop
     - GDS
     - 0.097
     - 0.000
     - 0.307
     - 143
     - 0
     - 124,447 and 12 SRAMs
     - 4.176 design
     - ``025_drain.rst``
   * - 85
     - ec9987d, ECO on run 84
     - ECO, 341 cells
     - 0.096
     - 0.000
     - 0.099
     - -
     - 0
     - 128,315 and 12 SRAMs
     - -
     - ``025_drain.rst``
   * - 86
     - ec9987d, hts_top --record on run 84, clean clone
     - SIGNOFF FAIL, goals (cell area 2.3745 mm2)
     - 0.527
     - 0.000
     - 0.081
     - 143
     - 0
     - 124,447 and 12 SRAMs
     - 2.3745 routed
     - ``025_drain.rst``
   * - 87
     - b2da0eb, 144 MHz, row flops of registers 4 and 10
     - GDS, sign-off power 168.37 mW
     - 0.116
     - 0.000
     - 0.327
     - -
     - 0
     - 124,947 and 12 SRAMs
     - 2.3766 routed
     - ``025_drain.rst``
   * - 88
     - da51e75, 144 MHz, repair after the tree at 0.1 ns
     - GDS
     - 0.064
     - 0.000
     - 0.328
     - 18
     - 0
     - 124,947 and 12 SRAMs
     - 2.3612 routed
     - ``025_drain.rst``
   * - 89
     - da51e75, ECO on run 88
     - ECO, 388 cells
     - 0.063
     - 0.000
     - 0.099
     - -
     - 0
     - 124,688 and 12 SRAMs
     - -
     - ``025_drain.rst``
   * - 90
     - da51e75, hts_top --record on run 88, clean clone
     - SIGNOFF PASS, 29 passed
     - 0.506
     - 0.000
     - 0.082
     - 18
     - 0
     - 124,935 and 12 SRAMs
     - 2.361 routed
     - ``025_drain.rst``
   * - 91
     - da51e75, hts_top_eco --record on run 89, clean clone
     - SIGNOFF PASS, 31 passed
     - 0.507
     - 0.000
     - 0.082
     - -
     - 0
     - 124,688 and 12 SRAMs
     - 2.365 routed
     - ``025_drain.rst``
   * - 92
     - da51e75, hts_top_144 --record on run 88, clean clone
     - SIGNOFF PASS, 29 passed
     - 0.072
     - 0.000
     - 0.082
     - 18
     - 0
     - 124,935 and 12 SRAMs
     - 2.361 routed
     - ``025_drain.rst``
   * - 93
     - da51e75, hts_top_144_eco --record on run 89, clean clone
     - SIGNOFF PASS, 31 passed
     - 0.073
     - 0.000
     - 0.082
     - -
     - 0
     - 124,688 and 12 SRAMs
     - 2.365 routed
     - ``025_drain.rst``
