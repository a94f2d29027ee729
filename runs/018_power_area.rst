.. ------------------------------------------------------------------
.. 018_power_area.rst: power and area recovery for release 1.1
.. ------------------------------------------------------------------

=====================================================================
Runs 46 to 57: power and area recovery of the base revision
=====================================================================

Release 1.0 (run 37, tag ``v1.0``) drew 164.7 mW at the workload and held
2.43 mm2 of cells, 63.7% of the core. Release 1.1 aims at 150 mW and
2.37 mm2 in the same outline, pins and SRAM places. The runs below are of
the base revision, at the slow corner for setup and the fast one for hold,
with the locked workload for power. Each sign-off figure comes from
``signoff run signoff/hts_top.toml --only power,electrical,slack,clocks``
on the run's layout, each power table from ``scripts/power_breakdown.py``
on that run's ``power/instances.tsv``, and each agreement table from
``scripts/timer_compare.tcl`` and ``scripts/timer_correlation.py``. Runs
47 and 49 to 57 ran from working copies of the commit before them, with
the change described; the changes that stand were committed afterwards,
and run 55 was rebuilt from its commit (fcb865e) and again at 3fa5ad2 byte
for byte (final DEF md5 1cf07e34).

1. Where the power and the area went (run 46)
=============================================

Run 46 is release 1.0's layout, rebuilt at commit c02f7aa (final DEF
identical to run 37's, md5 641c2bd6), through sign-off's power, slack,
electrical and clock checks: 164.73 mW, setup +0.162 ns, hold +0.059 ns,
as run 37. The table sums sign-off's power of each instance by the role
that the flow gave it (``scripts/power_breakdown.py``, which names each
role's rule). The blanket resize is the list of the 2,904 cells that the
clock-tree stage of release 1.0 sized up, written by a rerun of that stage
with a listing added.

.. include:: 018_breakdown_r37.rst

Sign-off's own split of the same run, which the script checks its sums
against (within 1%): clock 49.47 mW, sequential 65.66 mW, combinational
39.24 mW, macros 10.36 mW, leakage 0.037 mW; internal 110.98 mW and
switching 53.71 mW. The clock is the first seven rows, the sequential
power the registers, the combinational power the rest.

What the table shows:

- The clock network drew 49.5 mW. Of that, the 2,964 gate copies and the
  buffer behind each drew 24.3 mW and the builder's trees below the taps
  22.6 mW, 13.4 mW of it in 433 ``sg13g2_buf_16``. The upper tree and the
  tap delays drew 2.3 mW.
- The registers drew 65.7 mW: the lanes' 9,468 registers switch at the
  pixel rate and draw 55.3 mW, the register file's 6,468 are gated off in
  traffic and draw 9.8 mW. Neither changes without a change of the RTL.
- The repair's cells number 26,267 (0.20 mm2): 3,580 buffer the scan
  enable and 1,038 the resets, which hold still in traffic and draw
  nothing; 3,282 carry the register file's broadcast, whose tables are
  written before traffic; the other 18,367 mend signal paths and draw
  11.5 mW.
- Tie cells and the buffers that repair strung on constant nets hold
  0.039 mm2 and draw nothing: 2,534 ties and 2,680 buffers and inverters
  (2,842 with those that the blanket resize sized up).
- The blanket resize holds 0.038 mm2 and draws 4.1 mW, most of it the
  switching of the nets that those cells drive.

2. Flow timing against sign-off (runs 46 to 48)
================================================

2.1 The cause
-------------

Sign-off times the layout in OpenSTA on its own extraction. The flow times
it in the layout tool on the kit's wire values before routing and on its
own extraction after. On run 46's layout, the 80 longest nets that a
buffer or inverter drives were read both ways: by the layout tool with the
flow's extraction, by the layout tool with sign-off's extraction, and by
sign-off's timer with sign-off's extraction. With the same extraction the
two timers agree to the picosecond on every net that the layout tool
times; the flow's extraction is within 0.035 ns of slew of sign-off's. On
19 nets the layout tool reads no slew at the driver and no wire delay,
and sign-off reads up to 1.7 ns.

All 19 nets lie in one tree: synthesis gives every constant one tie cell,
and the ``sg13g2_tiehi`` of the 11,224 reset pins of registers without a
reset drove them all. The layout tool's timer takes a net behind a tie
cell as a constant and gives it no slew, so its repair in the timed global
placement buffered that net for fanout alone, with 2,842 buffers and
inverters of drive 1 to 8 in chains of up to 14 over up to 2.7 mm.
Sign-off times those nets as any other. The "core reset's tree" of run 36,
with 3.22 ns of slew on 1.3 mm behind an ``sg13g2_inv_1``, was this tree:
its loads are the reset pins of registers that have no reset.

2.2 The fix
-----------

``flow/clusters.tcl`` (``split_ties``) gives each constant a tie cell for
each group of at most eight loads, in the order of the loads' names, ahead
of placement, which then puts each tie beside its loads; the layout tool's
settings keep those ties apart (``tools/layout.tcl``). The blanket resize
of ``flow/cts.tcl`` is gone. The two steps are commits 1c9619e and fc2cecb.

- Run 47 removed the blanket resize alone. Sign-off's slew check failed
  on 23 reset pins (3.075 ns against 2.507 ns, at
  ``u_regfile.matrix_value_q[16]``), as run 36 had.
- Run 48 (commit 1c9619e) split the ties as well. No constant net is
  buffered (4,056 ties, no buffer behind any), sign-off's electrical
  checks pass, and: 162.23 mW, 2.383 mm2, setup +0.612 ns, hold
  +0.093 ns.

2.3 Agreement on the longest nets
---------------------------------

``make report-check-cases`` shows that ``scripts/timer_correlation.py``
fails on a hand-written pair of tables where the flow reads 0.4 ns and
sign-off 3.22 ns. The two tables below are of the 80 longest nets driven
by a buffer or inverter, the flow's timer on the flow's extraction against
sign-off's timer on sign-off's extraction, at the slow corner. Before is
run 47 (the tie tree kept, the blanket resize gone); after is the layout
of section 6. Slews are the worst at the net's loads, wire delay the
largest from driver to load, in ns; "-" is a net that a timer does not
time.

Before (run 47):

.. include:: 018_correlation_before.rst

After (section 6):

.. include:: 018_correlation_after.rst

Before routing the flow's estimate reads the same nets from the placement.
On run 48 it reads slews up to 0.50 ns above sign-off's on long nets that
route straight, and up to 0.20 ns under it on six two-pin nets of 1.3 to
1.5 mm whose routes take lower layers than the estimate's average (for
example 0.99 against 1.17 ns behind an ``sg13g2_inv_2``); all stay far
inside the slew limit of 2.5 ns, and the routed repair times the
extraction.

3. Clock tree (runs 49 to 57)
=============================

The tree's structure was changed in three steps, each judged at sign-off's
power on the routed layout.

=====  =========================================  ========  =========  =======  =======  =======
Run    Change                                     Power mW  Area mm2   Setup    Hold     Skew
=====  =========================================  ========  =========  =======  =======  =======
48     release 1.0's tree, ties split             162.23    2.383      +0.612   +0.093   0.312
49     leaf buffers within 80 um, gates copied    153.17    2.385      +0.575   +0.096   0.447
       per eight leaves within 300 um, builder
       up to ``sg13g2_buf_8``
50     run 48 with repair's price of area at 3    -         2.414      +0.266   +0.059   -
       (flow only)
51     run 49, slack beyond the aim spent on      150.38    2.341      +0.211   +0.041   -
       area and power
52     run 49, leaf clusters within 150 um        150.21    2.345      +0.590   +0.102   0.394
53     runs 51 and 52                             147.88    2.322      +0.082   +0.028   0.414
54     run 53, taps balanced by rounds of         -         -          -        -        -
       ``sg13g2_buf_4`` against the latest tap
       of each round (did not settle)
55     run 53, taps balanced against the first    147.63    2.320      +0.302   +0.043   0.385
       round's latest tap (commit fcb865e)
56     run 55 with the review's fixes, loads      -         2.381      +0.108   +0.094   -
       bounded at 90 and 120 fF (flow only)
57     run 56, loads bounded at 110 and 170 fF    150.24    2.360      +0.127   +0.081   0.406
=====  =========================================  ========  =========  =======  =======  =======

Setup, hold and skew are sign-off's (skew is its spread of clock arrival
over the registers at the slow corner); runs 50 and 56 give the flow's
routed figures, and run 51's skew was 0.351 ns. Run 50 lowered the repair's price of area from 10 to 3: the
repair after the tree then removed no buffers where at 10 it had removed
9,257, and the cells grew by 0.031 mm2, so the price stays at 10. Run 54's
balancing chased its own overshoot: a tap that went past the latest one
became the new target, and the arrivals climbed to 3.1 ns by the eighth
round. Run 55 fixes the target at the first round's latest tap.

What each part of the tree draws (cells and mW, from the power tables):

==================  ==============  ==============  ==============
Part                Run 46          Run 48          Run 55
==================  ==============  ==============  ==============
upper tree          29, 0.89        29, 0.88        29, 0.81
tap delays          47, 1.37        37, 1.24        62, 1.09
trees below taps    1,225, 22.56    1,222, 23.36    1,290, 13.86
SRAM clock buffers  12, 0.12        12, 0.12        12, 0.12
register clock      26, 0.19        24, 0.17        26, 0.12
gate copies         2,964, 10.37    2,805, 9.94     955, 2.82
gate buffers        2,964, 13.97    2,805, 13.54    955, 3.49
gate leaves         0, 0.00         0, 0.00         3,237, 13.34
clock in all        49.47           49.25           35.65
==================  ==============  ==============  ==============

The trees below the taps fell by 9.5 mW: the builder's leaves no longer take
``sg13g2_buf_16``, and a third as many gates are its sinks. The levels
behind the gates fell by 4.6 mW: 955 gates and gate buffers against 2,805,
with 3,237 leaf buffers, which switch only when their gate is open. The
insertion delay grew from 1.92 to 2.42 ns (sign-off's mean arrival), within
the 3.0 ns limit.
3.1 Review
----------

The derivation of specification 10.1 and the code of run 55 had an
independent reading, apart from their writing, before the release layout.
The findings are CR-7 to CR-17 in ``doc/design_review.rst``, with what was
done for each. Runs 56 and 57 took the review's fixes that change the tree
(clusters split by an estimated load, the SRAM parents taken from their own
channel and placed before the balancing, each tap balanced by its own
measured step, the inverter copies in the leaves' clusters, no leaf level
for a gate whose registers fit one leaf). Run 56 bounded the loads of the
leaf and gate buffers at 90 and 120 fF: 330 more gate copies, 3,600 more
repair cells and 800 more hold cells, 2.381 mm2 of cells, over the
2.37 mm2 aimed at. Run 57 bounded them at 110 and 170 fF: 2.360 mm2 and
150.24 mW, over the 150 mW aimed at. In both, the repair after the tree
took back its rebuffering round (it removed no buffers, where run 55's
removed 6,424), and the routed repair added the 4,900 cells that make the
difference; the setup repair's aim of 0.2 ns in place of 0.3 ns on run 57
gave 2.376 mm2 (flow only). Run 55's tree stays, with the two fixes that
leave its layout as it is (CR-15 and CR-17, commit 3fa5ad2), and the
others are stated in specification 10.1 and the review.

4. Repair, hold and routing
===========================

The repair's and hold's cells of run 55 by what they carry (from the power
table of section 6):

===============================  ======  ========  ======  ========
Cause                            Run 46            Run 55
-------------------------------  ----------------  ----------------
                                 Cells   mm2       Cells   mm2
===============================  ======  ========  ======  ========
Constant nets                    2,680   0.0204    0       0
Blanket resize                   2,904   0.0384    0       0
Scan enable                      3,580   0.0244    3,502   0.0241
Resets                           1,038   0.0076    932     0.0065
Register file's broadcast        3,282   0.0233    3,422   0.0242
Other signal paths               18,367  0.1445    19,076  0.1457
Hold                             624     0.0057    431     0.0043
===============================  ======  ========  ======  ========

The constant nets' buffers and the blanket resize are gone (section 2).
The scan enable (16,417 pins) and the resets (4,854 pins of the core reset)
need a tree of fanout 8 under the library's limit, at least 2,350 and 700
buffers, and hold still in traffic; repair builds them of ``sg13g2_buf_1``
mostly, which is the least area such a tree can take. The register file's
broadcast (each ``write_data_q`` bit to 164 table registers, the read
decode of the four ports) is timed in traffic but switches only while the
tables are written: its 3,422 cells draw 0.14 mW, and a planned tree of
stronger drivers would take more area than the repair's for no power, so
it was not built; its worst path keeps +0.30 ns or more. The other repair
cells mend signal paths; slack beyond the aim now goes back to area and
power (section 3), which cut them from 23,252 in run 49 to 19,076.

Global routing of run 55 ends with 169 overflowing gcell edges (run 37:
254), all horizontal and by one or two tracks: 134 in the south pin
channel (y from 209 to 400 um), 20 in the north channel (y from 1,900 to
2,074 um) and 15 in the band. The channels hold the line buffers' cells
and every wire between the SRAMs' pins and the band, between the macro
rows. The detailed router clears them: 0 violations after routing and
after the routed repair, and sign-off's DRC is clean (section 6). They are
left as they are; the congestion map is ``build/hts_top/congestion.png``
(``make congestion``).

5. Skew
=======

The tree's skew as built is derived in specification section 9 from
``scripts/clock_skew_parts.py`` on run 55's sign-off arrivals: 0.22 ns
between the taps' means (balanced to 0.124 ns on the placement), up to
0.21 ns within a tap, 0.39 ns over all sinks (release 1.0: 0.34 ns), and
0.59 ns with the clock derate, against the 0.15 ns that the first plan
took.

6. Result
=========

Run 58 is ``signoff run signoff/hts_top.toml --record -j 10`` at commit
44bf86f on run 55's layout (rebuilt byte for byte at that commit), which
wrote the base revision's rows of ``runs/signoff.csv``. Its verdict::

    SIGNOFF PASS hts_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================================  ==========================  ==========================  ============
Figure                             Release 1.1 (run 58)        Release 1.0 (run 37)        Target
=================================  ==========================  ==========================  ============
Power at the workload              147.63 mW                   164.73 mW                   150 mW
Clock, sequential                  35.65 mW, 65.45 mW          49.47 mW, 65.66 mW
Combinational, SRAMs, leakage      36.17, 10.36, 0.034 mW      39.24, 10.36, 0.037 mW
Cell area (sign-off)               2.320 mm2, 62.0%            2.432 mm2, 63.7%            2.37 mm2
Setup slack, worst corner          +0.302 ns (func, slow)      +0.162 ns                   0
Hold slack, worst corner           +0.043 ns (fast)            +0.059 ns                   0
Clock mean arrival, slow           2.416 ns                    1.988 ns                    3.0 ns
Clock skew                         0.385 ns                    0.342 ns                    section 9
Clock slew, port skew              92.6 ps, 0.160 ns           126.8 ps, 0.185 ns          150 ps, 0.5
Static IR drop                     0.076% VDD, 0.098% VSS      0.087%, 0.131%              3%
Wire length                        11.58 m                     12.36 m
Coverage, mutants                  100%, 99.58%; 30/30, 20/20  the same
DRC, LVS                           pass, pass                  pass, pass
=================================  ==========================  ==========================  ============

The flow's own figures of run 55 at the same commit: placed setup
-0.082 ns (the allowance is -0.39 ns), after the tree +0.419 ns, routed
+0.242 ns and hold +0.057 ns on its extraction, insertion delay 2.30 to
2.70 ns with OCV in the clock report, clock-pin slew 97.1 ps and 204.3 ps
at the tree's own inputs (limit 220 ps). The project's checks at commit
f49963e pass on it: floorplan, slack, scan shift simulation (18 chains, at
most 941 flops), four-state reset check, supply points, and the
equivalence proof (EQUIVALENT in 129 s, 664 gate copies folded into their
291 gates).

Power by role of run 55's layout, which run 58 judged:

.. include:: 018_breakdown_r55.rst

Against run 46, the clock draws 13.8 mW less, the combinational logic
3.1 mW less (the blanket resize's 4.1 mW gone, the repair's other signal
paths 1.8 mW more), and the registers and SRAMs the same; cell area fell
by 0.112 mm2, of which the gate copies and their buffers 0.091 mm2 less
for 0.047 mm2 of leaf buffers, the blanket resize 0.038 mm2, the constant
nets' buffers 0.020 mm2, and the repair's cells 0.002 mm2.

