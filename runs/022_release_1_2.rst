.. ------------------------------------------------------------------
.. 022_release_1_2.rst: runs 68 to 71, sign-off of run 67's layouts
.. ------------------------------------------------------------------

=====================================================================
Runs 68 to 71: sign-off of both grades on run 67's layouts
=====================================================================

1. Record runs (runs 68 to 71)
==============================

Both grades ship the layouts of run 67 (commit bd46b92): the base
revision's from ``make GRADE=144 gds`` and the ECO revision's from ``make
GRADE=144 eco``, made on it. Each sign-off configuration ran whole on
them with ``--record -j 14``, one run at a time, which wrote its main
figures into ``runs/signoff.csv``. The 128 MHz configurations sign off
the same layouts through their ``[vars]``; their earlier rows, those of
release 1.1's layouts, were replaced. The configurations and constraints
are those of commit bd46b92, unchanged at every later commit.

===================================  ==========  ==========  ==========  ==========
Figure                               Run 68      Run 69      Run 70      Run 71
===================================  ==========  ==========  ==========  ==========
Configuration                        hts_top     hts_top     hts_top     hts_top
                                     _144        _144_eco                _eco
Core clock                           6.944 ns    6.944 ns    7.8125 ns   7.8125 ns
Verdict                              PASS, 29    PASS, 31    PASS, 29    PASS, 31
Power at the workload                165.34 mW   165.52 mW   146.99 mW   147.14 mW
Cell area                            2.338 mm2   2.341 mm2   2.338 mm2   2.341 mm2
Setup slack, worst corner            +0.089 ns   +0.090 ns   +0.523 ns   +0.524 ns
Hold slack, worst corner             +0.100 ns   +0.099 ns   +0.100 ns   +0.100 ns
Clock mean arrival, slow             2.444 ns    2.445 ns    2.444 ns    2.445 ns
Clock skew, all sinks                0.337 ns    0.336 ns    0.337 ns    0.336 ns
Static IR drop, worse rail           0.100%      0.101%      0.089%      0.089%
Lowest lane, pixels a cycle          0.9993      0.9993      0.9993      0.9993
ECO cells added, resized, moved      -           309, 0, 0   -           309, 0, 0
===================================  ==========  ==========  ==========  ==========

The verdict counts the checks passed; the ECO revision adds ``frozen`` and
``faults``. The power goals were 168.75 mW at 144 MHz and 150 mW at
128 MHz; at the same layout the 128 MHz grade draws 146.99 / 165.34 =
0.889 of the 144 MHz power, where the clock ratio is 0.889. Sign-off's
``rtl`` check rests 415 of 51,894 compare points on 20,000 random cycles,
as in release 1.1, and the routed netlists are proved in full by ``make
equiv`` and ``make eco-equiv`` (EQUIVALENT in 125 and 134 s).

2. Release run
==============

The release run on these layouts (run 72) passed its build, the project
checks and ``hts_top``, and was stopped when run 67's pin places were found
moved from release 1.1's; ``runs/023_pins.rst`` holds it and what followed.
