.. ------------------------------------------------------------------
.. README.rst: ECO revision of hts_top, patch and copy
.. ------------------------------------------------------------------

=========================
hts_top ECO revision
=========================

1. Change
=========

The ECO revision adds the control bit ``CTRL.SATURATE`` (bit 2), which makes
each lane store the errors for the row below clamped at plus or minus 255
codes instead of 511. It resets to 0, and while it is 0 the block gives the
drop codes of the base revision exactly. The bit, its timing and the outcome
of a write while ``RUN`` is 1 are specified in section 4.3 of
``doc/interface.rst``, and the stored error in section 2.5 of
``doc/specification.rst``.

The base revision's RTL and testbench in ``rtl/`` and ``tb/`` stay as they
are. The ECO revision is the patch ``hts_top_eco.patch`` on them, a unified
diff against the repository root for ``patch -p1``.

2. Patch
========

The changes of the patch are listed below by file.

========================  ==================================================================
File                      Change
========================  ==================================================================
``rtl/hts_regfile.sv``    flop ``saturate_q`` beside ``run_q``, written by the same ``CTRL`` decode,
                          output ``saturate``, and bit 2 ORed into the read data behind
                          ``read_value``, which is kept as a net of its own
``rtl/hts_top.sv``        wire ``saturate`` from the register file to every lane
``rtl/hts_lane.sv``       input ``saturate``, passed to the line buffer
``rtl/hts_linebuf.sv``    input ``saturate``, and the clamp at 255 on the output of the clamp
                          at 511 (``stored``, kept as a net of its own): where bits 9 and 8
                          differ the select stores 255 or -255 by the sign, and -256 becomes
                          -255 by bit 0 (``over`` and ``low_clear`` kept as nets), which
                          ``stored_q`` takes
``tb/hts_tb.sv``          ``SATURATE`` read-back in the register run, and the runs
                          ``eco_tables`` and ``eco_switch`` on the case ``tests/cases/eco_tables``
========================  ==================================================================

Every register of the base revision keeps its name. Only ``stored_q`` of each
lane and bit 2 of ``read_data_q`` get a new fan-in, and ``saturate_q`` is the
one new flop, so a change of the base revision's layout covers the clamps,
the select line and one gate of the read path.

3. Copy
=======

``make eco-src`` copies ``rtl/`` and ``tb/`` to ``build/eco/src`` and applies
the patch there, and writes the file list ``build/eco/src/files.f`` of the
patched RTL. A hunk that does not apply exactly (no fuzz, any line offset)
stops make with an error and leaves no copy. The copy is redone when the
content of the patch or of any file under ``rtl/`` or ``tb/`` changes, by
the stamp ``build/eco/src.sum`` of their sums, and never for a date alone.
The testbench reads its cases from ``tests/cases`` of the repository.

``eco/design.json`` describes the patched copy for the sign-off command, and
``signoff/hts_top_eco.toml`` is the ECO revision's sign-off configuration
with the limits of the base revision. Its function checks run with::

    make eco-src
    signoff run signoff/hts_top_eco.toml --only lock,design,bench,coverage,mutants

4. Testbench runs
=================

The ECO revision's runs are listed below. They hold every run of the base
revision, with the four parts of the reset run in one run, so that the
bench stays within twelve runs.

==================================  ================================================================
Run                                 Purpose
==================================  ================================================================
``workload``, ``backpressure``      the base revision's runs (``backpressure`` with seeds 1 and 2),
``tables``, ``lag``, ``planes``,    with the ``SATURATE`` read-back in ``regport``
``pauses``, ``regport``
``resets``                          the sweep, short, traffic and flight parts of the reset run
``eco_tables +saturate=1``          the eco_tables case with ``SATURATE`` set, then a core reset
                                    that clears it
``eco_tables +saturate=0``          the same case with the bit taken out of its writes, which must
                                    give the tables case's codes
``eco_switch``                      writes of ``SATURATE`` with ``RUN`` at 1 while every lane stands
                                    stalled in mid-row
==================================  ================================================================

5. Faults
=========

The sign-off configuration plants the faults in ``eco/faults`` in the
patched copy, each of which one run must fail. They are listed below.

==================  ==================================================  ==========================
Fault               Change                                              Failing run
==================  ==================================================  ==========================
``select_clear``    the select stuck at 0, so every error is clamped    ``eco_tables +saturate=1``
                    at 511
``select_set``      the select stuck at 1, so every error is clamped    ``eco_tables +saturate=0``
                    at 255
``late_switch``     the select reaches the clamp one stored error late  ``eco_switch``
``read_back``       ``SATURATE`` reads 0                                 ``regport``
==================  ==================================================  ==========================
