# remora-hts

remora-hts is the vector error-diffusion halftone separator of a page-wide
printer ASIC, in IHP SG13G2 at 128 MHz. Each of its four lanes turns one
3,072-pixel strip of three 12-bit channels into 16-bit drop codes for eight
inks, two rows at a time, at one pixel a cycle. The lanes share one table
register file on a request/acknowledge register port, and each holds its
next-row errors in three 512x64 SRAMs. The block is hardened flat as
`hts_top`.

**Status: release 1.1 is signed off, tag `v1.1` at commit dd186d5.** In a
clean clone of that commit, `make signoff SIGNOFF_ARGS="--release -j 12"`
rebuilt both revisions byte for byte, passed every project check on each,
and gave SIGNOFF PASS with the release bars for both, in both modes at every
corner, with nothing open (the open list `tb/pending` holds no row): runs 61
(base, 30 passed) and 62 (ECO, 32 passed), in 69 minutes
(`runs/020_release_1_1.rst`); `make handoff` then gave HANDOFF PASS for
both revisions (45 and 48 files). Their figures equal those of the record
runs 58 (base, commit 44bf86f) and 60 (ECO, commit 801d382)
(`runs/018_power_area.rst`, `runs/019_eco.rst`, `runs/signoff.csv`). CI
in a clean clone with an empty HOME gave `ci: 25 passed, 0 failed` at
commit 801d382 (29 min) and again at commit 52ab2ca (21 min); the flow,
scripts and configurations of both are the release's.

Release 1.1 recovers power and area from release 1.0 (tag `v1.0`, commit
644d4ba) in the same outline, pins, SRAM places and port budgets, and keeps
every target of release 1.0. What changed, and why (`runs/018_power_area.rst`
holds the runs, with the breakdown of release 1.0's power and area by role):

- **Constants.** Synthesis gave the 11,224 reset pins of registers without
  a reset one tie cell; the layout tool reads a net behind a tie cell as a
  constant with no slew, so its repair strung 2,842 buffers on it, which
  sign-off timed at up to 3.1 ns of slew. Release 1.0 hid that with a
  blanket resize of 2,904 weak drivers on long nets. Each constant now gets
  a tie cell for each group of eight loads ahead of placement
  (`flow/clusters.tcl`), and the blanket resize is gone. On the 80 longest
  nets the flow's timer and sign-off's now read slews within 0.048 ns of
  each other, where 19 of them differed by up to 2.8 ns.
- **Clock tree.** Each clock gate clocks its registers through a leaf buffer
  for each cluster of eight and is copied for each group of eight leaf
  buffers (955 gates, against 2,964 copies each with a buffer behind it);
  the tree builder takes buffers up to drive 8, where its 433
  `sg13g2_buf_16` drew 13 mW; the taps are balanced in rounds timed on the
  placement. Clock power fell from 49.5 to 35.7 mW. The derivation is in
  `doc/specification.rst` section 10.1, its independent review in
  `doc/design_review.rst` (CR-7 to CR-17), and the skew item of section 9
  is derived again from the tree as built (0.39 ns over all sinks).
- **Repair.** Timed placement and setup repair give slack beyond their aim
  back for area and power.
- **ECO.** The ECO's first repair keeps the base revision's cells as they
  are and buffers the new paths in free sites; its count is the distinct
  cells added, resized or moved.

![Routed layout of hts_top](doc/images/layout.png)

The picture is the routed layout of release 1.1 (run 55, commit fcb865e;
the release commit builds it byte for byte), drawn from its final DEF by
`scripts/layout_picture.py` (`make gds run=NN` redraws it), with the cells
coloured by unit and the planned strips of the middle band dashed. The
twelve SRAMs stand in four rows against the south and north edges, with
the line buffers in the pin channels between each pair of rows. Each lane
keeps to its half of the band beside its line buffers, but not to its own
strip (`doc/specification.rst`, section 8.3).

The outline was fixed at RTL freeze (commit 1ad45d2): a core of 2,940.00 x
2,260.44 um in a die of 2,980.32 x 2,305.80 um (6.87 mm2). The RTL changed
once after freeze, at commit 399d615, so that every register of the lane's
loop pairs by name in sign-off's RTL check and the 58 register bits that
nothing read are gone (`runs/011_register_names.rst`). Release 1.1 changes
no RTL.

Release 1.0 is built from its tag: `git checkout v1.0` (or a clean clone at
644d4ba), then `make gds` and `make eco` as its README says; its layouts are
those of runs 37 and 40 byte for byte (final DEF md5 641c2bd6 and
28a91292).

## Targets and results

The targets of the specification and of release 1.1 against the measured
results of the base revision, beside release 1.0's. Each figure names its
run and commit (`runs/runs.rst`). Run 55 is the flow at commit fcb865e, rebuilt byte for byte at every later commit (final DEF md5 1cf07e34); run 58 is its whole sign-off run at commit 44bf86f (SIGNOFF PASS, 29 passed, `runs/018_power_area.rst`).

| Target | Limit | Release 1.1 | Release 1.0 (run 37, f36f794) | Run (1.1) |
|---|---|---|---|---|
| Power at the workload (sign-off) | at most 150 mW | 147.63 mW | 164.73 mW | run 58, 44bf86f |
| Cell area (sign-off) | at most 2.37 mm2 (62%) | 2.320 mm2, 62.0% | 2.432 mm2, 63.7% | run 58, 44bf86f |
| Setup slack, func and shift, every corner | at least 0 | +0.302 ns (sign-off), +0.242 ns flow | +0.162 ns, +0.132 ns flow | run 58, 44bf86f |
| Hold slack, every corner | at least 0 | +0.043 ns (sign-off), +0.057 ns flow | +0.059 ns, +0.072 ns flow | run 58, 44bf86f |
| Clock insertion delay, slow corner | at most 3.0 ns at every sink | 2.26 to 2.64 ns, mean 2.416 ns (sign-off) | mean 1.988 ns (1.814 to 2.170 flow) | run 58, 44bf86f |
| Clock skew, all sinks (sign-off) | derived in specification 9 (0.59 ns with derate) | 0.385 ns | 0.342 ns | run 58, 44bf86f |
| Clock slew and port skew (sign-off) | 150 ps, 0.5 ns | 92.6 ps, 0.160 ns | 126.8 ps, 0.185 ns | run 58, 44bf86f |
| Throughput, lowest lane | at least 0.99 pixel a cycle | 0.9993 | 0.9993 | run 58, 44bf86f |
| Cells at four lanes | about 115,000, at most 230,000 | 125,674 synthesized, with 12 SRAMs | 125,674 | run 58, 44bf86f |
| Die area | at most 6,872,022 um2 (locked), about 1.3:1 | 6,872,022 um2, 1.29:1 | same | run 58, 44bf86f |
| Placed WNS, func, slow corner | no worse than -0.39 ns | -0.082 ns (slack beyond the aim is spent on area) | +0.425 ns | run 58, 44bf86f |
| Routing | no violation, none at SRAM pins | 0 router markers, 0 antenna | 0, 0 | run 58, 44bf86f |
| Static IR drop | at most 3% a rail | 0.076% VDD (0.91 mV), 0.098% VSS (1.18 mV) | 0.087% VDD, 0.131% VSS | run 58, 44bf86f |
| Scan chains | at most about 1,000 flops | 18 chains, at most 941, shift simulation passed | same | project checks, f49963e |
| Equivalence, layout netlist to RTL | proved | EQUIVALENT in 129 s, the 664 gate copies folded into their 291 gates | proved | project checks, f49963e |
| Coverage, lines and branches | at least 90% | 100% lines, 99.58% branches | 100%, 99.58% | run 58, 44bf86f |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | 30 of 30, 20 of 20 | run 58, 44bf86f |
| DRC and LVS | no marker, every pin on its net | passed (kit's extra and density rules not run) | passed | run 58, 44bf86f |

The ECO revision's own targets against its results, beside release 1.0's.
Its pins, outline, port budgets, clock tree and supply grid are the base
revision's.

![Routed layout of the ECO revision](doc/images/layout_eco.png)

The picture is the ECO revision's routed layout of run 59 (commit 4c416a2),
drawn by `scripts/layout_picture.py` (`make eco-picture run=NN`), with the
333 cells that it adds, resizes or moves against the base revision marked
in magenta at a larger size than their own. They gather in the line
buffers' pin channels beside the `stored_q` registers of each lane, and in
the register file.

| Target (ECO revision) | Limit | Release 1.1 | Release 1.0 | Run (1.1) |
|---|---|---|---|---|
| Cells disturbed | at most 400 added, resized or moved, each once | 326 added, 7 resized, 2 moved: 333 (328 added and moved; sign-off's sum 335 counts the 2 moved resized cells twice) | 326 added, 87 resized, 49 moved: 413 (375 added and moved) | run 59, 4c416a2 and f49963e |
| Clock tree | frozen but for the new flop | sign-off's frozen check passed; no clock net's wiring changed; new flop on the control register's leaf (3 of 8 sinks) | same (7 of 8 sinks) | run 60, 801d382; run 59 |
| Power, cell area | at most 150 mW, 2.37 mm2 | 147.78 mW, 2.323 mm2 | 164.9 mW, 2.436 mm2 | run 60, 801d382 |
| Setup and hold slack, every corner | at least 0 | +0.155 ns and +0.043 ns (sign-off), +0.054 ns and +0.057 ns flow | +0.237 ns, +0.059 ns | run 60, 801d382 |
| Routing, DRC and LVS | no violation | 0 router markers, DRC and LVS passed (kit's extra rules not run); 573 nets routed again | passed | run 60, 801d382 |
| Scan chains | every chain at its new length | 18 chains, 16,127 flops, 132 to 941 a chain, shift simulation passed | 18 chains, 132 to 942 | run 59, 4c416a2 and f49963e |
| Equivalence, ECO netlist to patched RTL | proved | EQUIVALENT in 124 s | EQUIVALENT in 123 s | run 59, 4c416a2 and f49963e |

Sign-off's `rtl` check rests some compare points on random runs, since its
own proof does not settle the next states of four registers of the loop
that it pairs by name (`runs/011_register_names.rst`); `make equiv` and
`make eco-equiv` prove the routed netlists in full.

The patched RTL synthesizes to 124,531 cells against the base's 125,674.
Synthesis maps the flat design in one pass, and with the new control
register and its select the whole mapping comes out differently: the base
netlist has 2,042 more `sg13g2_inv_1`, 1,515 more `sg13g2_nand2b_1` and
1,093 more `sg13g2_xor2_1`, the ECO netlist 1,151 more `sg13g2_buf_2`, 901
more `sg13g2_o21ai_1` and 896 more `sg13g2_xnor2_1`, and the registers are
the same but for the new flop. The edit list is drawn from that netlist by
matching registers by name and comparing each register's fan-in cone by
its function, so cones that differ only in their mapping stay as the base
layout has them (`runs/019_eco.rst`).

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
