.. ------------------------------------------------------------------
.. 023_pins.rst: runs 72 to 74, release 1.1's pins at 144 MHz
.. ------------------------------------------------------------------

=====================================================================
Runs 72 to 74: release 1.1's pin places at 144 MHz
=====================================================================

1. Release run on run 67 (run 72)
=================================

``make signoff SIGNOFF_ARGS="--release -j 14"`` ran in a clean clone of
commit 194eee3. It rebuilt run 67's layouts byte for byte (final DEF md5
efb4105e and 38a836d1), passed every project check of both revisions, and
gave::

    SIGNOFF PASS hts_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

It was stopped in the ECO revision's run at 128 MHz, after its IR check
had passed, when the pin places below were found, so runs 73 to 75 of the
release did not happen.

2. The pins had moved
=====================

The pin places of run 67 were compared with release 1.1's (run 55,
final DEF md5 1cf07e34) by ``scripts/pin_places.py``::

    pin_places: drop_code[56]: Metal3 at 2979.960 1640.940, table Metal3 at 2979.960 1527.540
    PIN PLACES FAIL: 208 of 347 pins differ from flow/pin_places.tsv

Every group kept its edge and region, but 208 of the 345 signal pins stood
up to 113.4 um from release 1.1's places, and the 81 pins of the register
port came in another order. The floorplan's pin placer follows the
netlist, and synthesis maps the design afresh at each period (123,368
cells at 6.944 ns against 125,674 at 7.8125 ns), so the same regions gave
other places. Sign-off did not see it: the 144 MHz configurations freeze
nothing, and the ECO's frozen check compares the ECO with its own base.

The fix, at the 144 MHz grade alone so that the 128 MHz grade still
rebuilds release 1.1: ``flow/pin_places.tsv`` holds release 1.1's pin
places (layer, centre and size of each pin), written by
``scripts/pin_places.py`` from the 128 MHz grade's final DEF (``make
pin-table``), and the floorplan places every signal pin from it with
``place_pin`` in place of the pin placer (commits 685c5a8 and 7fe207b).
``make pin-check`` holds a layout to the table; it fails on run 67 as
above and runs in CI and in the project checks.

3. Run 73 and the ECO (runs 73 and 74)
======================================

Run 73 is the base revision at commit 7fe207b. Its pins equal the table
(PIN PLACES PASS, 347 pins), and it meets every flow target:

===============================  ==========  ==========
Figure (flow)                    Run 67      Run 73
===============================  ==========  ==========
Placed setup                     +0.166      +0.183
Setup after the tree             +0.122      +0.041
Routed setup, slow corner        +0.110      +0.116
Routed hold, fast corner         +0.053      +0.101
Worst ``stored_q`` endpoint      +1.618      +1.657
Insertion, latest sink, OCV      2.663       2.718
Tree buffer input slew (ps)      163.8       171.6
Global-route overflow (edges)    9           22
Design area (mm2)                4.139       4.143
Final DEF md5                    efb4105e    f8142e73
===============================  ==========  ==========

The ECO stage on run 73 failed its count: its first repair, which aimed
at 0.3 ns of setup slack on every endpoint, found 74 loop endpoints of the
base under that aim and strung 357 buffers on them (666 cells disturbed,
ECO COUNT FAIL). The base cells are held during that repair, so buffering
was its only means. Run 74 (commit e870ac1) aims the first repair under
the base revision's worst slack at the 144 MHz grade, 0.106 ns here, so
that it takes on only the new paths: 308 cells added, none resized or
moved (ECO COUNT PASS), 0 of 6,408 clock nets changed (CLOCK WIRING PASS),
routed setup +0.116 ns and hold +0.101 ns in the flow (final DEF md5
0e8f30cd).

4. What is not run
==================

Run 75 is the whole sign-off of ``hts_top_144`` on run 73 with
``--record``, which replaced run 68's rows of ``runs/signoff.csv``::

    SIGNOFF PASS hts_top_144: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It gives 166.33 mW, 2.342 mm2 of cells, setup +0.154 ns, hold +0.089 ns
and 0.9993 pixels a cycle at the lowest lane. The ECO revision of run 74
and both layouts at 128 MHz have no sign-off run yet, and neither has the
release run nor the hand-off on these layouts; ``tb/pending`` listed them
at that commit, and runs 76 to 82 made them (``runs/024_release_1_2.rst``).
The scan shift simulation and the equivalence proofs of runs 73 and 74 ran
in the working tree at commit e870ac1 (``make scan-sim``, ``make equiv``,
``make eco-scan``, ``make eco-equiv``).
