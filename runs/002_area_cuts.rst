.. ------------------------------------------------------------------
.. 002_area_cuts.rst: area cuts of the line buffer, locator and loop
.. ------------------------------------------------------------------

=========================================
Runs 2 and 3: area cuts and placed timing
=========================================

Three RTL changes followed run 1, each checked against the lane, loop and
register-port unit tests and the eight bench runs.

1. The line buffer shares one set of falling-edge launch registers among its
   three banks, writes each word from one pending register, and captures
   read data straight into its read queue (commit 93a70de), from 915 to 445
   flops a lane.
2. The plane tests are formed in carry-save form with only the low six bits
   added in the product stage (commit 25b0fd9), which moved the stage from
   -1.79 to -1.29 ns in the lane's own synthesis before repair.
3. The first pixel's base is folded into the loop feedback (commit 5db881b),
   which removes two base registers and the multiplexer on loop stage 1's
   path, from 2,473 to 2,382 flops a lane.

The figures of the full flow (``make place`` from a clean checkout, 8
threads) before and after are listed below.

=================================  ===========  ===========
Figure                             45591c8      5db881b
=================================  ===========  ===========
Cells after synthesis              128,429      126,955
Flops                              16,387       16,023
Standard cells, synthesis (mm2)    1.894        1.866
Standard cells, placed (mm2)       2.306        2.260
Utilization of the core            65.3%        65%
WNS, func (ns)                     -0.751       -0.168
TNS, func (ns)                     -2.08        -0.24
Hold, func (ns)                    0.290        0.288
WNS, shift (ns)                    4.41         5.28
=================================  ===========  ===========

At 5db881b the placed design is within 5% of the period (WNS no worse than
-0.39 ns). The only failing path group is again the register file's
read-back multiplexer, from ``u_regport.core_address_q[3]`` to
``u_regfile.read_data_q[11]``, which a registered read-back stage removes.

Utilization is 65% before the clock tree, against the 62% target, so the
outline is set from the placed area of the first full pass (specification
section 8.1). Timing is from placement wire estimates with ideal clocks, and
no global route, hold repair or fast corner was run.
