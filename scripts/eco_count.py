#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_count.py: cells that an ECO added, removed, resized and moved
# ------------------------------------------------------------------
#
# Compares the COMPONENTS of the ECO revision's DEF with the base
# revision's, by instance name, fill cells aside, and fails when the cells
# that the ECO disturbed exceed the limit (400 by default): each cell added,
# resized (a resized cell is a replaced one) or moved, counted once.

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);?\s*$")
PLACED = re.compile(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
FILL = re.compile(r"^sg13g2_(fill|decap)_\d+$")


def read(path):
    cells = {}
    inside = False
    pending = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                continue
            if not inside:
                continue
            if pending is not None:
                pending += " " + line.strip()
            else:
                match = COMPONENT.match(line)
                if not match:
                    continue
                pending = line.strip()
            if not pending.endswith(";"):
                continue
            match = COMPONENT.match(pending)
            pending = None
            if not match:
                continue
            name, master, rest = match.groups()
            place = PLACED.search(rest)
            where = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
            cells[name] = (master, where)
    if not cells:
        print(f"eco_count: no components read from {path}")
        sys.exit(1)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the base revision")
    parser.add_argument("--eco", required=True, help="DEF of the ECO revision")
    parser.add_argument("--limit", type=int, default=400, help="most cells added, resized or moved")
    arguments = parser.parse_args()

    base = {k: v for k, v in read(arguments.base).items() if not FILL.match(v[0])}
    eco = {k: v for k, v in read(arguments.eco).items() if not FILL.match(v[0])}
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    resized = sorted(n for n in set(base) & set(eco) if base[n][0] != eco[n][0])
    moved = sorted(n for n in set(base) & set(eco) if base[n][1] != eco[n][1])
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        print(f"{label:8s} {len(names):6d}  {' '.join(names[:6])}{' ...' if len(names) > 6 else ''}")
    total = len(set(added) | set(resized) | set(moved))
    print(f"added and moved: {len(added) + len(moved)}")
    print(f"added, resized or moved: {total} of at most {arguments.limit}")
    if total > arguments.limit:
        print("ECO COUNT FAIL")
        sys.exit(1)
    print("ECO COUNT PASS")


if __name__ == "__main__":
    main()
