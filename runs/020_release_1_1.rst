.. ------------------------------------------------------------------
.. 020_release_1_1.rst: runs 61 and 62, the release runs of release 1.1
.. ------------------------------------------------------------------

=====================================================================
Runs 61 and 62: make signoff with the release bars, release 1.1
=====================================================================

1. What was run
===============

In a clean clone of commit dd186d5 (tag ``v1.1``), with an empty build
folder, ``make signoff SIGNOFF_ARGS="--release -j 12"``: it rebuilt the base
revision from synthesis, ran the project's checks on it (``make
project-checks``), built the ECO revision from the base's routed database
and ran its checks (``make eco-project-checks``), and ran the sign-off
command with the release bars on both configurations: run 61 on
``signoff/hts_top.toml`` and run 62 on ``signoff/hts_top_eco.toml``. The
whole took 69 min; ``make handoff`` then gave HANDOFF PASS for both revisions in the same clone (45 and 48 files). CI of commit 801d382, whose flow, scripts and
configurations are those of dd186d5 (the commits between change records
and documents alone), ran in a clean clone with an empty HOME: ``ci: 25
passed, 0 failed`` in 29 min, with both final DEFs identical to the
working tree's; CI of commit 52ab2ca, which adds this record, gave the same
in 21 min.

2. Results
==========

Both rebuilt layouts are byte for byte those of runs 55 and 59 (final DEF
md5 1cf07e34 and 8bd982f6). The project's checks passed on both: floorplan,
slack at placement, tree and final stage, clock report, scan shift
simulation, four-state reset check, supply points, equivalence (EQUIVALENT
for both), and for the ECO revision ECO COUNT PASS (333 of 400) and CLOCK
WIRING PASS. The verdicts::

    SIGNOFF PASS hts_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hts_top_eco: 32 passed; not applicable: rebuilt, levels

Each run compared its main figures with ``runs/signoff.csv`` (runs 58 and
60) and found them equal; nothing was open.

=================================  ======================  ======================
Figure                             Run 61 (base)           Run 62 (ECO)
=================================  ======================  ======================
Power at the workload              147.63 mW               147.78 mW
Cell area                          2.320 mm2               2.323 mm2
Setup slack, worst corner          +0.302 ns               +0.155 ns
Hold slack, worst corner           +0.043 ns               +0.043 ns
Clock mean arrival, slow           2.416 ns                2.417 ns
Static IR drop                     0.098%                  0.098%
=================================  ======================  ======================

Release 1.1 is tagged ``v1.1`` at commit dd186d5. Release 1.0 stays
buildable from its tag ``v1.0`` (commit 644d4ba).
