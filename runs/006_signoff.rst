.. ------------------------------------------------------------------
.. 006_signoff.rst: the first whole sign-off run
.. ------------------------------------------------------------------

====================================
Run 11: the first whole sign-off run
====================================

``signoff run signoff/hts_top.toml -j 6`` was started on the routed layout of
run 10 (commit eaadf0c, with its GDS from ``make gds``). That commit's open
list still named checks that needed a routed layout, so the run marks those
checks FAIL with "nothing fails under the pending row", which means that the
check itself passed. The checks that had finished when this record was
written are listed below.

==============  ======================================================
Check           Result
==============  ======================================================
lock            passed
design          passed
size            passed
bench           passed, twelve runs
coverage        passed
placement       passed
grid            passed
antenna         passed
crossings       passed
macros          passed
equiv           passed
parasitics      passed
corners         passed
routing         passed, no marker, open or short
power           passed
sdc             passed
constrained     passed
clocks          clock slew and port skew over their limits at three pins
structure       two unread inputs, ``reg_wdata[30]`` and ``reg_wdata[31]``
electrical      two pins over their capacitance limit
slack           setup in func mode at the slow corner, -0.551 ns
==============  ======================================================

The failing lines of the report read::

    fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[30], reg_wdata[31]
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst _111864_/Y 305.6 fF (at most 300),
         gen_lane[3].u_lane.u_linebuf.gen_bank[1].u_sram.u_macro/A_DOUT[25] 67.48 fF (at most 64)
    fail setup/func/slow_1p08V_125C: -0.55082 ns (at least 0),
         gen_lane[3].u_lane.u_weight.s1_weight_sum[3]$_DFF_P_/Q to gen_lane[3].u_lane.u_decision.feedback_color[26]$_DFF_P_/D;
         227 of 33352 endpoints miss, by 76.15 ns in all
    fail port_skew/func/slow_1p08V_125C/clk: 0.52453 ns (at most 0.5),
         gen_lane[0].u_lane.u_linebuf.even_q[9]$_DFF_P_/CLK at 2.908, mean 2.383; 1 of 465 port registers over
    fail slew/func/typ_1p20V_25C: 159.33 ps (at most 150),
         gen_lane[2].u_lane.u_linebuf.last_s1_q[1][7]$_DFF_P_/CLK; 2 of 16126 pins over

Hold passes at both corners in both modes, and setup passes in shift mode
and at the fast corner. No write-data register has a field in bits 30 and
31, which the interface ignores on writes, so those two inputs are listed
under ``[[allow]]`` since commit 60f3173 with that reason. The sign-off
setup figure is 0.197 ns worse than the flow's own extracted figure of run 10
(-0.354 ns), which the flow's repair has to allow for. The other checks
(ir, drc, lvs, rtl, gatesim, exceptions and the project checks) had not
finished, and their results are
not recorded here.
