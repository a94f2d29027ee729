.. ------------------------------------------------------------------
.. 009_closed.rst: routed layouts that meet timing
.. ------------------------------------------------------------------

======================================================
Runs 17 to 21: routed layouts that meet setup and hold
======================================================

1. Run 17: fences and loop regions routed
=========================================

Run 17 routed run 13's netlist with the outer corridors fenced to the line
buffer and the loop regions at 70% (commit fe3d537, four threads). Global
routing overflowed by 148 gcell edges, and detailed routing ended with no
marker and no antenna violation. Setup read +0.125 ns on the global routes
and -0.871 ns once routed and extracted at the slow corner's maximum RC.
That is over 8% of the period, and the routed repair made no setup round::

    [INFO RCX-0910] Routed: setup slack -0.871, total -24.477, hold slack -0.035, pins at or over limits 16.
    [INFO RCX-0970] The rounds end short of the target (setup), since setup is too far from its target for new wires to pay.

The worst paths were the register file's table reads into
``u_regfile.gen_port[1].tetra_matrix_q``, 2.06 mm from start to end, whose
last stages drove 181 and 277 fF with 0.9 to 1.1 ns of slew. The wire
estimates of placement and global routing took the kit's layer values with
2 ohm a cut, where extraction takes the LEF's 20 ohm and 1.12 times the
capacitance. With those values the same global routes read -0.308 ns, which
is 0.43 ns of the 1.0 ns fall.

2. Run 18: estimates at the slow corner's RC
============================================

Commit 9e1766a gives the estimates the extraction's cut resistance and
corner capacitance, and has repair after the tree aim at 0.3 ns of setup
slack. Commit 892200a lets a global route with up to 500 overflowing edges
go on. Run 18 is ``make gds`` at commit 892200a from a clean worktree, at
eight threads, 25 minutes from RTL to GDS. The figures below are the flow's,
at the slow corner with maximum RC for setup and the fast corner with
minimum RC for hold.

===================================  =================  =================
Figure                               Run 10 (eaadf0c)   Run 18 (892200a)
===================================  =================  =================
Synthesized cells                    125,830            124,329
WNS placed, func                     -0.118 ns          -0.084 ns
WNS after the tree, func             -0.491 ns          +0.020 ns
Global route overflow (edges)        128                334
Router markers, antenna violations   0, 0               0, 0
WNS routed, before the repair        -0.667 ns (1)      -0.093 ns
WNS routed, after the repair         not run            +0.139 ns
Hold routed                          +0.148 ns          +0.082 ns
Pins over a limit, routed            6 (1)              0
Utilization                          62%                62%
Clock insertion, slow corner (ns)    2.143 to 3.025     3.011 to 3.880
===================================  =================  =================

(1) read at the extraction of commit 840968c (run 14), where run 10's own
extraction gave -0.354 ns. Run 10's hold figure is from its own extraction.

The routed repair kept one round, which added 1,527 hold buffers and took
setup from -0.093 to +0.139 ns::

    [INFO RCX-0910] Routed: setup slack -0.093, total -0.173, hold slack 0.000, pins at or over limits 1.
    [INFO RCX-0911] Round 1 kept: setup slack 0.139, total 0.000, hold slack 0.071, pins at or over limits 0.

The router's checker found no marker on the kept layout, and none lies at an
SRAM pin. ``signoff run --only slack,electrical,clocks`` on the layout
passed all three checks, with setup +0.186 ns and hold +0.230 ns in func
mode at the slow corner, hold +0.082 ns at the fast corner, and setup
+4.187 ns in shift mode::

    figures: period_ns=7.8125 setup_slack_ns=0.18627 hold_slack_ns=0.082182

The clock insertion delay misses 3.0 ns at every sink. Sign-off's own
arrivals at the slow corner run from 2.861 to 3.683 ns (mean 3.083 ns). The
clock path of the worst setup path shows the cause: the clock gate of
``u_regfile.gen_port[1]`` hangs on a leaf of the main tree at 2.02 ns, and
its sinks sit five levels below it, at 3.36 ns::

    1.9032 ^ clkbuf_leaf_0_clk/X (sg13g2_buf_16)
    2.0190 ^ clkbuf_leaf_4_clk/X (sg13g2_buf_8)
    2.1629 ^ u_regfile.gen_port[1].u_gate.u_cell/GCLK (sg13g2_slgcp_1)
    2.3092 ^ gate_drive72461/X (sg13g2_buf_4)
    2.4534 ^ gate_drive72295/X (sg13g2_buf_4)
    2.6050 ^ clkbuf_0__001020_/X (sg13g2_buf_8)
    3.3584 ^ clkbuf_leaf_47__001020_/X (sg13g2_buf_2)

The tree builder then delays the ungated sinks to match the gated ones.
Where the builder copied a gate's drive buffer, the clock-tree stage puts
one more buffer ahead of the copies, so such a gate has two levels of drive
buffers.
With the LEF's 20 ohm a cut, which extraction now takes, every level is
slower than the estimate of run 10 (2.143 to 3.025 ns at 2 ohm). Closing the
item needs the gates driven from near the tree's root, so that their trees
start earlier. It is left open.

3. Run 19: loop regions at 62%
==============================

Run 19 is run 18's flow with the loop regions at 62% density, at four
threads. It read +0.548 ns after the tree, overflowed global routing by 420
edges, routed with no marker, and ended at +0.092 ns setup and +0.073 ns
hold after the routed repair. Run 18's setting of 70% stays.

4. Run 20: whole sign-off run on run 18's layout
================================================

``signoff run signoff/hts_top.toml -j 6`` ran on run 18's routed layout and
GDS with the configuration and open list of commit acf7d70, in both modes
at the slow, fast and typical corners, in 66 minutes. Every check passed
but ``record``, which found no committed row of figures for the block::

    SIGNOFF FAIL hts_top (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hts_top: run once with --record, and commit it

The main figures of the run are listed below.

=============================  ==============================================
Figure                         Result
=============================  ==============================================
Setup, func, slow corner       +0.186 ns
Hold, func, fast corner        +0.082 ns (+0.230 ns at the slow corner)
Setup, shift                   +4.187 ns
Static IR drop                 0.098% on VDD, 0.131% on VSS (limit 3%)
Power, workload, typical       146.7 mW
Coverage                       lines 100%, branches 99.58% (238 of 239)
Mutants                        30 of 30, and 20 of 20 in control logic
DRC                            no marker, 590 rules; extra rules not run
LVS                            every pin and port on its net
Gate simulation                synthesized and routed netlists, three random
                               starts and all ones, every bench run
rtl                            passed, with the registers of ``[[retimed]]``
=============================  ==============================================

The drc check notes that the kit's extra rules and its density rules did not
run. The one branch that the bench does not cover is the test-mode arm of the
reset synchronizer (``rtl/hts_reset_sync.sv`` line 23), which the scan shift
simulation takes. The command's verdict stays FAIL until a run records its
figures in ``runs/signoff.csv``, and the design is not signed off while the
clock insertion delay misses its limit.

5. Run 21: sign-off run with the figures recorded
=================================================

``signoff run signoff/hts_top.toml -j 12 --record`` ran again on run 18's
layout with the configuration of commit acf7d70, in 43 minutes. It wrote
the run's 17 main figures to ``runs/signoff.csv``, which the command
generates and later runs compare within 2%, and every check passed::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hts_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures equal run 20's. The design is still not signed off, because the
project's clock report (``flow_clock``) fails on the 3.0 ns insertion-delay
limit, which the command does not judge.
