#!/usr/bin/env python3
# ------------------------------------------------------------------
# restore_clock_wiring.py: the base revision's clock wiring in an ECO's DEF
# ------------------------------------------------------------------
#
# Compares the clock nets' wiring of an ECO's routed DEF with the base
# revision's, as scripts/clock_wiring.py does, and writes a copy of the
# ECO's DEF in which every clock net whose wiring changed has its entry
# from the base DEF again, wiring and all. Nets named with --grows (the
# leaf that the new flop joins) keep the ECO's entry if it still covers
# their base wiring. Signal wires that now overlap a restored clock wire
# are left to the router (flow/eco_restore.tcl). The names of the restored
# nets go to --list, one a line. Fails if a changed net has no entry in the
# base DEF or its pins differ.

import argparse
import re
import sys

from clock_wiring import NET, covered, read


def entries(lines):
    """Line ranges of every net of the NETS section, by name."""
    found = {}
    inside = False
    name = None
    start = None
    for index, line in enumerate(lines):
        if line.startswith("NETS"):
            inside = True
            continue
        if line.startswith("END NETS"):
            if name is not None:
                found[name] = (start, index)
            inside = False
            name = None
            continue
        if not inside:
            continue
        match = NET.match(line)
        if match:
            if name is not None:
                found[name] = (start, index)
            name = match.group(1)
            start = index
    return found


def pins(text):
    head = re.split(r"\+ (ROUTED|FIXED)\b", text, maxsplit=1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--list", required=True, help="file of the restored nets' names")
    parser.add_argument("--grows", nargs="*", default=[])
    arguments = parser.parse_args()

    base_wiring, clocks = read(arguments.base)
    eco_wiring, _ = read(arguments.eco)
    changed = []
    for name in sorted(clocks):
        before = base_wiring[name]
        after = eco_wiring.get(name, set())
        lost = before - after
        if name in arguments.grows:
            lost = {element for element in lost if not covered(element, after)}
            if not lost:
                continue
        elif not lost and after == before:
            continue
        changed.append(name)

    with open(arguments.base) as handle:
        base_lines = handle.readlines()
    with open(arguments.eco) as handle:
        eco_lines = handle.readlines()
    base_entries = entries(base_lines)
    eco_entries = entries(eco_lines)
    replace = {}
    failed = False
    for name in changed:
        if name not in base_entries or name not in eco_entries:
            print(f"restore_clock_wiring: {name} is not in both DEFs")
            failed = True
            continue
        start, end = base_entries[name]
        text = base_lines[start:end]
        eco_start, eco_end = eco_entries[name]
        if name not in arguments.grows and pins("".join(text)) != pins("".join(eco_lines[eco_start:eco_end])):
            print(f"restore_clock_wiring: the pins of {name} differ between the DEFs")
            failed = True
            continue
        replace[eco_start] = (eco_end, text)
    if failed:
        sys.exit(1)

    output = []
    index = 0
    while index < len(eco_lines):
        if index in replace:
            end, text = replace[index]
            output.extend(text)
            index = end
            continue
        output.append(eco_lines[index])
        index += 1
    with open(arguments.output, "w") as handle:
        handle.writelines(output)
    with open(arguments.list, "w") as handle:
        handle.writelines(name + "\n" for name in changed)
    print(f"restore_clock_wiring: {len(clocks)} clock nets, {len(changed)} restored from the base DEF: {' '.join(changed)}")


if __name__ == "__main__":
    main()
