#!/usr/bin/env python3
# ------------------------------------------------------------------
# scale_rules.py: run-time copy of extraction rules at a capacitance factor
# ------------------------------------------------------------------
"""Write a copy of OpenRCX extraction rules with every capacitance scaled.

Each row of a DIST table reads: distance, coupling capacitance, fringe
capacitance, resistance. The copy multiplies the two capacitances by the
factor and leaves distance and resistance as they are. The run fails if the
rules hold no such table, or a row of a table has another form. The copy
has no header of its own, since the rules' reader takes none.
"""

import argparse
import sys


def scale(lines, factor):
    out = []
    in_table = False
    rows = 0
    for number, line in enumerate(lines, 1):
        words = line.split()
        if line.startswith("DIST count"):
            in_table = True
            out.append(line)
            continue
        if line.startswith("END DIST"):
            in_table = False
            out.append(line)
            continue
        if in_table:
            if len(words) != 4:
                raise ValueError(f"line {number}: a DIST row of {len(words)} fields, not 4")
            distance, coupling, fringe, resistance = words
            out.append(f"{distance} {float(coupling) * factor:.6g} "
                       f"{float(fringe) * factor:.6g} {resistance}\n")
            rows += 1
            continue
        out.append(line)
    if in_table:
        raise ValueError("the last DIST table has no END DIST")
    if rows == 0:
        raise ValueError("no DIST row found")
    return out, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rules", required=True, help="extraction rules to copy")
    parser.add_argument("--factor", type=float, required=True, help="capacitance factor")
    parser.add_argument("--output", required=True, help="copy to write")
    args = parser.parse_args()
    with open(args.rules) as handle:
        lines = handle.readlines()
    try:
        out, rows = scale(lines, args.factor)
    except ValueError as error:
        sys.exit(f"scale_rules: {args.rules}: {error}")
    with open(args.output, "w") as handle:
        handle.writelines(out)
    print(f"scale_rules: {rows} rows scaled by {args.factor} into {args.output}")


if __name__ == "__main__":
    main()
