#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_wiring.py: the clock nets' wiring before and after an ECO
# ------------------------------------------------------------------
#
# Reads the routed wiring of every net that the base revision's DEF routes
# to a clock pin or from a clock-tree cell, and compares it, element by
# element, with the same net in the ECO revision's DEF. A clock net whose
# wiring lost or changed an element fails. Nets named with --grows may
# gain elements (the leaf that the new flop joins), but keep all of theirs.

import argparse
import re
import sys

NET = re.compile(r"^\s*-\s+(\S+)")
CLOCK_PIN = re.compile(r"\(\s*\S+\s+(CLK|GCLK|A_CLK)\s*\)")


def read(path):
    """Wiring elements of every net, and the nets that touch a clock pin."""
    nets = {}
    clocks = set()
    inside = False
    name = None
    text = []

    def close():
        if name is None:
            return
        body = " ".join(text)
        head, _, wiring = body.partition("+ ROUTED")
        if CLOCK_PIN.search(head) or "clock" in name:
            clocks.add(name)
        elements = set()
        for part in re.split(r"\s+NEW\s+", wiring.rstrip(" ;")):
            part = " ".join(part.split())
            if part:
                elements.add(part)
        nets[name] = elements

    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                close()
                inside = False
                continue
            if not inside:
                continue
            match = NET.match(line)
            if match:
                close()
                name = match.group(1)
                text = [line.strip()]
            else:
                text.append(line.strip())
    if not nets:
        print(f"clock_wiring: no nets read from {path}")
        sys.exit(1)
    return nets, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--grows", nargs="*", default=[], help="nets that may gain wiring")
    arguments = parser.parse_args()

    base, clocks = read(arguments.base)
    eco, _ = read(arguments.eco)
    if not clocks:
        print("clock_wiring: no clock nets found in the base revision")
        print("CLOCK WIRING FAIL")
        sys.exit(1)
    failed = 0
    for name in sorted(clocks):
        before = base[name]
        after = eco.get(name)
        if after is None:
            print(f"{name}: gone from the ECO revision")
            failed += 1
            continue
        lost = before - after
        gained = after - before
        if lost or (gained and name not in arguments.grows):
            print(f"{name}: {len(lost)} of {len(before)} elements lost, {len(gained)} gained")
            failed += 1
    for name in arguments.grows:
        if name not in clocks:
            print(f"clock_wiring: {name} is no clock net of the base revision")
            failed += 1
    print(f"{len(clocks)} clock nets compared, {failed} changed")
    if failed:
        print("CLOCK WIRING FAIL")
        sys.exit(1)
    print("CLOCK WIRING PASS")


if __name__ == "__main__":
    main()
