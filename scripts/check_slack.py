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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("reports", nargs="+", help="STAGE:MODE=REPORT")
    arguments = parser.parse_args()

    pending = read_pending(Path(arguments.pending))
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
            key = f"flow_{stage}_{mode}_{kind}"
            if slack >= 0:
                state = "met"
            elif key in pending:
                state = f"open, listed as {key}"
            else:
                state = f"negative and not listed as {key}"
                failures += 1
            print(f"{'PASS' if slack >= 0 or key in pending else 'FAIL'}  {stage} {mode} {kind} {slack:+.3f} ns: {state}")
    print(f"check_slack: {failures} failure(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
