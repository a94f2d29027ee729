.. ------------------------------------------------------------------
.. 011_register_names.rst: loop registers paired by name, unread bits removed
.. ------------------------------------------------------------------

===================================================================
Runs 22 and 23: loop registers paired by name, unread bits removed
===================================================================

1. Before the change
====================

Run 22 is ``signoff run --only rtl -j 3`` on the synthesized netlist of
commit 65ddd1a (``make synth``), from a configuration outside the
repository that equals ``signoff/hts_top.toml`` but for ``[files]``. It
names the synthesized netlist as ``synth`` and, as ``def``, a DEF that
the layout tool wrote of the same netlist in a bare floorplan. The check passed with
the registers of the ``[[retimed]]`` entry excused, and 425 of 51,891
compare points rest on random runs::

    PASS  rtl          7 of 7 items passed, 1051 s
            note: not a full proof: 425 of 51891 compare points rest on 20000 random cycles

The points list of the check (``points.txt``) names the registers below,
summed over the four lanes.

==================================  ======  ======================================
Register                            Points  Cause
==================================  ======  ======================================
``u_decision.feedback_color``       168     next state undecided
``u_decision.quotient``             132     bits 4 to 14 of ``residual``, unpaired
``u_decision.result_code``          64      next state undecided
``u_decision.residual``             48      bits 0 to 3 of ``residual``, unpaired
``u_weight.s1_next_color``          13      next state undecided
==================================  ======  ======================================

Without the entry, run 15 on run 10's layout found 660 registers on each
side without a partner (``008_signoff_run10.rst``). The RTL reader named the
unpacked arrays ``residual``, ``share3_q``, ``share5_q`` and ``share1_q`` as
one flat vector, or by the wires that copy them (``quotient``, the lane's
``share_s3``), and numbered ``weight_carry_q[25:3]`` from bit 0, where
synthesis names element and bit (``residual[0][14]``).

Synthesis's register record of the same commit
(``1_synth_stages/ladder.txt``) lists 58 register bits that it removed as
unused. In each lane they are ``last_q5``, ``last_q6``, ``last_q7``, bit 2
of the locator's ``side_q1``, ``side_q2``, ``side_q3`` and ``out_side``,
``u_pixel_in.slot_last``, ``s1_tag``, ``result_tag``, ``share_tag`` and
``result_vertex[1:0]`` (13 bits, 52 in all). The register port adds bits 30
and 31 of ``port_write_data_in_q``, ``port_held_write_data_q`` and
``core_write_data_q`` (6 bits). The last flags and row tags fed only three
assertions of ``hts_lane``, ``result_vertex`` fed nothing, and no register
field takes write-data bits 30 and 31.

2. Change
=========

Commit 399d615 holds the residual, the three share registers and the stored
carry rows as packed vectors with their fields from bit 0 (section 4.3 of
the specification lists them), assigned under their own names, and no wire
copies them under another name. It removes the 58 bits and the three
assertions that read them. The held write data of the register port are 30
bits wide. The ``[[retimed]]`` entry is removed from
``signoff/hts_top.toml``.

3. After the change
===================

Run 23 is the same check on the synthesized netlist of commit 399d615, with
no ``[[retimed]]`` entry. Every register pairs by name, and the check
passed::

    PASS  rtl          7 of 7 items passed, 984 s
            note: not a full proof: 1084 of 51891 compare points rest on 20000 random cycles

The figures before and after are listed below. Area is that of
``1_synth.stat``, SRAMs included (1,801,229 um2).

=====================================  ==================  ==================
Figure                                 Run 22 (65ddd1a)    Run 23 (399d615)
=====================================  ==================  ==================
Compare points proved                  51,466 of 51,891    50,807 of 51,891
Points on random runs                  425                 1,084
Registers without a partner            excused by entry    0
Register next states proved            15,701 of 16,126    15,042 of 16,126
Random runs, differences               64 runs, 0          64 runs, 0
Synthesized cells                      124,329             125,686
Flops                                  16,126              16,126
Area (um2)                             3,660,313.0         3,659,698.2
Register bits removed as unused        58                  0
=====================================  ==================  ==================

The points on random runs now all belong to registers that pair but whose
next state the proof leaves undecided: ``s1_next_color`` (672),
``residual_q`` (180), ``feedback_color`` (168) and ``result_code`` (64).
The last three are chosen by the vertex, which the weight compares of the
decision give, and ``s1_next_color`` is the saturated sum of the base and
seven sixteenths of the difference. They are not a naming fault, and no
register is listed under ``[[retimed]]``. Run 22 left 13 points of
``s1_next_color`` undecided and run 23 leaves 672. Synthesis kept its
effort 3 build for run 22 and its effort 2 build for run 23, as FLOW-047 of
each log says, so the two netlists are built differently, and the proof
rates them differently too. The same effort pick is a likely cause of the
1,357 added cells, while the area fell by 615 um2. The flop count is
unchanged, because synthesis had already removed the 58 bits.

``make equiv EQUIV_NETLIST=build/hts_top/1_synth.v`` (``EQUIV_THREADS=2``)
proved the netlist of run 23 equal to the RTL of commit 399d615, with
16,417 stores on each side::

    verdict      EQUIVALENT (exit 0)
    wall time    48 s
    stores       [16417, 16417] (reference, netlist)
    EQUIV PASS

4. Function
===========

``signoff run --only lock,design,bench,coverage,mutants -j 2`` at commit
399d615 gave the results below. The unit tests of the loop, the lane and the
register port passed (375,214 loop checks, seven lane runs, and both register
port runs), and ``make xcheck`` passed on the RTL with 848 core cycles
judged and no unknown sample.

=================  ======================================  ======================================
Check              Before (run 20, acf7d70)                Commit 399d615
=================  ======================================  ======================================
lock, design       passed                                  passed
bench              twelve runs passed                      twelve runs passed, 0.9993 pixels a cycle
coverage, lines    100%                                    100% (694 of 694)
coverage, branch   99.58% (238 of 239)                     99.58% (236 of 237)
mutants            30 of 30, and 20 of 20 in control       30 of 30, and 20 of 20 in control
=================  ======================================  ======================================

The branch left uncovered is the test-mode arm of ``hts_reset_sync`` in
both runs.

5. Not run
==========

No layout was made of the new netlist, so no layout check, timing or gate
simulation was run on it. The rtl check of the routed layout is for the next
layout run.
