#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_places.py: table of the block's pin places, and its check
# ------------------------------------------------------------------

import argparse
import re
import sys

HEADER = "pin\tlayer\tx_um\ty_um\twidth_um\theight_um"


def read_pins(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nPINS ")
    end = text.find("END PINS")
    if not units or start < 0 or end < 0:
        sys.exit(f"pin_places: {path} has no units or PINS section")
    dbu = int(units.group(1))
    pins = {}
    for match in re.finditer(r"- (\S+) \+ NET .*?;", text[start:end], re.S):
        statement = match.group(0)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not layer or not place:
            sys.exit(f"pin_places: unread pin statement {statement[:80]!r}")
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        if place.group(3) not in ("N", "S", "FN", "FS"):
            width, height = y1 - y0, x1 - x0
        else:
            width, height = x1 - x0, y1 - y0
        centre_x = int(place.group(1)) + (x0 + x1) // 2
        centre_y = int(place.group(2)) + (y0 + y1) // 2
        name = match.group(1).replace("\\", "")
        pins[name] = (layer.group(1), centre_x / dbu, centre_y / dbu, width / dbu, height / dbu)
    if not pins:
        sys.exit(f"pin_places: no pin in {path}")
    return pins


def read_table(path):
    pins = {}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if not line.startswith("#")]
    if not lines or lines[0] != HEADER:
        sys.exit(f"pin_places: {path} has no header line {HEADER!r}")
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != 6:
            sys.exit(f"pin_places: unread line {line!r}")
        pins[words[0]] = (words[1], *(float(word) for word in words[2:]))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--write", action="store_true", help="write the table from the DEF")
    arguments = parser.parse_args()

    pins = read_pins(arguments.def_path)
    if arguments.write:
        with open(arguments.table, "w") as handle:
            handle.write(f"# pin places of {arguments.def_path}, written by scripts/pin_places.py\n")
            handle.write(HEADER + "\n")
            for name in sorted(pins):
                layer, x, y, width, height = pins[name]
                handle.write(f"{name}\t{layer}\t{x:.3f}\t{y:.3f}\t{width:.3f}\t{height:.3f}\n")
        print(f"pin_places: {len(pins)} pins written to {arguments.table}")
        return

    table = read_table(arguments.table)
    moved = []
    for name in sorted(set(table) | set(pins)):
        want = table.get(name)
        have = pins.get(name)
        if want is None or have is None:
            moved.append(f"{name}: in {'the layout' if want is None else 'the table'} only")
        elif want[0] != have[0] or any(abs(a - b) > 0.0005 for a, b in zip(want[1:], have[1:])):
            moved.append(f"{name}: {have[0]} at {have[1]:.3f} {have[2]:.3f}, table {want[0]} at {want[1]:.3f} {want[2]:.3f}")
    for line in moved[:20]:
        print(f"pin_places: {line}")
    if moved:
        print(f"PIN PLACES FAIL: {len(moved)} of {len(table)} pins differ from {arguments.table}")
        sys.exit(1)
    print(f"PIN PLACES PASS: {len(pins)} pins as {arguments.table}")


if __name__ == "__main__":
    main()
