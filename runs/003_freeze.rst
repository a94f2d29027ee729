.. ------------------------------------------------------------------
.. 003_freeze.rst: the runs that set RTL freeze and the outline
.. ------------------------------------------------------------------

=====================================
Runs 4 to 6: RTL freeze and outline
=====================================

Run 4 (commit e6b9194) took the RTL after the register file's read-back was
split into three registered stages and the scan ports were widened to 18
chains. The read-back path left the worst paths, and the worst path became a
half-cycle path in the line buffer, from the rising-edge quotient register
through the error clamp into the falling-edge write-data register::

    Startpoint: gen_lane[1].u_lane.u_linebuf.quotient_q[1][1]
    Endpoint:   gen_lane[1].u_lane.u_linebuf.data_q[41] (falling edge)
                                     3.402   data arrival time
                                     3.234   data required time
                                    -0.168   slack (VIOLATED)

The clamp was moved ahead of its register (commit 1ad45d2), so the
falling-edge register loads straight from registers and the clamp has a whole
cycle. That also leaves room for a selectable limit in a later revision. Run 5
gave -0.038 ns at placement, with the rest of the worst paths in the
register-file read ports.

The RTL was frozen at 1ad45d2. Its placed standard-cell area of 2.25 mm2,
with 0.07 mm2 allowed for the clock tree and hold repair, sets the outline for
62% utilization: core 2,940 x 2,262 um and die 2,980 x 2,302 um, 6.86 mm2
(commit df00b2d). Run 6 placed the frozen RTL in that outline.

The figures of the three runs are listed below.

=================================  ===========  ===========  ===========
Figure                             e6b9194      1ad45d2      df00b2d
=================================  ===========  ===========  ===========
Cells after synthesis              126,148      125,838      125,838
Standard cells, placed (mm2)       2.243        2.254        2.237
Utilization of the core            64%          64%          61%
WNS, func (ns)                     -0.168       -0.038       0.071
TNS, func (ns)                     -0.17        -0.08        0
Hold, func (ns)                    0.289        0.322        0.318
WNS, shift (ns)                    4.12         4.39         5.29
Longest scan chain (flops)         943          not read     941
=================================  ===========  ===========  ===========

On run 6 the floorplan check passed (utilization, outline, rows and
orientations, keep-outs, pin sides, layers and the 18 chains), the scan shift
simulation passed all 18 chains with no wrong or unknown bit, and the
four-state reset check passed on the RTL. The clock tree, routing and the
fast corner were not run.
