.. ------------------------------------------------------------------
.. 017_signoff_eco.rst: sign-off of both revisions for release 1.0
.. ------------------------------------------------------------------

=================================================================
Runs 41 to 45: sign-off of both revisions for release 1.0
=================================================================

1. Run 41: make signoff from a clean clone, and the ECO revision's record
==========================================================================

Run 41 is ``make signoff SIGNOFF_ARGS="--release --record -j 12"`` from a
clean clone of commit e84df32. It rebuilt the base revision (final DEF
identical to run 37's, md5 641c2bd6) and passed the project's checks on it:
floorplan, slack at placement, tree and final stage, scan shift
simulation, four-state reset check, supply points and equivalence. The
sign-off command then refused the options together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so in the same clone the rest was run by hand, at the same commit:
``make eco eco-gds`` (final DEF identical to run 40's, md5 28a91292),
``make eco-project-checks`` (ECO COUNT PASS at 375 of 400, CLOCK WIRING
PASS, clock report pass, floorplan passed, SCAN PASS, XCHECK PASS, EQUIV
PASS), and ``signoff run signoff/hts_top_eco.toml --record -j 12``, which
wrote the ECO revision's rows of ``signoff.csv`` (commit d886a4a). Its
verdict::

    SIGNOFF PASS hts_top_eco: 31 passed; not applicable: rebuilt, levels, record

Its main figures, from its ``report.json``:

=================================  ====================  =========================
Figure                             ECO revision          Limit
=================================  ====================  =========================
Setup slack, worst corner          +0.237 ns (slow)      0
Hold slack, worst corner           +0.059 ns (fast)      0
Clock mean arrival, ``clk``        1.990 ns (slow)       3.0 ns
Clock slew, port skew              126.8 ps, 0.185 ns    150 ps, 0.5 ns
Static IR drop                     1.57 mV, 0.131%       3%
Cells added, moved, resized        326, 49, 87           400 added and moved
Cells removed, nets rerouted       0, 726
DRC, router violations             0, 0                  0
Power, func workload               164.9 mW
Coverage, lines and branches       100%, 99.59%          90%
=================================  ====================  =========================

Sign-off counts 87 cells resized where ``make eco-checks`` counts 92;
both count 326 added and 49 moved. Its ``rtl`` check passes with 416 of
51,894 compare points resting on 20,000 random cycles, as for the base
revision (section 3 of ``011_register_names.rst``); the ECO's own proof
(``make eco-equiv``) is complete.

2. Runs 42 and 43: the release runs
===================================

Run 42 is ``signoff run signoff/hts_top.toml --release -j 12`` and run 43
``signoff run signoff/hts_top_eco.toml --release -j 12 --out
build/signoff/hts_top_eco_release`` in the same clone at commit d886a4a,
whose only change from e84df32 is the ECO revision's record. Each compares
its figures with ``signoff.csv``. Their verdicts::

    SIGNOFF PASS hts_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hts_top_eco: 32 passed; not applicable: rebuilt, levels

Both ``record`` checks passed (19 and 20 figures within 2% of the record),
and with nothing in ``signoff/pending`` no open item stood. The base
revision's figures equal run 37's (setup +0.162 ns, hold +0.059 ns, clock
mean arrival 1.988 ns, IR drop 0.131%); the ECO revision's equal run 41's.
Both runs leave out the kit's extra rules, as a release of over 10,000
cells may.

3. Hand-off
===========

``make handoff`` in the same clone, after runs 42 and 41 (the ECO
revision's folder reads run 41's sign-off reports), first failed for the
ECO revision: its sign-off run also reads the frozen start, the base
revision's DEF, and the check took that for a second layout. Commit
ff80202 gives the check the start (``--start``); with it, both folders
passed::

    HANDOFF PASS base: 45 files, manifest build/handoff/base/manifest.tsv
    HANDOFF PASS eco: 48 files, manifest build/handoff/eco/manifest.tsv

The ECO folder's read-backs give setup +0.197 ns and hold +0.072 ns
(sign-off +0.237, +0.059), its timing views a ``clk`` insertion of 1.593
to 1.934 ns at the slow corner, and its outline, pins and 686 port budgets
of both modes equal the base revision's.

4. Runs 44 and 45: the release runs at the tagged commit
========================================================

Since the hand-off check changed after d886a4a, both release runs were
made again in the same clone at commit 644d4ba, which holds that change
and the records above (its layouts, RTL, constraints and sign-off
configurations are those of d886a4a): run 44 ``signoff run
signoff/hts_top.toml --release -j 10`` and run 45 the same on
``signoff/hts_top_eco.toml``, each with its own ``--out``. Their verdicts::

    SIGNOFF PASS hts_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hts_top_eco: 32 passed; not applicable: rebuilt, levels

with the same figures as runs 42 and 43. CI on a clean clone of 644d4ba
with an empty HOME gave ``ci: 24 passed, 0 failed``. The commit is tagged
``v1.0``.

5. What was not run
===================

``make signoff`` did not run to its end at one go (section 1): its
rebuild and the project's checks ran at e84df32, and the sign-off runs
were started by hand in the same clone. The hand-off folders were built
from the sign-off runs of section 1 and run 42, not from runs 44 and 45,
whose layouts are the same files.
