# remora-hts

remora-hts is the vector error-diffusion halftone separator of a page-wide
printer ASIC, in IHP SG13G2 at 128 MHz. Each of its four lanes turns one
3,072-pixel strip of three 12-bit channels into 16-bit drop codes for eight
inks, two rows at a time, at one pixel a cycle. The lanes share one table
register file on a request/acknowledge register port, and each holds its
next-row errors in three 512x64 SRAMs. The block is hardened flat as
`hts_top`.

**Status: not signed off.** The sign-off command gives SIGNOFF PASS on the
full-size layout of run 18 (commit 892200a) in both modes at every corner
(run 21, with its figures in `runs/signoff.csv`). The clock insertion delay,
which the command does not judge, misses its 3.0 ns limit at 2.861 to
3.683 ns, so the project's clock report fails and the item stays open in
`signoff/pending` with its cause.

![Routed layout of hts_top](doc/images/layout.png)

The picture is the routed layout of run 18 (commit 892200a), drawn from its
final DEF by `scripts/layout_picture.py` (`make gds run=NN` redraws it), with
the cells coloured by unit and the planned strips of the middle band dashed.
The twelve SRAMs stand in four rows against the south and north edges, with
the line buffers in the pin channels between each pair of rows. The lanes and
the register file do not keep to their strips (`doc/specification.rst`,
section 8.3).

The RTL is frozen at commit 1ad45d2. Its placed area fixed the outline at a
core of 2,940 x 2,262 um in a die of 2,980 x 2,302 um (6.86 mm2), for 62%
utilization (`doc/specification.rst`, section 8.1). A later RTL change needs
a reason from a report, a review or a failing test.

## Targets and results

The targets of the specification against the latest measured results are
listed below. Each figure names the run and the commit that made it (see
`runs/runs.rst`). Runs 20 and 21 are whole sign-off runs on run 18's layout
(`runs/009_closed.rst`), with the same figures.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, lowest lane | at least 0.99 pixel a cycle | 0.9993 | bench workload run, 1ad45d2 |
| Cells at four lanes | about 115,000, at most 230,000 | 124,329 synthesized | run 18, 892200a |
| Die area | at most 7 mm2, about 1.3:1 | 6.86 mm2, 1.29:1 | run 18, 892200a |
| Utilization | 62% | 62% routed (2.35 mm2 of cells in sign-off) | runs 18 and 20, 892200a |
| Placed WNS, func, slow corner | no worse than -0.39 ns | -0.084 ns | run 18, 892200a |
| Setup slack, routed, extracted | at least 0 | +0.139 ns flow, +0.186 ns sign-off | runs 18 and 20, 892200a |
| Hold slack, routed, extracted | at least 0 | +0.082 ns at the fast corner in sign-off | run 20, 892200a |
| Clock insertion delay | at most 3.0 ns | 2.861 to 3.683 ns sign-off, 3.011 to 3.880 ns flow with OCV (open) | runs 18 and 20, 892200a |
| Clock slew and port skew (sign-off) | 150 ps, 0.5 ns | passed | run 20, 892200a |
| Routing | no violation, none at SRAM pins | 0 router markers, 0 at SRAM pins, 0 antenna | run 18, 892200a |
| Static IR drop | at most 3% a rail | 0.098% VDD, 0.131% VSS | run 20, 892200a |
| Scan chains | at most about 1,000 flops | 18 chains, at most 941, shift simulation passed on the routed netlist | CI of c927bc5 (flow of 892200a) |
| Equivalence, layout netlist to RTL | proved | proved on the routed netlist | CI of c927bc5 (flow of 892200a) |
| Coverage, lines and branches | at least 90% | 100% lines, 99.58% branches | run 20, 892200a |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | run 20, 892200a |
| DRC and LVS | no marker, every pin on its net | passed (kit's extra and density rules not run) | run 20, 892200a |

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
| `eco/` | patch of the ECO revision on `rtl/` and `tb/`, with its make include, design file and faults |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table and records of the flow runs |

## Use

The test command, which continuous integration runs, is

    make ci

It runs the model's self-test and cases, the sign-off command's lock, design,
bench, coverage and mutant checks of the base and the ECO revision, the flow
at full size through detailed routing and the routed repair, with the router's markers checked, the clock
reports, the early sign-off on the placed layout, the
floorplan check, the size check, a check of the flow's slack against the open
items, the scan shift simulation and the equivalence proof on the routed
netlist, the four-state reset check and the supply feed points, and ends with
a line `ci: N passed, N failed`. A check that fails while `signoff/pending`
lists it counts as open.

Other targets: `make place`, `make cts`, `make route`, `make repair`, `make final`
and `make gds` run the flow to that stage (`repair` is the repair of the routed
layout), `make handoff` writes the hand-off
views (GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC),
`make signoff` runs the sign-off, `make eco-src` writes the ECO revision's patched copy (`eco/README.rst`), `make equiv`, `make scan-sim` and `make xcheck` run the project's own
checks, and `scripts/run_bench.sh` runs the bench in the simulators.

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD, Yosys, Verilator, KLayout, Python 3 and Tcl, the IHP SG13G2 kit in
`$PDK_ROOT`, and the tools named in `tools/README.rst`, which says which tool
runs each step.
