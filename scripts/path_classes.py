#!/usr/bin/env python3
# ------------------------------------------------------------------
# path_classes.py: setup paths grouped by class and clock tap
# ------------------------------------------------------------------

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from clock_skew_parts import CLOCK_CELL, read_def  # noqa: E402

TAPS = re.compile(r"^clock_buffer_(h\d{4}|north\d|south\d)$")
FALLING = re.compile(r"\$_DFFE?_N")

# Class of a path by its startpoint and endpoint, first match wins
CLASSES = [
    ("reset recovery", lambda start, end: end.endswith("/RESET_B")),
    ("ports", lambda start, end: "/" not in start or "/" not in end),
    ("clock-gate enables", lambda start, end: end.endswith("/GATE")),
    ("loop stage 1", lambda start, end: ".u_decision.feedback_color" in start and ".u_weight." in end),
    ("loop stage 2", lambda start, end: ".u_weight." in start and ".u_decision." in end),
    ("line-buffer store (stored_q)", lambda start, end: ".u_linebuf.stored_q" in end),
    ("half-cycle, falling-edge line buffer", lambda start, end: ".u_linebuf." in start + end and FALLING.search(start + end)),
    ("line buffer and SRAM", lambda start, end: ".u_linebuf." in start or ".u_linebuf." in end),
    ("register file read and broadcast", lambda start, end: start.startswith("u_regfile.")),
    ("other", lambda start, end: True),
]


def tap_of(pin, masters, drivers, inputs):
    inst = pin.rpartition("/")[0]
    net = inputs.get((inst, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        source = drivers.get(net)
        if source is None:
            return None
        if TAPS.match(source):
            return source[len("clock_buffer_"):]
        master = masters.get(source, "")
        if not CLOCK_CELL.match(master):
            return None
        pin_name = "CLK" if master.endswith("slgcp_1") else "A"
        net = inputs.get((source, pin_name))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", required=True, help="table of scripts/path_paths.tcl")
    parser.add_argument("--def", dest="def_path", help="layout with its clock tree, for the loop's tap pairs")
    parser.add_argument("--label", default="")
    parser.add_argument("--least", action="append", default=[], metavar="CLASS=NS",
                        help="fail where a class's worst slack is below NS, or the class has no endpoint")
    arguments = parser.parse_args()

    rows = []
    with open(arguments.paths) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["slack", "start", "end"]:
            sys.exit(f"path_classes: {arguments.paths} has no header of path_paths.tcl")
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if len(words) != len(header):
                sys.exit(f"path_classes: unread line {line!r}")
            rows.append((float(words[0]), words[1], words[2]))
    if not rows:
        sys.exit(f"path_classes: no path in {arguments.paths}")

    tree = read_def(arguments.def_path) if arguments.def_path else None

    groups = collections.defaultdict(list)
    pairs = collections.defaultdict(list)
    for slack, start, end in rows:
        name = next(label for label, test in CLASSES if test(start, end))
        groups[name].append(slack)
        if tree and name.startswith("loop"):
            launch = tap_of(start, *tree) or "?"
            capture = tap_of(end, *tree) or "?"
            kind = "one tap" if launch == capture else "two taps"
            pairs[(name, kind)].append((slack, launch, capture))

    title = f" ({arguments.label})" if arguments.label else ""
    print(f"setup endpoints by class{title}")
    print(f"{'class':38s} {'endpoints':>9s} {'failing':>8s} {'worst':>8s}")
    for name, _ in CLASSES:
        if name not in groups:
            continue
        values = groups[name]
        failing = sum(1 for value in values if value < 0)
        print(f"{name:38s} {len(values):9d} {failing:8d} {min(values):8.3f}")
    print(f"{'all':38s} {len(rows):9d} {sum(1 for row in rows if row[0] < 0):8d} {min(row[0] for row in rows):8.3f}")

    failures = []
    for item in arguments.least:
        name, _, bound = item.rpartition("=")
        if name not in dict(CLASSES):
            sys.exit(f"path_classes: no class {name!r}")
        if name not in groups:
            failures.append(f"{name}: no endpoint within the table's slack bound")
        elif min(groups[name]) < float(bound):
            failures.append(f"{name}: worst slack {min(groups[name]):.3f} ns is below {float(bound):.3f} ns")

    if pairs:
        print()
        print("loop endpoints by tap pair")
        print(f"{'stage':14s} {'taps':9s} {'endpoints':>9s} {'failing':>8s} {'worst':>8s}  worst pair")
        for (name, kind), values in sorted(pairs.items()):
            worst = min(values)
            failing = sum(1 for value in values if value[0] < 0)
            print(f"{name[5:]:14s} {kind:9s} {len(values):9d} {failing:8d} {worst[0]:8.3f}  {worst[1]} to {worst[2]}")

    if arguments.least:
        print()
        for failure in failures:
            print(f"path_classes: {failure}")
        print("PATH CLASSES FAIL" if failures else "PATH CLASSES PASS")
        if failures:
            sys.exit(1)


if __name__ == "__main__":
    main()
