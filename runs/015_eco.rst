.. ------------------------------------------------------------------
.. 015_eco.rst: run 39, the ECO stage on run 37's routed layout
.. ------------------------------------------------------------------

===========================================
Run 39: the ECO revision's edit, not closed
===========================================

1. What was run
===============

Run 39 is ``make eco`` at commit 6cc0dbb on the base layout that ``make gds``
rebuilt at that commit (final DEF identical to run 37's, md5 641c2bd6), then
``make eco-checks``, ``make eco-scan`` and ``make eco-equiv``. The ECO
revision's sign-off run (``signoff run signoff/hts_top_eco.toml``), its
hand-off views and ``make signoff`` for both revisions were not run. CI
on a clean clone of the same commit, with an empty HOME, gave
``ci: 20 passed, 0 failed`` in 23 minutes; it runs the hand-written cases
of the ECO layout checks, but not the ECO stage.

The stage follows section 2.2 of "Inside the ECO flow of ICC II: from
pre-tapeout to freeze silicon" for placement (new cells in free sites, the
cells in place locked) and proves the edit equivalent afterwards:

1. The patched RTL is synthesized by the flow's synthesis script (125,958
   cells against the base revision's 125,686).
2. ``scripts/eco_diff.py`` gives every net of both synthesized netlists a
   signature over 16,384 random patterns drawn by register, port and macro
   names, and finds 109 registers whose data input changed (27 bits of
   ``stored_q`` in each lane and bit 2 of ``u_regfile.read_data_q``) and the
   new flop ``u_regfile.saturate_q``. Their cones are copied back to nets
   that the layout holds, taken first at the changed registers' own data
   inputs: 239 cells and the flop.
3. ``flow/eco.tcl`` adds them, starts each new cell at the mean of the cells
   it drives, removes fill, locks every cell in place, legalizes, repairs the
   new paths on estimates (19 buffers), legalizes again, puts fill back where
   no changed cell stands, and routes the 394 nets whose pins changed.

2. Results
==========

===============================  =========================  ============================
Item                             Result                     Limit
===============================  =========================  ============================
Cells added                      259 (240 edit, 19 repair)  Cells moved, resized, removed    15, 33, 0                  Added and moved                  274                        400 (ECO COUNT PASS)
Router violations                0                          0
Setup, slow corner, extracted    -0.478 ns (TNS -7.5 ns)    0 (missed)
Hold, fast corner, extracted     +0.072 ns                  0
New flop's clock leaf            7 sinks with the new flop  at most 8
Clock nets' wiring               8 of 7,261 changed         none (CLOCK WIRING FAIL)
Scan shift, ECO netlist          18 chains, 942 at most     SCAN PASS
Equivalence, routed to RTL       EQUIVALENT in 129 s        proved
===============================  =========================  ============================

The equivalence proof's log (``make eco-equiv``) ends::

    verdict      EQUIVALENT (exit 0)
    wall time    129 s
    EQUIV PASS

3. Causes of the misses
=======================

* Setup: the 511 clamp's output ``stored`` arrives at about 7.6 ns of the
  9.1 ns that ``stored_q`` allows, and the 255 clamp behind it adds five
  levels (an eight-input overflow test, its fan-out to nine bits, and the
  select). Repair on estimates reached -0.704 ns by sizing alone and stops
  there. The routed repair of the flow closed it (+0.085 ns, hold +0.098 ns)
  in a trial, but added 1,807 cells and moved 1,434, far over the 400
  allowed, so the stage does not use it. Computing the 255 clamp from the
  quotient beside the 511 clamp, so that only the select follows
  ``stored``, is the change of the patch that would remove these levels.
* Clock wiring: the detailed router, rerouting the 394 changed nets, moved
  one to four wiring elements of 8 clock nets other than the new flop's
  leaf. The leaf itself kept all of its wiring and gained the new branch.
  Holding the other clock nets as fixed shapes while the changed nets are
  routed is not yet in the stage.
