.. ------------------------------------------------------------------
.. 014_signoff.rst: sign-off of the base revision with the new clock tree
.. ------------------------------------------------------------------

=================================================================
Runs 35 to 38: sign-off of the base revision with the new tree
=================================================================

1. Run 35: make signoff from a clean clone
==========================================

Run 35 is ``make signoff SIGNOFF_ARGS="--record -j 10"`` from a clean clone
of commit 7bbfad4. The flow repeated run 34's layout, and the floorplan,
slack, scan shift, reset and supply checks passed on it. The equivalence
proof stopped the run before the sign-off command, with no answer::

    verdict      INCONCLUSIVE (exit 2)
    diagnosis: registers without partner (clock gates): candidate gen_lane[0].u_lane.u_below_gate.u_cell_copy1, ...
    diagnosis: 2673 registers have no partner

The proof takes each clock gate for a register, and the 2,673 copies that
the tree makes have none in the RTL. Comparing the gates as enables, or
pairing registers one to one, gave no answer either. Commit 00ff8c2 folds
each copy back into its original for the proof, where every input of the
copy comes from the original's source through buffers and inverters, and
fails on any other. Run 35's routed netlist then proved equivalent in 222 s
with 16,417 registers on each side.

2. Run 36: names of the upper tree
==================================

Run 36 is ``make gds`` at commit 2305574 and ``signoff run --record -j 10``
on its layout. Sign-off's netlist reader had refused run 35's netlist, whose
buffer ``clock_h`` drove the net ``clock_h``::

    ERROR: Cannot add cell `\clock_h' because a signal with the same name was already created

Commit 2305574 names the buffers apart from their nets, and the final stage
now stops on any cell that shares its name with a net (29 in run 35). The
checks that had failed on the name ran clean in run 36, but ``electrical``
failed on the slow corner's slew limit of 2.507 ns at 23 pins::

    fail slew/func/slow_1p08V_125C: 23 pins over; worst rebuffer32214/A 3.222 ns (at most 2.507)

Three nets of the core reset's tree were driven by ``sg13g2_inv_1`` over up
to 1.3 mm, where the flow's timer read 0.40 ns. The run was stopped there.
Commit f36f794 gives buffers and inverters of drive 1 and 2 that drive a net
of over 500 um drive 4 after repair, which resized 2,904 cells.

3. Run 37: the closing layout
=============================

Run 37 is ``make place cts final gds`` at commit f36f794 in the clean clone
of run 35 (its stages from the tree on), and
``signoff run signoff/hts_top.toml --record -j 10`` on the result. CI at
the same commit built the same ``final.def`` byte for byte, and ran the
project's checks on it (``ci: 19 passed, 0 failed`` in 40 minutes).

The command's verdict::

    SIGNOFF PASS hts_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    N/A   record       17 figures were written to runs/signoff.csv, not compared

Its main figures, with the flow's for the same layout, are listed below.

======================================  ====================  ====================
Figure                                  Flow (run 37)         Sign-off (run 37)
======================================  ====================  ====================
Setup, func, slow corner                +0.132 ns             +0.162 ns
Hold, func, fast corner                 +0.072 ns             +0.059 ns
Setup, shift, slow corner               +5.804 ns             +5.835 ns
Clock insertion, slow corner            1.814 to 2.170 ns     mean 1.988 ns
Clock skew                              0.355 ns              0.342 ns
Clock-pin slew, typical corner          126.7 ps              126.8 ps
Port skew                               not read              0.185 ns
Slew, capacitance and fanout            none over             none over
Router markers, DRC, LVS                0                     0, 0, passed
Static IR drop, VDD and VSS             not run               0.087%, 0.131%
Power at the workload                   not run               164.7 mW
Cell area, utilization                  2.43 mm2              2.43 mm2, 63.7%
Coverage, lines and branches            not run               100%, 99.58%
Mutants                                 not run               30 of 30, 20 of 20
======================================  ====================  ====================

CI ran the scan shift simulation through all 18 chains (at most 941 flops),
the four-state reset check, the supply points and the equivalence proof
(16,417 registers on each side, 184 s) on the same layout, and all passed.
The routed repair found nothing to repair. The global route overflowed by
254 gcell edges, which detailed routing cleared with no marker.

4. Run 38: make signoff from a clean clone
==========================================

Run 38 is ``make signoff SIGNOFF_ARGS="-j 10"`` from a clean clone of commit
369d566, which holds run 37's figures in ``runs/signoff.csv``. It built the
same ``final.def`` as run 37 byte for byte, and the project's checks passed
on it: floorplan, slack, scan shift, four-state reset, supply points and the
equivalence proof (EQUIVALENT, exit 0). The sign-off command then gave::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hts_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of run 37 was within 2% of ``runs/signoff.csv`` (the ``record``
check), so run 38's figures are run 37's.

5. Not run
==========

The kit's extra DRC rules and its density rules are left out of sign-off, as
``[decks]`` in ``signoff/hts_top.toml`` states.
