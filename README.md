# remora-hts

remora-hts is the vector error-diffusion halftone separator of a page-wide
printer ASIC, in IHP SG13G2. Each of its four lanes turns one 3,072-pixel
strip of three 12-bit channels into 16-bit drop codes for eight inks, two
rows at a time, at one pixel a cycle. The lanes share one table register
file on a request/acknowledge register port, and each holds its next-row
errors in three 512x64 SRAMs. The block is hardened flat as `hts_top`, in
two speed grades: 128 MHz (7.8125 ns, a 40 kHz row rate) and 144 MHz
(6.944 ns, a 45 kHz row rate), each in a base and an ECO revision.

**Status: release 1.2 is signed off at both grades (tag `v1.2`).** Each
revision ships one layout, closed at 144 MHz with release 1.1's pins: the
base of run 73 and its ECO, run 74 (commit e870ac1, final DEF md5
f8142e73 and 0e8f30cd). In a clean clone, `make signoff`'s build at commit
001abe4 rebuilt both byte for byte and passed every project check, and
all four configurations (`hts_top` and `hts_top_eco` at 128 MHz,
`hts_top_144` and `hts_top_144_eco` at 144 MHz) gave SIGNOFF PASS with
the release bars at commit 403826c (runs 79 to 82), after their record
runs (75 to 78, `runs/024_release_1_2.rst`). `make GRADE=144 handoff`
passed for both revisions on those runs (`doc/handoff.rst`, section 7).
The tag `v1.2` stands on the commit that records these runs, which
changes no input of the build. `GRADE=128` still rebuilds release 1.1's
layout byte for byte (run 63), and release 1.1 builds from its tag.

Release 1.2 adds the 144 MHz grade in release 1.1's outline, pins and pin
order, SRAM places, supply grid, signal layers, scan structure and port
budgets, and keeps every target of release 1.1 at 128 MHz. Both grades
ship one layout of each revision, closed at 144 MHz and signed off by both
grades' configurations. What changed, and why (`runs/021_grade_144.rst`):

- **One setting.** make's `GRADE` sets the core clock's period, which the
  constraints, the flow, the bench script, the grade's design files and
  the sign-off configurations take; each grade builds into folders of its
  own. `make` with `GRADE=128` rebuilds release 1.1's layout byte for byte
  (final DEF md5 1cf07e34, run 63, and again at commits 9af60fa and 0d0ab77).
- **No RTL change.** At 6.944 ns release 1.1's RTL and flow met timing at
  placement (+0.136 ns), after the tree (+0.151 ns) and routed (+0.310 ns):
  release 1.1 had given all slack beyond its aim back to area, and at the
  faster clock the same repair sizes the loop's paths to 5.4 ns. The loop's
  derivation at 6.944 ns is in specification 9.1, with the power and area
  budget of the grade.
- **Reserve for the ECO.** The base holds 1.2 ns of extra setup slack at
  every line-buffer store register (`stored_q`), where the ECO puts its
  saturator. The planned 0.45 ns left the ECO's first repair 0.79 ns short
  and the ECO disturbed 3,854 cells and moved 9 clock nets; with 1.2 ns it
  adds 308 cells (run 74), resizes and moves none, and moves no clock wire.
- **Pins.** The floorplan places every signal pin from release 1.1's table
  (`flow/pin_places.tsv`), since the pin placer follows the netlist, which
  synthesis maps afresh at each period; `make pin-check` holds every layout
  to it. The ECO's first repair aims under the base's worst slack at this
  grade, where 0.3 ns had it buffer base loop paths (666 cells on run 73,
  308 with the fix).
- **Clock tree.** SRAM clock buffers hang only on nets of their own pin
  channel (a band tap through a corridor had put two SRAMs at 3.11 ns on
  estimates). Skew over all sinks is 0.319 ns against 0.385 ns (run 75),
  and the tree's buffer inputs read 171.6 ps (run 73), within the 200 ps of its derivation,
  which the flow's clock report holds again at this grade.

![Routed layout of hts_top](doc/images/layout.png)

The picture is the routed layout of both grades, run 73 (commit 7fe207b),
drawn from its final DEF by `scripts/layout_picture.py` (`make GRADE=144
gds run=NN` redraws it), with the cells coloured by unit and the planned
strips of the middle band dashed. The twelve SRAMs stand in four rows
against the south and north edges, with the line buffers in the pin
channels between each pair of rows. Each lane keeps to its half of the
band beside its line buffers, but not to its own strip (`doc/specification.rst`,
section 8.3); no path class needed the lanes held to their strips.

The outline was fixed at RTL freeze (commit 1ad45d2): a core of 2,940.00 x
2,260.44 um in a die of 2,980.32 x 2,305.80 um (6.87 mm2). The RTL changed
once after freeze, at commit 399d615 (`runs/011_register_names.rst`);
releases 1.1 and 1.2 change no RTL.

Earlier releases build from their tags: `git checkout v1.1` (commit
dd186d5) or `v1.0` (commit 644d4ba), then `make gds` and `make eco` as
their README says; their layouts are those of runs 55 and 59 (final DEF
md5 1cf07e34 and 8bd982f6) and of runs 37 and 40 (641c2bd6 and 28a91292).

## Targets and results

The targets of the specification and of release 1.2 against the measured
results of the base revision's layout of both grades, with release 1.1's
beside them. Each figure names its run and commit (`runs/runs.rst`). Run
73 is the flow at commit 7fe207b (final DEF md5 f8142e73), rebuilt byte
for byte in a clean clone at commit 001abe4; runs 75 and 77 are its whole
sign-off runs at 144 and 128 MHz with `--record` (commits e870ac1 and
001abe4, configurations and constraints the same), and runs 81 and 79 the
release runs that repeat them (`runs/023_pins.rst`,
`runs/024_release_1_2.rst`). Flow figures are run 73's, from the clean
clone's build.

| Target | Limit | 144 MHz (run 75) | 128 MHz (run 77) | Release 1.1, 128 MHz (run 58) |
|---|---|---|---|---|
| Power at the workload (sign-off) | at most 168.75 mW at 144 MHz, 150 mW at 128 MHz | 166.33 mW | 147.85 mW | 147.63 mW |
| Cell area (sign-off) | at most 2.37 mm2 (62.8% with the SRAMs) | 2.342 mm2 | same layout | 2.320 mm2 |
| Setup slack, func and shift, every corner | at least 0 | +0.154 ns (sign-off), +0.116 ns flow | +0.636 ns | +0.302 ns |
| Hold slack, every corner | at least 0 | +0.089 ns (sign-off), +0.101 ns flow | +0.089 ns | +0.043 ns |
| Clock insertion delay, slow corner | at most 3.0 ns at every sink | 2.34 to 2.66 ns over the register sinks, mean 2.515 ns at the port registers (sign-off); at most 2.718 ns with OCV (flow) | same layout | 2.26 to 2.64 ns, mean 2.416 ns |
| Clock skew, all sinks (sign-off) | derived in specification 9 and 9.1 | 0.319 ns | same layout | 0.385 ns |
| Clock slew and port skew (sign-off) | 150 ps, 0.5 ns | 103.0 ps, 0.177 ns | 103.0 ps, 0.177 ns | 92.6 ps, 0.160 ns |
| Tree buffer input slew (flow's extraction) | 200 ps (220 ps in release 1.1) | 171.6 ps | same layout | 204 ps |
| Throughput, lowest lane | at least 0.99 pixel a cycle | 0.9993 | 0.9993 | 0.9993 |
| Cells at four lanes | about 115,000, at most 230,000 | 123,368 synthesized, with 12 SRAMs | same netlist | 125,674 |
| Die area | at most 6,872,022 um2 (locked), about 1.3:1 | 6,872,022 um2, 1.29:1 | same | same |
| Placed WNS, func, slow corner | within 5% of the period | +0.183 ns (limit -0.347 ns) | same layout | -0.082 ns (limit -0.39 ns) |
| `stored_q` setup slack (flow) | at least 0.45 ns, 1.2 ns held | +1.657 ns | same layout | +0.964 ns |
| Routing | no violation, none at SRAM pins | 0 router markers, 0 antenna; 22 global-route edges over, cleared by detailed routing | same layout | 0, 0 (169 edges) |
| Pins and pin order | release 1.1's | release 1.1's (PIN PLACES PASS; run 67 had moved 208 of 345) | same layout | kept |
| Static IR drop | at most 3% a rail | 0.122% VDD (1.46 mV), 0.080% VSS (0.96 mV) | 0.108% VDD (1.30 mV), 0.070% VSS (0.84 mV) | 0.076%, 0.098% |
| Scan chains | at most about 1,000 flops | 18 chains, 132 to 941 flops, shift simulation passed (clean clone, 001abe4) | same layout | same |
| Equivalence, layout netlist to RTL | proved | EQUIVALENT in 89 s (clean clone, 001abe4) | same netlist | EQUIVALENT in 129 s |
| Coverage, lines and branches | at least 90% | 100% lines, 99.58% branches | same | same |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | same | same |
| DRC and LVS | no marker, every pin on its net | passed (kit's extra and density rules not run) | passed | passed |

The ECO revision's own targets against its results. Its pins, outline,
port budgets, clock tree and supply grid are the base revision's.

![Routed layout of the ECO revision](doc/images/layout_eco.png)

The picture is the ECO revision's routed layout of run 74 on run 73's base
(commit e870ac1), drawn by `scripts/layout_picture.py` (`make GRADE=144
eco-picture run=NN`), with the 308 cells that it adds marked in magenta at
a larger size than their own. They gather in the line buffers' pin
channels beside the `stored_q` registers of each lane, and in the register
file.

| Target (ECO revision) | Limit | 144 MHz (run 76) | 128 MHz (run 78) | Release 1.1 (run 60) |
|---|---|---|---|---|
| Cells disturbed | at most 400 added, resized or moved, each once | 308 added, 0 resized, 0 moved; 522 nets routed again | same layout | 333 |
| Clock tree | frozen but for the new flop | sign-off's frozen check passed; no clock net's wiring changed (6,408 compared); new flop on the control register's leaf | same layout | same |
| Power, cell area | at most 168.75 mW (144 MHz), 150 mW (128 MHz), 2.37 mm2 | 166.51 mW, 2.345 mm2 | 148.01 mW | 147.78 mW, 2.323 mm2 |
| Setup and hold slack, every corner | at least 0 | +0.153 ns and +0.089 ns (sign-off), +0.116 ns and +0.101 ns flow | +0.639 ns and +0.089 ns (sign-off) | +0.155 ns, +0.043 ns |
| Routing, DRC and LVS | no violation | 0 router markers, DRC and LVS passed (kit's extra rules not run) | same layout | passed |
| Scan chains | every chain at its new length | 18 chains, 132 to 942 flops, shift simulation passed (clean clone, 001abe4) | same layout | passed |
| Equivalence, ECO netlist to patched RTL | proved | EQUIVALENT in 90 s (clean clone, 001abe4) | same netlist | EQUIVALENT |

Sign-off's `rtl` check rests some compare points on random runs, since its
own proof does not settle the next states of four registers of the loop
that it pairs by name (`runs/011_register_names.rst`); `make equiv` and
`make eco-equiv` prove the routed netlists in full.

At 144 MHz the patched RTL synthesizes to 123,803 cells against the base's
123,368, since synthesis maps the flat design in one pass and the new
control register and its select change the whole mapping. The edit list is
drawn from that netlist by matching registers by name and comparing each
register's fan-in cone by its function, so cones that differ only in their
mapping stay as the base layout has them (`runs/019_eco.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, file list `rtl/files.f` |
| `tb/` | self-checking top-level testbench (locked) and the open list `tb/pending` |
| `model/` | bit-exact Python reference model and case generator |
| `tests/cases/` | generated cases (tables, pixels and expected drop codes; the workload case is locked) and hand-written cases of the project's checks |
| `tests/unit/` | unit tests of the loop, the lane and the register port |
| `tests/scan/`, `tests/xcheck/` | scan shift simulation, four-state reset check |
| `constraints/` | SDC by mode (`func`, `shift`); the functional period comes from the grade |
| `flow/` | one Tcl script per layout stage, settings in `flow/config.tcl` |
| `scripts/` | floorplan, clock, slack, SRAM-pin and supply checks, CI |
| `tools/` | tool-specific scripts and the tools' versions (`tools/README.rst`) |
| `signoff/` | sign-off configurations of both grades and the locked limits (the open list is `tb/pending`) |
| `eco/` | patch of the ECO revision on `rtl/` and `tb/`, with its make include, design file and faults |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table and records of the flow runs |

## Use

The speed grade is a make setting: `GRADE=128` (the default, 7.8125 ns) or
`GRADE=144` (6.944 ns). It sets the core clock's period, which the
functional constraints, the flow and the bench script read, and each grade
builds into folders of its own (`build/hts_top` and `build/hts_top_144`),
so both build side by side from one checkout. Both grades ship the layouts
that `GRADE=144` builds; `GRADE=128` rebuilds release 1.1's layout byte for
byte (run 63). `make grade-files` writes each grade's design files
(`design_144.json`, `eco/design_144.json`, generated from `design.json` and
`eco/design.json`) and `make grade-check` holds them and every sign-off
configuration to the grade's period.

The test command, which continuous integration runs, is

    make ci

It runs the model's self-test and cases, the grade check, the sign-off
command's lock, design and bench checks of all four configurations with
coverage and mutants at 128 MHz (they do not depend on the period), the
144 MHz flow at full size through detailed routing and the routed repair,
with the router's markers checked, the clock reports, the early sign-off of
both grades on the placed layout, the floorplan check, the size check, a
check of the flow's slack against the open items, the reserve at the
line-buffer store registers (`make GRADE=144 store-slack`), the scan shift
simulation and the equivalence proof on the routed netlist, the four-state
reset check and the supply feed points, the ECO stage with its checks, scan
simulation and proof, and the hand-written cases of the ECO checks and of
the power, timer and path reports, and ends with a line
`ci: N passed, N failed`. Every check must pass. It leaves out the 128 MHz
grade's own layout, which no grade ships.

Other targets: `make place`, `make cts`, `make route`, `make repair`,
`make final` and `make gds` run the flow to that stage (`repair` is the
repair of the routed layout). `make equiv`, `make scan-sim` and
`make xcheck` run the project's own checks, and `scripts/run_bench.sh` runs
the bench in the simulators. `make path-classes PATHS_STAGE=final` lists
every endpoint's worst setup path near the period by class and the error
loop's by clock tap pair (`scripts/path_paths.tcl`,
`scripts/path_classes.py`). `scripts/power_breakdown.py` sums sign-off's
power of each instance (`power/instances.tsv` of a sign-off run) by the
role that the flow gave it and checks the sums against the command's own
clock, sequential, combinational, macro and leakage figures;
`scripts/timer_compare.tcl` reads the slew and wire delay of the longest
nets in either timer, `scripts/timer_correlation.py` sets the layout tool's
reading beside sign-off's, and `scripts/clock_skew_parts.py` splits the
clock's spread into its parts; `make report-check-cases` shows the power,
timer and path checks fail on hand-written bad cases.

The ECO revision: `make eco-src` writes its patched copy of the RTL and
bench (`eco/README.rst`). `make eco` builds its layout from the base
revision's routed database into `build/eco/hts_top/`, or `build/eco_144/hts_top/` at 144 MHz (`eco/eco.mk`:
`scripts/eco_diff.py` draws the edit list, `flow/eco.tcl` applies it,
places, repairs and routes it, `flow/eco_restore.tcl` puts back any clock
wiring that the router moved), and `make eco-gds` its GDS. `make eco-checks`
counts its changed cells against the 400 allowed and compares the clock
nets' wiring with the base revision's, `make eco-check-cases` shows both
checks fail on a bad case, and `make eco-project-checks` runs those checks,
the clock report, the floorplan check, the scan shift simulation through
the ECO netlist's chains, the four-state reset check on the patched RTL and
the equivalence proof of the routed netlist against it (`make eco-equiv`).
CI leaves out the ECO clock report, the reset check on the patched RTL and
the whole sign-off runs, which `make signoff` runs.

`make signoff` rebuilds both revisions of the shipped grade from a clean
build, runs the project's own checks on each (`make project-checks`, `make
eco-project-checks`) and then the sign-off command on all four
configurations (`signoff/hts_top.toml` and `signoff/hts_top_eco.toml` at
128 MHz, `signoff/hts_top_144.toml` and `signoff/hts_top_144_eco.toml` at
144 MHz); the 128 MHz configurations sign off the 144 MHz layouts through
their `[vars]`. `SIGNOFF_ARGS` passes options to the command, such as
`--record` or `--release`; it takes one of the two in a run, since a
release run compares its figures with the record of an earlier run.
`make GRADE=144 handoff` writes each shipped layout's hand-off views into
`build/handoff_144/base/` and `build/handoff_144/eco/` (GDS, DEF, abstract
LEF, netlist and SPEF at the slow and fast corners, the functional SDC and
Liberty views of each grade, the shift SDC, both grades' sign-off timing
and IR reports, and for the ECO revision the ECO script, its report and the
equivalence proof; `doc/handoff.rst`), from the layouts and the sign-off
runs that `make signoff` leaves. None of these is committed.

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD, Yosys, Verilator, KLayout, Python 3 and Tcl, the IHP SG13G2 kit in
`$PDK_ROOT`, and the tools named in `tools/README.rst`, which says which tool
runs each step.
