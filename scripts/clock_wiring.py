#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_wiring.py: the clock nets' wiring before and after an ECO
# ------------------------------------------------------------------
#
# Reads the routed wiring of every net that the base revision's DEF routes
# to a clock pin or from a clock-tree cell, and compares it, element by
# element, with the same net in the ECO revision's DEF. A clock net whose
# wiring lost or changed an element fails. Nets named with --grows may
# gain elements (the leaf that the new flop joins), but keep all of theirs:
# a straight wire of theirs may be split where a new branch joins it, as
# long as the ECO's collinear wires cover it whole.

import argparse
import re
import sys

NET = re.compile(r"^\s*-\s+(\S+)")
CLOCK_PIN = re.compile(r"\(\s*\S+\s+(CLK|GCLK|A_CLK)\s*\)")
# Wiring follows + ROUTED, or + FIXED where the ECO stage held it.
WIRING = re.compile(r"\+ (ROUTED|FIXED)\b")
SEGMENT = re.compile(r"^(\S+) \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)$")


def span(element):
    """A straight wire as (layer, axis, fixed coordinate, low, high), else None."""
    match = SEGMENT.match(element)
    if not match:
        return None
    layer, x1, y1, x2, y2 = match.groups()
    x1, y1 = int(x1), int(y1)
    x2 = x1 if x2 == "*" else int(x2)
    y2 = y1 if y2 == "*" else int(y2)
    if x1 == x2:
        return layer, "x", x1, min(y1, y2), max(y1, y2)
    if y1 == y2:
        return layer, "y", y1, min(x1, x2), max(x1, x2)
    return None


def covered(element, elements):
    """Whether the straight wire ELEMENT lies wholly on collinear wires of ELEMENTS."""
    wire = span(element)
    if wire is None:
        return False
    layer, axis, fixed, low, high = wire
    pieces = sorted(
        (piece[3], piece[4]) for piece in map(span, elements)
        if piece and piece[:3] == (layer, axis, fixed)
    )
    reach = low
    for start, end in pieces:
        if start > reach:
            break
        reach = max(reach, end)
    return reach >= high


def read_text(path):
    """Wiring text of every net, and the nets that touch a clock pin."""
    nets = {}
    clocks = set()
    inside = False
    name = None
    text = []

    def close():
        if name is None:
            return
        body = " ".join(text)
        parts = WIRING.split(body, maxsplit=1)
        head, wiring = (parts[0], parts[2]) if len(parts) == 3 else (body, "")
        if CLOCK_PIN.search(head) or "clock" in name:
            clocks.add(name)
        nets[name] = wiring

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


def read(path):
    """Wiring elements of every net, and the nets that touch a clock pin."""
    texts, clocks = read_text(path)
    nets = {}
    for name, wiring in texts.items():
        elements = set()
        for part in re.split(r"\s+NEW\s+", wiring.rstrip(" ;")):
            part = " ".join(part.split())
            if part:
                elements.add(part)
        nets[name] = elements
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
        if name in arguments.grows:
            # A branch to the new sink may split a wire where it joins: a
            # wire counts as kept where the ECO's wires still cover it.
            lost = {element for element in lost if not covered(element, after)}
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
