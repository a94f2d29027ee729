.. ------------------------------------------------------------------
.. 024_release_1_2.rst: runs 76 to 82, release 1.2 on runs 73 and 74
.. ------------------------------------------------------------------

=====================================================================
Runs 76 to 82: release 1.2 on the layouts of runs 73 and 74
=====================================================================

1. Build in a clean clone
=========================

``make signoff`` ran in a clean clone of commit 001abe4, which differs
from commit e870ac1 of runs 73 and 74 only in documents, pictures,
records and ``tb/pending``. Its build steps (``clean-flow``, ``place cts final gds``,
``project-checks``, ``eco eco-gds``, ``eco-project-checks``, all at
``GRADE=144``) rebuilt both layouts byte for byte, final DEF md5 f8142e73
(base, run 73) and 0e8f30cd (ECO, run 74), and passed every project
check:

=====================================  =========================================================
Project check                          Result
=====================================  =========================================================
Slack at each stage (flow)             placed +0.183 ns (floor -0.347), tree +0.041, routed
                                       +0.116 ns; hold +0.297 ns or more; shift +4.256 or more
Scan shift simulation, base            18 chains, 16,126 flops, 132 to 941 a chain, SCAN PASS
Scan shift simulation, ECO             18 chains, 16,127 flops, 132 to 942 a chain, SCAN PASS
Four-state reset check                 XCHECK PASS, both revisions
Equivalence, routed netlist to RTL     EQUIVALENT in 89 s (base), 90 s (ECO with patched RTL)
``stored_q`` reserve                   PATH CLASSES PASS
Pin places                             PIN PLACES PASS, 347 pins as ``flow/pin_places.tsv``
ECO count and clock wiring             ECO COUNT PASS; 6,408 clock nets compared, 0 changed
=====================================  =========================================================

The sign-off step of ``make signoff`` then stopped at once, since the
command refuses ``--release`` together with ``--record``::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

2. Record runs (runs 76 to 78)
==============================

Run 75 (``runs/023_pins.rst``) had recorded ``hts_top_144`` on run 73.
The three other configurations ran whole with ``--record -j 14`` in the
same clone, one at a time, and their rows of ``runs/signoff.csv``, those of
run 67's layouts, were replaced (commit 403826c). The clone had no copy of
the locked limits beside it for runs 76 and 77, so their ``lock`` check
gave N/A; ``signoff lock`` passed on the clone, and run 78 and the release
runs compare the lock.

===================================  ==========  ==========  ==========  ==========
Figure                               Run 75      Run 76      Run 77      Run 78
===================================  ==========  ==========  ==========  ==========
Configuration                        hts_top     hts_top     hts_top     hts_top
                                     _144        _144_eco                _eco
Layout                               run 73      run 74      run 73      run 74
Core clock                           6.944 ns    6.944 ns    7.8125 ns   7.8125 ns
Verdict                              PASS, 29    PASS, 30    PASS, 28    PASS, 31
Power at the workload                166.33 mW   166.51 mW   147.85 mW   148.01 mW
Cell area                            2.342 mm2   2.345 mm2   2.342 mm2   2.345 mm2
Setup slack, worst corner            +0.154 ns   +0.153 ns   +0.636 ns   +0.639 ns
Hold slack, worst corner             +0.089 ns   +0.089 ns   +0.089 ns   +0.089 ns
Clock mean arrival, slow             2.515 ns    2.516 ns    2.515 ns    2.516 ns
Clock skew, all sinks                0.319 ns    0.320 ns    0.319 ns    0.320 ns
Clock slew, worst pin                102.97 ps   102.97 ps   102.97 ps   102.97 ps
Port skew, ``clk``, slow             0.177 ns    0.178 ns    0.177 ns    0.178 ns
Static IR drop, ``VDD``              0.122%      0.122%      0.108%      0.108%
Static IR drop, ``VSS``              0.080%      0.080%      0.070%      0.070%
Lowest lane, pixels a cycle          0.9993      0.9993      0.9993      0.9993
ECO cells added, resized, moved      -           308, 0, 0   -           308, 0, 0
ECO nets routed again                -           522         -           522
===================================  ==========  ==========  ==========  ==========

The verdict counts the checks passed; the ECO revision adds ``frozen``
and ``faults``, and runs 76 and 77 lack ``lock``. The 128 MHz grade draws
147.85 / 166.33 = 0.889 of the 144 MHz power on the same layout, the
clock ratio. Against run 67's layouts (runs 68 to 71), power is up by
about 1 mW, setup slack at 144 MHz by 0.065 ns, hold down by 0.011 ns and
the clock arrives 0.07 ns later on average with 0.018 ns less skew. The
worst setup path at 144 MHz runs in the register file
(``u_regfile.word_low_q[0]`` to ``u_regfile.matrix_value_q[23]``), the
worst at 128 MHz into an SRAM's data input, and the worst hold path in
both is the scan input ``scan_in[9]`` at the fast corner. Sign-off's
``rtl`` check rests 413 of 51,891 compare points (414 of 51,894 in the
ECO revision) on 20,000 random cycles, as before; section 1's proofs cover the routed netlists in full.

3. Release runs (runs 79 to 82)
===============================

The four configurations then ran whole with ``--release -j 14``, one at a
time, in the same clone at commit 403826c, on the layouts that the build
of section 1 had left; commit 403826c adds only the records of runs 76 to
78 to commit 001abe4. These are the commands that ``make signoff
SIGNOFF_ARGS="--release -j 14"`` runs after its build. A copy of the
locked limits stood beside the clone, so each run compared the lock.
Every run gave SIGNOFF PASS, and its ``record`` check found every
recorded figure again::

    SIGNOFF PASS hts_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hts_top_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS hts_top_144: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hts_top_144_eco: 32 passed; not applicable: rebuilt, levels

=====  ====================  ==========  ==========  ==========  =========  =======
Run    Configuration         Power       Setup       Hold        Area       Record
=====  ====================  ==========  ==========  ==========  =========  =======
79     ``hts_top``           147.85 mW   +0.636 ns   +0.089 ns   2.342 mm2  19 of 19
80     ``hts_top_eco``       148.01 mW   +0.639 ns   +0.089 ns   2.345 mm2  21 of 21
81     ``hts_top_144``       166.33 mW   +0.154 ns   +0.089 ns   2.342 mm2  19 of 19
82     ``hts_top_144_eco``   166.51 mW   +0.153 ns   +0.089 ns   2.345 mm2  21 of 21
=====  ====================  ==========  ==========  ==========  =========  =======

Each release run noted that the kit's extra DRC rules were not run (a
release of over 10,000 cells) and that density was not checked.

``make GRADE=144 handoff`` then passed in the same clone for both
revisions (HANDOFF PASS base, 83 files; HANDOFF PASS eco, 86 files),
with the reports of runs 79 to 82 (``doc/handoff.rst``, section 7).

4. What is not run
==================

The kit's extra DRC rules and density were not run by the release runs,
as above. The antenna check of the stricter deck that the kit's notes
describe was not run. The 128 MHz grade's own layout (``GRADE=128``,
release 1.1's) was not signed off again in this release; it is release
1.1's, signed off there. The layout picture of the README is that of run
73, drawn in the working tree at commit 7fe207b.
