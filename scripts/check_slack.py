#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_slack.py: flow slack against the open items
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------
# Open items
# ------------------------------------------------------------------

def read_pending(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

def read_report(path):
    found = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"worst slack (max|min) (-?\d+(?:\.\d+)?)", line.strip())
        if match:
            found["setup" if match.group(1) == "max" else "hold"] = float(match.group(2))
    return found


def read_floors(entries):
    floors = {}
    for entry in entries:
        match = re.fullmatch(r"(\w+):(setup|hold)=(-?\d+(?:\.\d+)?)", entry)
        if not match:
            raise ValueError(f"cannot read the floor {entry}")
        floors[(match.group(1), match.group(2))] = float(match.group(3))
    return floors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--floor", action="append", default=[], help="STAGE:KIND=NS, the least slack allowed there")
    parser.add_argument("reports", nargs="+", help="STAGE:MODE=REPORT")
    arguments = parser.parse_args()

    pending = read_pending(Path(arguments.pending))
    try:
        floors = read_floors(arguments.floor)
    except ValueError as error:
        print(f"check_slack: {error}")
        return 1
    failures = 0
    for entry in arguments.reports:
        match = re.fullmatch(r"([\w.]+):(\w+)=(.+)", entry)
        if not match:
            print(f"check_slack: cannot read the argument {entry}")
            return 1
        stage, mode, report = match.groups()
        path = Path(report)
        if not path.exists():
            print(f"FAIL  {stage} {mode}: missing report {report}")
            failures += 1
            continue
        found = read_report(path)
        for kind in ("setup", "hold"):
            if kind not in found:
                print(f"FAIL  {stage} {mode} {kind}: no worst slack line in {report}")
                failures += 1
                continue
            slack = found[kind]
            floor = floors.get((stage, kind), 0.0)
            key = f"flow_{stage}_{mode}_{kind}"
            if slack >= floor:
                state = "met" if floor == 0 else f"met, at least {floor:+.3f} ns allowed here"
            elif key in pending:
                state = f"open, listed as {key}"
            else:
                state = f"under {floor:+.3f} ns and not listed as {key}"
                failures += 1
            print(f"{'PASS' if slack >= floor or key in pending else 'FAIL'}  {stage} {mode} {kind} {slack:+.3f} ns: {state}")
    print(f"check_slack: {failures} failure(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
