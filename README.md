# remora-hts

remora-hts is the vector error-diffusion halftone separator of a page-wide
printer ASIC, in IHP SG13G2 at 128 MHz. Each of its four lanes turns one
3,072-pixel strip of three 12-bit channels into 16-bit drop codes for eight
inks, two rows at a time, at one pixel a cycle. The lanes share one table
register file on a request/acknowledge register port, and each holds its
next-row errors in three 512x64 SRAMs. The block is hardened flat as
`hts_top`.

**Status: release 1.0 is signed off, tag `v1.0` at commit 644d4ba.** Both
revisions give SIGNOFF PASS with the release bars, in both modes at every
corner, with nothing open (the open list `tb/pending` is empty): runs 44 (base) and
45 (ECO) at commit 644d4ba, as runs 42 and 43 did at commit d886a4a
(`runs/017_signoff_eco.rst`, figures in `runs/signoff.csv`). CI on a clean
clone of 644d4ba with an empty HOME gave `ci: 24 passed, 0 failed`. In a clean
clone of commit e84df32, `make signoff` rebuilt the base revision's layout
byte for byte as run 37 made it and passed the project's checks on it
(clock report, floorplan, slack, scan shift simulation, four-state reset
check, supply points, equivalence); the ECO stage then rebuilt run 40's
ECO layout byte for byte, which passed the same checks and its own count
and clock-wiring checks, and its first sign-off run (run 41) wrote its
record. The ECO revision adds the control bit `CTRL.SATURATE` by a scripted
edit of the base revision's routed database (`make eco`, `eco/eco.mk`): 326
cells added and 49 moved of the 400 allowed, no clock wire moved, proved
equivalent to the patched RTL. `make handoff` gives HANDOFF PASS for both
revisions from the layouts and sign-off runs of that clone, with the
hand-off check of commit ff80202. The tools that each step runs are named
in `tools/README.rst`.

![Routed layout of hts_top](doc/images/layout.png)

The picture is the routed layout of run 37 (commit f36f794), drawn from its
final DEF by `scripts/layout_picture.py` (`make gds run=NN` redraws it), with
the cells coloured by unit and the planned strips of the middle band dashed.
The twelve SRAMs stand in four rows against the south and north edges, with
the line buffers in the pin channels between each pair of rows. Each lane
keeps to its half of the band beside its line buffers, but not to its own
strip (`doc/specification.rst`, section 8.3).

The outline was fixed at RTL freeze (commit 1ad45d2): a core of 2,940.00 x
2,260.44 um in a die of 2,980.32 x 2,305.80 um (6.87 mm2). The RTL changed
once after freeze, at commit 399d615, so that every register of the lane's
loop pairs by name in sign-off's RTL check and the 58 register bits that
nothing read are gone (`runs/011_register_names.rst`).

## Targets and results

The targets of the specification against the measured results of the base
revision are listed below. Each figure names its run and commit (see
`runs/runs.rst`). Run 37 is the flow at commit f36f794 with its whole
sign-off run. CI at that commit repeats the flow's layout exactly and runs
the project's checks on it. Release run 42 (commit d886a4a) judged the same
layout, rebuilt byte for byte, with the release bars and gave the same
sign-off figures.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, lowest lane | at least 0.99 pixel a cycle | 0.9993 | run 37, f36f794 |
| Cells at four lanes | about 115,000, at most 230,000 | 125,674 synthesized, with 12 SRAMs | run 37, f36f794 |
| Die area | at most 6,872,022 um2 (locked), about 1.3:1 | 6,872,022 um2, 1.29:1 | run 37, f36f794 |
| Utilization | 62% planned | 63.7% routed (2.43 mm2 of cells) | run 37, f36f794 |
| Placed WNS, func, slow corner | no worse than -0.39 ns | +0.425 ns | run 37, f36f794 |
| Setup slack, routed, extracted | at least 0 | +0.132 ns flow, +0.162 ns sign-off | run 37, f36f794 |
| Hold slack, routed, extracted | at least 0 | +0.072 ns flow, +0.059 ns sign-off | run 37, f36f794 |
| Clock insertion delay | at most 3.0 ns | 1.814 to 2.170 ns flow with OCV, mean arrival 1.988 ns in sign-off | run 37, f36f794 |
| Clock slew and port skew (sign-off) | 150 ps, 0.5 ns | 126.8 ps, 0.185 ns | run 37, f36f794 |
| Routing | no violation, none at SRAM pins | 0 router markers, 0 at SRAM pins, 0 antenna | run 37, f36f794 |
| Static IR drop | at most 3% a rail | 0.087% VDD (1.04 mV), 0.131% VSS (1.57 mV) | run 37, f36f794 |
| Scan chains | at most about 1,000 flops | 18 chains, at most 941, shift simulation passed on the routed netlist | CI of f36f794 |
| Equivalence, layout netlist to RTL | proved | proved on the routed netlist, clock-gate copies folded | CI of f36f794 |
| Coverage, lines and branches | at least 90% | 100% lines, 99.58% branches | run 37, f36f794 |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | run 37, f36f794 |
| DRC and LVS | no marker, every pin on its net | passed (kit's extra and density rules not run) | run 37, f36f794 |

The ECO revision's own targets against its results are listed below, from
its sign-off run 41 (commit e84df32, repeated by release run 43 at d886a4a)
and from the ECO stage and its checks at run 40 (commit c6c6175, whose
layout run 41 rebuilt byte for byte; `runs/016_eco.rst`). Its pins,
outline, port budgets, clock tree and supply grid are the base revision's.

![Routed layout of the ECO revision](doc/images/layout_eco.png)

The picture is the ECO revision's routed layout of run 40 (commit c6c6175),
drawn by `scripts/layout_picture.py` (`make eco-picture run=NN`), with the
413 cells that it adds, resizes or moves against the base revision marked
in magenta at a larger size than their own. They gather in the line
buffers' pin channels beside the `stored_q` registers of each lane, and in
the register file.

| Target (ECO revision) | Limit | Result | Run |
|---|---|---|---|
| Cells added and moved | at most 400 | 326 added, 49 moved (87 resized, 0 removed): 375 | run 41, e84df32 |
| Clock tree | frozen but for the new flop | sign-off's frozen check passed; no clock net's wiring changed; new flop on the control register's leaf (7 of 8 sinks) | run 41, e84df32; run 40, c6c6175 |
| Setup slack, routed, extracted | at least 0 | +0.197 ns flow, +0.237 ns sign-off | run 40, c6c6175; run 41, e84df32 |
| Hold slack, routed, extracted | at least 0 | +0.072 ns flow, +0.059 ns sign-off | run 40, c6c6175; run 41, e84df32 |
| Clock insertion delay, slew, port skew | 3.0 ns, 150 ps, 0.5 ns | mean arrival 1.990 ns, 126.8 ps, 0.185 ns | run 41, e84df32 |
| Static IR drop | at most 3% a rail | 0.131% (1.57 mV) | run 41, e84df32 |
| Routing, DRC and LVS | no violation | 0 router markers, DRC and LVS passed (kit's extra rules not run) | run 41, e84df32 |
| Scan chains | every chain at its new length | 18 chains, 132 to 942 flops, shift simulation passed | run 40, c6c6175 |
| Equivalence, ECO netlist to patched RTL | proved | EQUIVALENT in 123 s | run 40, c6c6175 |
| Bench, coverage, mutants, faults | pass, 90% | passed; 100% lines, 99.59% branches | run 41, e84df32 |

Sign-off's `rtl` check passes with 1,084 of its compare points resting on
random runs, since its own proof does not settle the next states of four
registers of the loop that it pairs by name (`runs/011_register_names.rst`);
`make equiv` proves the routed netlist in full.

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
a line `ci: N passed, N failed`. Every check must pass.

Other targets: `make place`, `make cts`, `make route`, `make repair`,
`make final` and `make gds` run the flow to that stage (`repair` is the
repair of the routed layout). `make equiv`, `make scan-sim` and
`make xcheck` run the project's own checks, and `scripts/run_bench.sh` runs
the bench in the simulators.

The ECO revision: `make eco-src` writes its patched copy of the RTL and
bench (`eco/README.rst`). `make eco` builds its layout from the base
revision's routed database into `build/eco/hts_top/` (`eco/eco.mk`:
`scripts/eco_diff.py` draws the edit list, `flow/eco.tcl` applies it,
places, repairs and routes it, `flow/eco_restore.tcl` puts back any clock
wiring that the router moved), and `make eco-gds` its GDS. `make eco-checks`
counts its changed cells against the 400 allowed and compares the clock
nets' wiring with the base revision's, `make eco-check-cases` shows both
checks fail on a bad case, and `make eco-project-checks` runs those checks,
the clock report, the floorplan check, the scan shift simulation through
the ECO netlist's chains, the four-state reset check on the patched RTL and
the equivalence proof of the routed netlist against it (`make eco-equiv`).
CI runs the ECO stage, its checks, the scan shift simulation and the proof,
and the sign-off command's function checks of both revisions; it leaves out
the ECO clock report, the reset check on the patched RTL and both
revisions' whole sign-off runs, which `make signoff` runs.

`make signoff` rebuilds both revisions from a clean build, runs the
project's own checks on each (`make project-checks`, `make
eco-project-checks`) and then the sign-off command on each configuration
(`signoff/hts_top.toml`, `signoff/hts_top_eco.toml`); `SIGNOFF_ARGS` passes
options to it, such as `--record` or `--release`; the command takes one of
the two in a run, since a release run compares its figures with the record
of an earlier run. `make handoff` writes each
revision's hand-off views into `build/handoff/base/` and
`build/handoff/eco/` (GDS, DEF, abstract LEF, netlist, Liberty and SPEF at
the slow and fast corners, SDC of both modes and the sign-off timing and IR
reports, and for the ECO revision the ECO script, its report and the
equivalence proof; `doc/handoff.rst`), from the layouts and the sign-off
runs that `make signoff` leaves. None of these is committed.

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD, Yosys, Verilator, KLayout, Python 3 and Tcl, the IHP SG13G2 kit in
`$PDK_ROOT`, and the tools named in `tools/README.rst`, which says which tool
runs each step.
