# remora-hts

remora-hts is the vector error-diffusion halftone separator of a page-wide
printer ASIC, in IHP SG13G2 at 128 MHz. Each of its four lanes turns one
3,072-pixel strip of three 12-bit channels into 16-bit drop codes for eight
inks, two rows at a time, at one pixel a cycle. The lanes share one table
register file on a request/acknowledge register port, and each holds its
next-row errors in three 512x64 SRAMs. The block is hardened flat as
`hts_top`.

**Status: not signed off.** The full-size layout is routed with no router
violation (run 10, commit eaadf0c), but setup on the routed layout misses by
0.354 ns in the error loop and a few clock sinks exceed the 3.0 ns insertion
delay. The open items, each with its figure and cause, are in
`signoff/pending`.

![Routed layout of hts_top](doc/images/layout.png)

The picture is the routed layout of run 10 (commit eaadf0c), drawn from its
GDS by `scripts/layout_picture.py`: twelve SRAMs in four rows against the
south and north edges, with their pin channels between each pair of rows, and
the lanes and the register file in the middle band.

The RTL is frozen at commit 1ad45d2. Its placed area fixed the outline at a
core of 2,940 x 2,262 um in a die of 2,980 x 2,302 um (6.86 mm2), for 62%
utilization (`doc/specification.rst`, section 8.1). A later RTL change needs
a reason from a report, a review or a failing test.

## Targets and results

The targets of the specification against the latest measured results are
listed below. Each figure names the run and the commit that made it (see
`runs/runs.rst`). Run 11 is a whole sign-off run on the routed layout, of
which only part had finished when these figures were written
(`runs/006_signoff.rst`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, lowest lane | at least 0.99 pixel a cycle | 0.9993 | bench workload run, 1ad45d2 |
| Cells at four lanes | about 115,000, at most 230,000 | 125,830 synthesized | run 9 (CI), 7b2a4c2 |
| Die area | at most 7 mm2, about 1.3:1 | 6.86 mm2, 1.29:1 | run 10, eaadf0c |
| Utilization | 62% | 62% routed (2.34 mm2 of cells) | run 10, eaadf0c |
| Placed WNS, func, slow corner | no worse than -0.39 ns | -0.118 ns | run 10, eaadf0c |
| Setup slack, routed, extracted | at least 0 | -0.354 ns flow, -0.551 ns sign-off (open) | runs 10 and 11, eaadf0c |
| Hold slack, routed, extracted | at least 0 | met at both corners in sign-off | run 11, eaadf0c |
| Clock insertion delay | at most 3.0 ns | 2.143 to 3.025 ns routed (open) | run 10, eaadf0c |
| Clock slew and port skew (sign-off) | 150 ps, 0.5 ns | 159.33 ps at 2 pins, 0.525 ns at 1 register (open) | run 11, eaadf0c |
| Routing | no violation, none at SRAM pins | 0 router markers, 0 at SRAM pins, 0 antenna; sign-off routing and antenna passed | runs 10 and 11, eaadf0c |
| Static IR drop | at most 3% a rail | not run | |
| Scan chains | at most about 1,000 flops | 18 chains, at most 941, shift simulation passed | runs 6 and 9 |
| Equivalence, layout netlist to RTL | proved | proved on the clock-tree netlist | run 9 (CI), 7b2a4c2 |
| Coverage, lines and branches | at least 90% | passed | sign-off coverage, CI of 7b2a4c2 |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | sign-off mutants, b504b4b with its twelve runs |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, file list `rtl/files.f` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and case generator |
| `tests/cases/` | generated cases (tables, pixels and expected drop codes) |
| `tests/unit/` | unit tests of the loop, the lane and the register port |
| `tests/scan/`, `tests/xcheck/` | scan shift simulation, four-state reset check |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | one Tcl script per layout stage, settings in `flow/config.tcl` |
| `scripts/` | floorplan, clock, slack, SRAM-pin and supply checks, CI |
| `tools/` | tool-specific scripts and the tools' versions (`tools/README.rst`) |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table and records of the flow runs |

## Use

The test command, which continuous integration runs, is

    make ci

It runs the model's self-test and cases, the sign-off command's lock, design,
bench, coverage and mutant checks, the flow at full size through detailed
routing, the clock reports, the early sign-off on the placed layout, the
floorplan check, the size check, a check of the flow's slack against the open
items, the scan shift simulation and the equivalence proof on the routed
netlist, the four-state reset check and the supply feed points, and ends with
a line `ci: N passed, N failed`. A check that fails while `signoff/pending`
lists it counts as open.

Other targets: `make place`, `make cts`, `make route`, `make final` and
`make gds` run the flow to that stage, `make handoff` writes the hand-off
views (GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC),
`make signoff` runs the sign-off, `make equiv`, `make scan-sim` and `make xcheck` run the project's own
checks, and `scripts/run_bench.sh` runs the bench in the simulators.

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD, Yosys, Verilator, KLayout, Python 3 and Tcl, the IHP SG13G2 kit in
`$PDK_ROOT`, and the tools named in `tools/README.rst`, which says which tool
runs each step.
