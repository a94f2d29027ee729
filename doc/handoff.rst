.. ------------------------------------------------------------------
.. handoff.rst: hand-off views of hts_top and how they are built
.. ------------------------------------------------------------------

======================
hts_top hand-off views
======================

1. Views
========

``hts_top`` is handed to chip integration in two revisions, the base
revision and the ECO revision (``integration.rst``, section 2), and in two
speed grades, with a core clock of 128 MHz (7.8125 ns) and of 144 MHz
(6.944 ns). Both grades ship the one layout of each revision that is built
at 144 MHz, so each revision has a single folder under
``build/handoff_144/`` that serves both grades. The files that do not
depend on the grade keep the names of earlier releases, and so do the
128 MHz grade's constraints, timing views and sign-off reports. The
144 MHz grade's carry ``144`` in their names. Each folder holds the files
listed below.

=====================================  ============================================================
File                                   Contents
=====================================  ============================================================
``hts_top.gds``                        layout with the kit's cells and SRAMs merged, pin labels
``hts_top.def``                        routed database, as signed off
``hts_top.lef``                        abstract: outline, pins, and an obstruction on every layer
                                       from Metal1 to TopMetal1 over the whole die
``hts_top.v``                          netlist of the layout, without fill cells
``hts_top_slow.spef``                  parasitics of the layout at the slow corner's maximum RC
``hts_top_fast.spef``                  parasitics of the layout at the fast corner's minimum RC
``hts_top_shift.sdc``                  constraints of the scan-shift mode, for both grades
``hts_top_func.sdc``                   constraints of the functional mode at 128 MHz
``hts_top_slow.lib``                   timing view at 128 MHz and the slow corner (1.08 V, 125 C),
                                       library ``hts_top_slow``
``hts_top_fast.lib``                   timing view at 128 MHz and the fast corner (1.32 V, -40 C),
                                       library ``hts_top_fast``
``hts_top_144_func.sdc``               constraints of the functional mode at 144 MHz
``hts_top_144_slow.lib``               timing view at 144 MHz and the slow corner, library
                                       ``hts_top_slow``
``hts_top_144_fast.lib``               timing view at 144 MHz and the fast corner, library
                                       ``hts_top_fast``
``signoff/report.json``                verdict, figures and input checksums of the sign-off run
                                       at 128 MHz
``signoff/timing/MODE/CORNER/``        setup, hold, slew, capacitance and fanout reports of each
                                       mode at the slow, typical and fast corners
``signoff/ir/``                        static drop of ``VDD`` and ``VSS``, with the voltage at
                                       every cell and SRAM supply pin
``signoff_144/``                       the same reports of the sign-off run at 144 MHz
``eco/``                               ECO revision only: the ECO script, its report and the
                                       equivalence proof of the edit
``manifest.tsv``                       size and SHA-256 checksum of every file above
=====================================  ============================================================

The two grades differ in the core clock's period alone. The functional
SDC of each grade bounds the crossings between ``clk`` and ``reg_clk`` and
the ``rst_n`` input by one core period, so the two SDC files differ in
those lines and in the clock's definition. The timing views of both grades
carry the same library and cell names, since the chip is timed at one
grade and loads that grade's views alone.

The timing views are models of the functional mode. Each holds the arcs
from the clock pins to the outputs, the setup and hold checks of the
inputs, the least period and pulse width of each clock, and the insertion
delay of each clock tree (``min_clock_tree_path`` and
``max_clock_tree_path``), which the chip's clock tree must allow for. Each
view is written in a session that holds its corner alone, under its
grade's constraints. The models hold delays and checks, not slack, so the
period changes nothing in them, and every 144 MHz view written so far has
been equal to its 128 MHz counterpart byte for byte. The views leave the
input drivers out, since a driver would be counted into every arc that the
chip then times again. The timing-model writer leaves out the
exceptions that name an end point. In these constraints those are the
bounds of the crossings between ``clk`` and ``reg_clk``, and no port path
crosses between the clocks.

The SDC files hold each mode's constraints as sign-off reads them, written
out flat. The clock tree counts as built, ``scan_en`` and ``test_mode`` are
held by case analysis, and every input has the ``sg13g2_buf_4`` driver that
sign-off times with. The port budgets count from the mean clock arrival at
the port registers, each through the register whose arrival lies nearest
to that mean at the slow corner (``-reference_pin``). The driver lines name
no library, so either SDC serves at both corners. The netlist, either SPEF
and either SDC are read back together in a layout session by the checks of
section 3.

2. Building the views
=====================

``make GRADE=144 handoff`` builds both revisions of the shipped layouts,
and ``make GRADE=144 handoff-base`` or ``make GRADE=144 handoff-eco`` one
of them. Each revision is handed off from its routed layout and from the
sign-off run of each grade's configuration, as listed below. ``make
signoff`` makes all of them.

=========  ==========================  ===================================  ===================================
Revision   Layout                      Sign-off run at 128 MHz              Sign-off run at 144 MHz
=========  ==========================  ===================================  ===================================
base       ``build/hts_top_144/``      ``build/signoff/hts_top/``           ``build/signoff/hts_top_144/``
ECO        ``build/eco_144/hts_top/``  ``build/signoff/hts_top_eco/``       ``build/signoff/hts_top_144_eco/``
=========  ==========================  ===================================  ===================================

The 128 MHz configurations sign off these layouts through their
``[vars]``. ``make handoff`` without the grade hands off the layouts that
the 128 MHz grade builds for itself into ``build/handoff/``, and its check
fails unless both grades' runs were made on those layouts.

The functional SDC and the timing views of a grade are written in
sessions run with ``CORE_CLOCK_PERIOD`` set to the grade's period
(``period_128`` and ``period_144`` of the Makefile), which the functional
constraints read. The shift SDC reads no grade's period.

The layout folder holds ``final.odb``, ``final.def``, ``final.gds`` and
the SPEF of each corner as ``final_slow.spef`` and ``final_fast.spef``.
For the ECO revision the make variables ``ECO_SCRIPT``, ``ECO_REPORT`` and
``ECO_PROOF`` name the script (``flow/eco.tcl``), its report (the logs of
the ECO stage and of its clock-wiring step, ``reports/eco.rpt``) and the
equivalence proof (``reports/eco_equiv.log``, which ``make eco-equiv``
writes), and the proof must hold the line ``EQUIV PASS``
(``ECO_PROOF_PASS``).

Every file of a hand-off folder is a make target, so a missing layout file
or sign-off report stops the hand-off with the name of that file. The
sign-off run is never started from here, because it takes most of an
hour. ``make handoff`` builds the base layout through the flow's stages
wherever its settings or sources have changed since the last build. A
layout built in another folder and copied to ``build/hts_top_144/`` is
handed off as it is with ``make GRADE=144 handoff-base -o
build/hts_top_144/final.odb -o build/hts_top_144/final.gds``.

Each view is written in a layout session of its own, on two threads and
under 2 GB, and the sessions run one at a time.

3. Checks
=========

The manifest of a revision is written only when every check below passes.
Otherwise ``make handoff`` fails with a ``FAIL`` line for each check that
failed and the line ``HANDOFF FAIL``.

===========================  ==================================================================
Check                        Passes when
===========================  ==================================================================
Presence                     every file of the folder exists and is not empty
Abstract                     one macro ``hts_top`` of class BLOCK, supply pins ``VDD`` (power)
                             and ``VSS`` (ground)
GDS                          one top cell ``hts_top`` whose extent is the abstract's outline,
                             with a label for every signal pin
DEF                          design ``hts_top`` with the abstract's die, and every pin
Netlist                      module ``hts_top`` with the abstract's pins and directions
Timing views                 each grade's views read by the timer, one cell ``hts_top`` with
                             the abstract's pins and directions, the corner's nominal voltage,
                             clock pins with their insertion delay and least period, and no
                             pin with arcs from two clocks
Corners apart                for each grade, the fast view's clock-to-output and least periods
                             are below the slow view's, and the two SPEF files differ
View constraints             each view was written from constraints without a driver, with
                             ``clk`` at its grade's period and ``reg_clk`` at 20 ns
SDC                          both clocks, ``clk`` at its grade's period and ``reg_clk`` at
                             20 ns (func) or both at 40 ns (shift), and ``scan_en`` and
                             ``test_mode`` held at 0 (func) or 1 (shift)
Grades apart                 the 144 MHz functional SDC equals the 128 MHz one line for line,
                             once each file's own period is set aside
Read-back                    netlist, SPEF and SDC read together in one session for each SDC
                             and corner with no warning, and ``check_setup`` finding nothing
                             but the unread inputs ``reg_wdata[30]`` and ``reg_wdata[31]``,
                             and the abstract read with each grade's timing views
Sign-off runs                each grade's ``report.json`` times ``clk`` at the grade's period
                             and gives the checksums of this GDS and DEF among its inputs (for
                             the ECO revision, besides its frozen start, the base revision's
                             DEF, which ``--start`` names)
ECO proof                    the proof holds the line ``EQUIV PASS``
ECO pins and budgets         the ECO revision's outline, every pin's direction, layer and shape,
                             and every port budget of its three SDC files equal the base
                             revision's
===========================  ==================================================================

A folder whose ``hts_top_144_func.sdc`` holds the 128 MHz constraints fails
the SDC check and the comparison of the grades. A ``signoff_144/`` that
holds the 128 MHz run, or a 144 MHz view written at 7.8125 ns, fails the
sign-off or the view-constraints check.

The check prints each sign-off run's verdict and main figures, the slack
that each read-back session finds beside the sign-off runs', the insertion
delay of both clocks in each timing view, the least ``clk`` period of each
grade's slow view against the grade's period, and whether the two grades'
views are equal. The sign-off verdict itself does not stop the hand-off,
so that a revision that is not signed off can still be handed over from
its best routed layout.

4. Hand-off of run 18's layout
==============================

``make handoff-base`` ran on run 18's routed layout (commit 892200a) and its
whole sign-off run 21, with the rules of commit 2504ed9. The ECO layout
was not yet built, so ``make handoff-eco`` ran on a copy of the same base
files placed as the ECO revision, which tested the rules alone. The sizes
and figures of the base folder are listed below.

=================================  ============  ==========================================
Item                               Size          Figures
=================================  ============  ==========================================
GDS                                211 MB        217 cells, 345 signal pins labelled
DEF                                201 MB        2,980.32 x 2,305.80 um
Abstract                           0.19 MB       345 signal pins
Netlist                            20.8 MB       fill cells removed
Timing view, slow                  1.14 MB       ``clk`` insertion 2.737 to 3.565 ns
Timing view, fast                  1.15 MB       ``clk`` insertion 1.133 to 1.454 ns
SPEF, slow and fast                337, 315 MB
SDC, func and shift                0.24 MB each  686 port budgets each
Sign-off reports                   39 MB         verdict PASS
Folder                             1.13 GB       45 files
=================================  ============  ==========================================

The insertion delays are those of the views' clock-tree arcs for an ideal
edge at the ``clk`` pin. The read-back sessions found setup and hold slack
within 0.05 ns of the sign-off run at each mode and corner.

From empty hand-off folders, ``make handoff`` took 3 min 15 s for both
revisions, about 1 min 40 s each, on two threads, and no session held more
than 1.37 GB. The two folders, built from the same files, had the same
checksum for every file, views included.

5. Hand-off of release 1.0
==========================

``make handoff`` ran on the layouts of the clean clone of the release
(commit d886a4a, with the hand-off check of commit ff80202), from the base
revision's release run 42 and the ECO revision's sign-off run 41
(``runs/017_signoff_eco.rst``). Both folders passed, as listed below.

=========  =======  ===================================  ======================================
Revision   Files    Sign-off run, slack                  ``clk`` insertion of the timing views
=========  =======  ===================================  ======================================
base       45       PASS, setup +0.162 ns, hold +0.059   slow 1.593 to 1.931 ns,
                                                         fast 0.748 to 0.933 ns
ECO        48       PASS, setup +0.237 ns, hold +0.059   slow 1.593 to 1.934 ns,
                                                         fast 0.748 to 0.934 ns
=========  =======  ===================================  ======================================

The ECO folder also holds ``eco/eco.tcl``, the ECO stage's report
``eco/eco.rpt`` and the equivalence proof ``eco/eco_equiv.log``, and its
outline, pins and 686 port budgets of each mode equal the base folder's.

6. Hand-off of release 1.1
==========================

``make handoff`` ran on release 1.1's layouts in the working tree (base
run 55's layout with sign-off run 58, ECO run 59's layout with sign-off
run 60), at commit 801d382. Both folders passed, as listed below; the
clean clone of the release builds the same layouts byte for byte.

=========  =======  ===================================  ======================================
Revision   Files    Sign-off run, slack                  ``clk`` insertion of the timing views
=========  =======  ===================================  ======================================
base       45       PASS, setup +0.302 ns, hold +0.043   slow 2.059 to 2.436 ns,
                                                         fast 0.949 to 1.110 ns
ECO        48       PASS, setup +0.155 ns, hold +0.043   slow 2.059 to 2.436 ns,
                                                         fast 0.949 to 1.110 ns
=========  =======  ===================================  ======================================

The read-back sessions found setup and hold slack within 0.05 ns of the
sign-off runs at each mode and corner. ``make handoff-base`` took 1 min.


7. Hand-off of release 1.2
==========================

``make GRADE=144 handoff`` ran in the clean clone of the release on the
layouts of runs 73 (base) and 74 (ECO), which ``make signoff``'s build
rebuilt there at commit 001abe4, with the sign-off reports of release runs
79 to 82 (``runs/024_release_1_2.rst``) at commit 403826c. Both folders
passed, as listed below. Each grade's views are written from the same
layout, and the 144 MHz views equal the 128 MHz views byte for byte.

=========  =======  =========================================  ======================================
Revision   Files    Sign-off runs, slack                       ``clk`` insertion of the timing views
=========  =======  =========================================  ======================================
base       83       PASS at 128 MHz, setup +0.635 ns, hold     slow 2.147 to 2.459 ns,
                    +0.089; PASS at 144 MHz, setup +0.154 ns,  fast 0.966 to 1.103 ns
                    hold +0.089
ECO        86       PASS at 128 MHz, setup +0.639 ns, hold     slow 2.146 to 2.464 ns,
                    +0.089; PASS at 144 MHz, setup +0.153 ns,  fast 0.966 to 1.106 ns
                    hold +0.089
=========  =======  =========================================  ======================================

The read-back sessions found setup and hold slack within 0.04 ns of the
sign-off runs at each grade, mode and corner; the largest difference is
the 144 MHz setup at the slow corner, +0.116 ns against sign-off's
+0.154 ns. Each folder holds 1.1 GB. The views and read-backs were
written while the record runs went on beside them, and the last step,
which copies the release runs' reports and checks both folders, took
13 s.

8. Hand-off of release 1.3
==========================

``make GRADE=144 handoff`` ran in a clean clone of commit da51e75 on the
layouts of runs 88 (base) and 89 (ECO), which ``make signoff``'s build
rebuilt there byte for byte (final DEF md5 fa5187ad and 94d6d1f3), with
the reports of sign-off runs 90 to 93, made by the same ``make signoff``
with ``--record``. Both folders passed, as listed below. Each grade's
views are written from the same layout, and the 144 MHz views equal the
128 MHz views byte for byte.

=========  =======  =========================================  ======================================
Revision   Files    Sign-off runs, slack                       ``clk`` insertion of the timing views
=========  =======  =========================================  ======================================
base       83       PASS at 128 MHz (run 90), setup +0.506     slow 2.112 to 2.466 ns,
                    ns, hold +0.082; PASS at 144 MHz (run      fast 0.976 to 1.111 ns
                    92), setup +0.072 ns, hold +0.082
ECO        86       PASS at 128 MHz (run 91), setup +0.507     slow 2.112 to 2.466 ns,
                    ns, hold +0.082; PASS at 144 MHz (run      fast 0.976 to 1.111 ns
                    93), setup +0.073 ns, hold +0.082
=========  =======  =========================================  ======================================

The read-back sessions found setup and hold slack within 0.03 ns of the
sign-off runs at each grade, mode and corner; the largest difference is
the setup of the shift mode at the slow corner, +4.088 ns against
sign-off's +4.111 ns in the base revision. At 144 MHz the slow corner's
read-back gives +0.064 ns of setup against sign-off's +0.072 ns. The
least ``clk`` period of the slow views is 6.882 ns, 0.062 ns under the
144 MHz grade's period. Each folder holds 1.1 GB.
