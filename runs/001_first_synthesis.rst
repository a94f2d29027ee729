.. ------------------------------------------------------------------
.. 001_first_synthesis.rst: first synthesis and placement at full size
.. ------------------------------------------------------------------

=====================================
Run 1: first synthesis and placement
=====================================

The first synthesis took the RTL as first written, before commit 93a70de,
through the flow to detailed placement (``make place``, 8 threads). It sets
the lane count and showed that the area had to come down before the outline
is fixed.

Synthesis gave 131,896 cells with 18,399 flops and 2.007 mm2 of standard
cells before scan. Four lanes come nearest the planned 115,000 cells within
the accepted range of 2 to 5, and the count stays under the capacity of about
150,000 cells that sign-off fits at 130 nm, so ``NUM_LANES`` stays at 4 and the
floorplan of specification section 8 stands.

The scan swap makes every flop ``sg13g2_sdfrbpq_1`` (63.5 um2), and the placed
standard cells came to 2.46 mm2, 68% of the planned core, before the clock
tree and repair. The largest core within 7 mm2 at 62% holds at most 2.41 mm2
of placed cells, so the RTL was cut (run 2).

The flops by unit, from the synthesized netlist, are listed below.

====================================  =====
Unit                                  Flops
====================================  =====
line buffers (four lanes)             3,708
register file tables                  4,444
register file read ports              1,828
weight units                          2,276
locators                              1,252
pixel inputs                          1,096
decision units                          864
lane pipeline, drop outputs, port     2,931
====================================  =====

The worst path at placement was the register file's read-back multiplexer::

    Startpoint: u_regport.core_address_q[6]
    Endpoint:   u_regfile.read_data_q[19]
    ...
                                     7.947   data arrival time
                                     7.193   data required time
                                    -0.754   slack (VIOLATED)

It runs through all 4,445 register bits in one core cycle, which the register
port never needs, since a transfer takes over ten ``reg_clk`` cycles.
