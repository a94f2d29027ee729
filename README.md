# remora-hts

remora-hts is the vector error-diffusion halftone separator of a page-wide
printer ASIC, in IHP SG13G2. Each of its four lanes turns one 3,072-pixel
strip of three 12-bit channels into 16-bit drop codes for eight inks, two
rows at a time, at one pixel a cycle. The lanes share one table register
file on a request/acknowledge register port, and each holds its next-row
errors in three 512x64 SRAMs. The block is hardened flat as `hts_top`, in
two speed grades: 128 MHz (7.8125 ns, a 40 kHz row rate) and 144 MHz
(6.944 ns, a 45 kHz row rate), each in a base and an ECO revision.

**Status: release 1.3 is signed off at both grades.** It drains the end
of a row pair without further input, and each revision ships a new
layout, closed at 144 MHz with release 1.1's pins: the base of run 88 and its ECO, run 89 (flow at
commit da51e75, final DEF md5 fa5187ad and 94d6d1f3). In a clean clone,
`make signoff` at commit da51e75 rebuilt both byte for byte, passed every
project check and gave SIGNOFF PASS in all four configurations
(`hts_top` and `hts_top_eco` at 128 MHz, `hts_top_144` and
`hts_top_144_eco` at 144 MHz) with `--record`, runs 90 to 93
(`runs/025_drain.rst`). `make GRADE=144 handoff` passed for both revisions
on those runs (`doc/handoff.rst`, section 8). No sign-off run with the
release bars (`--release`) has been made on these layouts. Releases 1.0 to
1.2 build from their tags.

Release 1.3 changes the lane's flow control:

- **Drain.** Each lane register loads on an enable of its own. While the
  slot entering the pipeline waits for a pixel, the registers that hold
  only the previous pair advance alone in drain steps, and the line buffer
  completes the row's last error without the next pair. A pair's last code
  leaves 20 cycles after its last pixel, and its last line-buffer word is
  written 23 to 26 cycles after it, whatever the source does next; a sink
  stall that begins while they are inside delays the last code by its
  length (specification 4.1, interface 2.3 and 4.3). With the source
  always valid and the sink always ready, a pair's 6,144 codes arrive in
  6,152 cycles.
- **Tests.** The lane bench's drain runs take 0 to 14 pixels of the next
  pair and then pause the source, write `RUN` 0 or stall the sink; its
  stall pass times the last code and word after sink stalls that begin
  from 3 cycles before to 21 cycles after a pair's last pixel; and its
  stress pass adds random gaps and `RUN` toggles round a pair's end. CI
  runs the unit benches. Sign-off's mutant check leaves two mutants of the
  drain's control alive, since the top-level bench does not time the
  drain; the lane bench catches both (`runs/025_drain.rst`, section 4).
- **Layout.** The floorplan, pins, clock structure and supply grid are
  release 1.2's. The repair after the clock tree aims at 0.1 ns of setup
  slack, which keeps the cells within the 2.37 mm2 goal
  (`runs/025_drain.rst`). The ECO patch makes release 1.2's edit and adds
  388 cells.

Release 1.2 added the 144 MHz grade in release 1.1's outline, pins and
pin order, SRAM places, supply grid, signal layers, scan structure and
port budgets (`runs/021_grade_144.rst`, `runs/023_pins.rst`). make's
`GRADE` sets the core clock's period, which the constraints, the flow, the
bench script, the grade's design files and the sign-off configurations
take. The base holds 1.2 ns of extra setup slack at every line-buffer
store register (`stored_q`), where the ECO puts its saturator, and the
ECO's first repair aims under the base's worst slack. Both grades ship
the layouts closed at 144 MHz.

![Routed layout of hts_top](doc/images/layout.png)

The picture is the routed layout of both grades, run 88 (commit da51e75),
drawn from its final DEF by `scripts/layout_picture.py` (`make GRADE=144
gds run=NN` redraws it), with the cells coloured by unit and the planned
strips of the middle band dashed. The twelve SRAMs stand in four rows
against the south and north edges, with the line buffers in the pin
channels between each pair of rows. Each lane keeps to its half of the
band beside its line buffers, but not to its own strip (`doc/specification.rst`,
section 8.3); no path class needed the lanes held to their strips.

The outline was fixed at RTL freeze (commit 1ad45d2): a core of 2,940.00 x
2,260.44 um in a die of 2,980.32 x 2,305.80 um (6.87 mm2). The RTL changed
after freeze at commit 399d615 (`runs/011_register_names.rst`) and in
release 1.3 (commits 22d13eb, 1c10371 and b2da0eb); releases 1.1 and 1.2
change no RTL.

Earlier releases build from their tags: `git checkout v1.2` (commit
f5517ed), `v1.1` (commit dd186d5) or `v1.0` (commit 644d4ba), then the
build their README gives. Their layouts are those of runs 73 and 74
(final DEF md5 f8142e73 and 0e8f30cd, rebuilt byte for byte from the tag
for run 86's comparison), of runs 55 and 59 (1cf07e34 and 8bd982f6) and
of runs 37 and 40 (641c2bd6 and 28a91292).

## Targets and results

The targets of the specification against the measured results of the
base revision's layout of both grades, with release 1.2's beside them.
Each figure names its run and commit (`runs/runs.rst`). Run 88 is the flow
at commit da51e75 (final DEF md5 fa5187ad), rebuilt byte for byte in a
clean clone at the same commit, and runs 92 and 90 are its whole sign-off
runs at 144 and 128 MHz with `--record` there (`runs/025_drain.rst`). Flow
figures are run 88's.

| Target | Limit | 144 MHz (run 92) | 128 MHz (run 90) | Release 1.2, 144 MHz (run 75) |
|---|---|---|---|---|
| Power at the workload (sign-off) | at most 168.75 mW at 144 MHz, 150 mW at 128 MHz | 167.61 mW | 149.01 mW | 166.33 mW |
| Cell area (sign-off) | at most 2.37 mm2 (62.8% with the SRAMs) | 2.3612 mm2 | same layout | 2.342 mm2 |
| Setup slack, func and shift, every corner | at least 0 | +0.072 ns (sign-off), +0.064 ns flow | +0.506 ns | +0.154 ns |
| Hold slack, every corner | at least 0 | +0.082 ns (sign-off), +0.328 ns flow | +0.082 ns | +0.089 ns |
| Clock insertion delay, slow corner | at most 3.0 ns at every sink | mean 2.472 ns at the port registers (sign-off); 2.355 to 2.727 ns with OCV (flow) | same layout | mean 2.515 ns; at most 2.718 ns with OCV |
| Clock skew, all sinks (sign-off) | derived in specification 9 and 9.1 | 0.360 ns, 0.02 ns over the 0.34 ns item of 9.1 (setup still met) | same layout | 0.319 ns |
| Clock slew and port skew (sign-off) | 150 ps, 0.5 ns | 87.6 ps, 0.151 ns | 87.6 ps, 0.151 ns | 103.0 ps, 0.177 ns |
| Tree buffer input slew (flow's extraction) | 200 ps | 187.7 ps | same layout | 171.6 ps |
| Throughput, lowest lane | at least 0.99 pixel a cycle | 0.9993 | 0.9993 | 0.9993 |
| Pair drain, source paused after 0 to 14 pixels of the next pair | every code out and every error stored within a fixed time | last code 20 cycles, last word 23 to 26 cycles after the pair's last pixel; a sink stall of n cycles from the cycle before the last pixel adds n (lane bench) | same RTL | not met (`runs/025_drain.rst`) |
| Cells at four lanes | about 115,000, at most 230,000 | 124,935 synthesized, with 12 SRAMs | same netlist | 123,368 |
| Die area | at most 6,872,022 um2 (locked), about 1.3:1 | 6,872,022 um2, 1.29:1 | same | same |
| Placed WNS, func, slow corner | within 5% of the period | +0.003 ns (limit -0.347 ns) | same layout | +0.183 ns |
| `stored_q` setup slack (flow) | 1.2 ns held | +1.574 ns | same layout | +1.657 ns |
| Routing | no violation, none at SRAM pins | 0 router markers, 0 antenna; 18 global-route edges over, cleared by detailed routing | same layout | 0, 0 (22 edges) |
| Pins and pin order | release 1.1's | release 1.1's (PIN PLACES PASS) | same layout | kept |
| Static IR drop | at most 3% a rail | 0.094% (1.12 mV), worst rail | 0.083% (1.00 mV), worst rail | 0.122% VDD, 0.080% VSS |
| Scan chains | at most about 1,000 flops | 18 chains, 132 to 945 flops, shift simulation passed (clean clone, da51e75) | same layout | 132 to 941 |
| Equivalence, layout netlist to RTL | proved | EQUIVALENT in 131 s (working tree, da51e75) | same netlist | EQUIVALENT in 89 s |
| Coverage, lines and branches | at least 90% | 100% lines, 99.62% branches | same | 100%, 99.58% |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | same | 30 of 30 and 20 of 20 |
| DRC and LVS | no marker, every pin on its net | passed (kit's extra and density rules not run) | passed | passed |

The ECO revision's own targets against its results. Its pins, outline,
port budgets, clock tree and supply grid are the base revision's.

![Routed layout of the ECO revision](doc/images/layout_eco.png)

The picture is the ECO revision's routed layout of run 89 on run 88's base
(commit da51e75), drawn by `scripts/layout_picture.py` (`make GRADE=144
eco-picture run=NN`), with the 388 cells that it adds marked in magenta at
a larger size than their own. They gather in the line buffers' pin
channels beside the `stored_q` registers of each lane, and in the register
file.

| Target (ECO revision) | Limit | 144 MHz (run 93) | 128 MHz (run 91) | Release 1.2, 144 MHz (run 76) |
|---|---|---|---|---|
| Cells disturbed | at most 400 added, resized or moved, each once | 388 added, 0 resized, 0 moved | same layout | 308 |
| Clock tree | frozen but for the new flop | sign-off's frozen check passed; no clock net's wiring changed (6,898 compared); new flop on the control register's leaf | same layout | same |
| Power, cell area | at most 168.75 mW (144 MHz), 150 mW (128 MHz), 2.37 mm2 | 167.80 mW, 2.3646 mm2 | 149.17 mW | 166.51 mW, 2.345 mm2 |
| Setup and hold slack, every corner | at least 0 | +0.073 ns and +0.082 ns (sign-off), +0.063 ns and +0.099 ns flow | +0.507 ns and +0.082 ns (sign-off) | +0.153 ns, +0.089 ns |
| Routing, DRC and LVS | no violation | 0 router markers, DRC and LVS passed (kit's extra rules not run) | same layout | passed |
| Scan chains | every chain at its new length | 18 chains, 132 to 945 flops, shift simulation passed (clean clone, da51e75) | same layout | passed |
| Equivalence, ECO netlist to patched RTL | proved | EQUIVALENT in 119 s (working tree, da51e75) | same netlist | EQUIVALENT |

Sign-off's `rtl` check rests some compare points on random runs, since its
own proof does not settle the next states of four registers of the loop
that it pairs by name (`runs/011_register_names.rst`); `make equiv` and
`make eco-equiv` prove the routed netlists in full.

At 144 MHz the patched RTL synthesizes to 124,688 cells against the base's
124,947, since synthesis maps the flat design in one pass and the new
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
that `GRADE=144` builds. `GRADE=128` lays out the current RTL at 7.8125 ns,
which no release ships; release 1.1's layout builds from its tag. `make grade-files` writes each grade's design files
(`design_144.json`, `eco/design_144.json`, generated from `design.json` and
`eco/design.json`) and `make grade-check` holds them and every sign-off
configuration to the grade's period.

The test command, which continuous integration runs, is

    make ci

It runs the model's self-test and cases, the unit benches of the loop,
the lane (with its drain runs, stall pass and stress pass) and the register port, the
grade check, the sign-off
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
