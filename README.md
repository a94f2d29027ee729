# remora-hts

remora-hts is the vector error-diffusion halftone separator of a page-wide
printer ASIC, in IHP SG13G2 at 128 MHz. Each of its four lanes turns one
3,072-pixel strip of three 12-bit channels into 16-bit drop codes for eight
inks, two rows at a time, at one pixel a cycle. The lanes share one table
register file on a request/acknowledge register port, and each holds its
next-row errors in three 512x64 SRAMs. The block is hardened flat as
`hts_top`. It is not signed off yet.

![Placement of hts_top](doc/images/placement.png)

The picture is the placed layout of run 3 (commit 5db881b), made by the
flow's picture stage and reduced for this page: twelve SRAMs in four rows
against the south and north edges, lanes and the register file between them.

## Targets and results

The targets of the specification against the latest measured results are
listed below. Each figure names the run that made it (see `runs/runs.rst`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, lowest lane | at least 0.99 pixel a cycle | 0.9993 | sign-off bench, 45591c8 |
| Cells at four lanes | about 115,000, at most 230,000 | 126,955 | run 3, 5db881b |
| Die area | at most 7 mm2, about 1.3:1 | 6.51 mm2, 1.29:1 | run 3, 5db881b |
| Utilization | 62% | 65% at placement | run 3, 5db881b |
| Placed WNS, func, slow corner | no worse than -0.39 ns | -0.168 ns | run 3, 5db881b |
| Setup slack, signed off | at least 0 | not run | |
| Hold slack, slow and fast | at least 0 | 0.288 ns at placement, slow only | run 3, 5db881b |
| Clock insertion delay | at most 3.0 ns | not run (no clock tree yet) | |
| Static IR drop | at most 3% a rail | not run | |
| Routing violations at SRAM pins | none | not run | |
| Coverage, lines and branches | at least 90% | passed | sign-off coverage, 45591c8 |
| Mutants | 26 of 30 and 14 of 20 | passed, 3 survivors listed | sign-off mutants, 45591c8 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, file list `rtl/files.f` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and case generator |
| `tests/cases/` | generated cases (tables, pixels and expected drop codes) |
| `tests/unit/` | unit tests of the loop, the lane and the register port |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | one Tcl script per layout stage, settings in `flow/config.tcl` |
| `tools/` | tool-specific scripts and the tools' versions |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review |
| `runs/` | table and records of the flow runs |

## Use

The test command, which continuous integration runs, is

    make ci

It runs the model's self-test and cases, the sign-off command's lock,
design, bench and mutant checks, the flow at full size through placement, the
early sign-off on the placed layout and the floorplan check, and ends with a
line `ci: N passed, N failed`. `make place` runs the flow alone, and
`scripts/run_bench.sh` runs the bench in the simulators.

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD, Yosys, Verilator, KLayout, Python 3 and Tcl, the IHP SG13G2 kit in
`$PDK_ROOT`, and the tools named in `tools/README.rst`, which says which tool
runs each step.
