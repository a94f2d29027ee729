.. ------------------------------------------------------------------
.. 016_eco.rst: run 40, the ECO stage closed on run 37's routed layout
.. ------------------------------------------------------------------

===========================================
Run 40: the ECO revision's edit, closed
===========================================

1. What was run
===============

Run 40 is ``make eco`` and ``make eco-gds`` at commit c6c6175 on the base
layout that ``make final`` rebuilt at that commit (final DEF identical to
run 37's, md5 641c2bd6), then ``make eco-checks`` and the rest of ``make
eco-project-checks``: the clock report, the floorplan check, the scan shift
simulation, the four-state reset check on the patched RTL and the
equivalence proof. Before it, the ECO revision's function checks
(``signoff run signoff/hts_top_eco.toml --only
lock,design,bench,coverage,mutants,faults``) passed on the patch of this
commit. The ECO revision's whole sign-off run is recorded in
``014_signoff.rst`` and ``signoff.csv`` where it was made.

The stage follows section 2.2 of "Inside the ECO flow of ICC II: from
pre-tapeout to freeze silicon" for placement (new cells in free sites, the
cells in place locked) and proves the edit equivalent afterwards:

1. The patched RTL is synthesized by the flow's synthesis script.
2. ``scripts/eco_diff.py`` gives every net of both synthesized netlists and
   of the base layout's netlist a signature over 16,384 random patterns
   drawn by register, port and macro names, and finds 109 registers whose
   data input changed (27 bits of ``stored_q`` in each lane and bit 2 of
   ``u_regfile.read_data_q``) and the new flop ``u_regfile.saturate_q``.
   Their cones are copied back to nets that the layout holds, each taken
   only where the layout's own netlist gives it the same signature: 314
   cells and the flop, with 134 nets of the layout. Two references of the
   base netlist were refused, since the base layout's repair had rebuilt
   the logic round a cell that kept its name (see section 3).
3. ``flow/eco.tcl`` adds them and starts each new cell at the mean of the
   cells it shares a net with (the select's tree pulls no load), removes
   fill, locks every cell in place and legalizes the new cells with the
   clock nets' Metal1 and Metal2 wiring near them as placement blockages
   (31,888 boxes from ``scripts/clock_keepout.py``). It marks the clock
   nets dont_touch, repairs the new paths on estimates, legalizes again,
   puts fill back where no changed cell stands, routes the 463 nets whose
   pins changed, extracts both corners, and runs one round of repair on the
   extracted layout (setup was already met, so it changed nothing).
4. ``scripts/restore_clock_wiring.py`` and ``flow/eco_restore.tcl`` found
   no clock net whose wiring had moved, and wrote the final layout.

2. Results
==========

===============================  ==============================  ============================
Item                             Result                          Limit
===============================  ==============================  ============================
Cells added                      326 (315 edit, 11 repair)
Cells resized, moved, removed    92, 49, 0
Added and moved                  375                             400 (ECO COUNT PASS)
Router violations                0                               0
Setup, slow corner, extracted    +0.197 ns                       0
Hold, fast corner, extracted     +0.072 ns                       0
New flop's clock leaf            7 sinks with the new flop       at most 8
Clock nets' wiring               0 of 7,261 changed              none (CLOCK WIRING PASS)
Clock report                     pass, slew 126.8 ps at most     150 ps
Scan shift, ECO netlist          18 chains, 132 to 942 flops     SCAN PASS
Reset check, patched RTL         pass                            XCHECK PASS
Equivalence, routed to RTL       EQUIVALENT in 123 s             proved
===============================  ==============================  ============================

The equivalence proof's log (``make eco-equiv``) ends::

    verdict      EQUIVALENT (exit 0)
    wall time    123 s
    peak memory  2.2 GB
    outputs      105
    macro pins   3408
    stores       [16418, 16418] (reference, netlist)
    assumed      inputs held at constants: scan_en=0, test_mode=0
    EQUIV PASS

3. What changed since run 39
============================

* Setup: the 255 clamp now works on bits 9 and 8 of the 511 clamp's output
  (where they differ the select stores 255 or -255 by the sign, and -256
  becomes -255 by bit 0 alone), two gates ahead of ``stored_q`` in place of
  five; a clamp on the quotient beside the 511 clamp was tried and brought
  796 cells into the layout, since the quotient's adder has no net of its
  own in the base layout. New cells now start at the mean of all their
  connections, not only their loads, which had pulled chains of them into
  the SRAM rows (-2.99 ns), and the select no longer pulls its loads.
* Clock wiring: the router moved one to four wiring elements of 4 to 9
  clock nets in every trial where new cells stood under clock wiring on
  Metal1 and Metal2, since their pins could be reached only there. Marking
  the clock nets dont_touch or giving them to the router first did not
  hold them. Keeping the new cells off those boxes while they are
  legalized did: no clock wire moved. The restore step stays as a guard;
  in a trial on a layout without the keep-out it put back the wiring of 9
  clock nets and then stopped, because 10 new cells' pins had no access
  left, so a moved clock wire still fails the stage.
* Equivalence: a first run of this commit's stage without the layout
  signatures in ``scripts/eco_diff.py`` was NOT-EQUIVALENT at
  ``reg_rdata[2]``: the edit had taken the word decode of ``CTRL`` from a
  cell of the layout whose inputs the base layout's repair had rebuilt. The
  proof found it; the edit list now takes a net of the layout only where
  the layout's netlist gives it the expected signature.
