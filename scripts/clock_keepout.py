#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_keepout.py: where the clock wiring runs on Metal1 and Metal2
# ------------------------------------------------------------------
#
# Reads the routed wiring of the clock nets of a DEF (the nets that
# scripts/clock_wiring.py compares) and writes one box a line, in database
# units, "x1 y1 x2 y2", for every wire, via or patch of theirs on Metal1 or
# Metal2, widened by --margin on each side. The ECO stage keeps new cells
# off these boxes while it legalizes them: a cell whose pins lie under a
# clock wire on those layers can be reached only by moving the clock wire.
# Fails if the DEF has no clock wiring on those layers.

import argparse
import re
import sys

from clock_wiring import read_text

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
TOKEN = re.compile(r"\(\s*[^)]*\)|RECT\s*\([^)]*\)|\S+")
LAYERS = ("Metal1", "Metal2")
# Half the width of a wire on Metal1 and Metal2, and the half-size of a via
# landing, in database units (0.2 um wide wires at 1,000 units a micron).
HALF = 100


def boxes_of(wiring):
    """Boxes on Metal1 and Metal2 of one net's wiring text."""
    boxes = []
    for part in re.split(r"\s+NEW\s+", wiring.strip().rstrip(";").strip()):
        tokens = TOKEN.findall(part)
        if not tokens:
            continue
        layer = tokens[0]
        last = None
        for token in tokens[1:]:
            if token.startswith("RECT"):
                numbers = [int(n) for n in re.findall(r"-?\d+", token)]
                if last and layer in LAYERS and len(numbers) == 4:
                    x, y = last
                    boxes.append((x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3]))
                continue
            if token.startswith("("):
                match = POINT.match(token)
                if not match:
                    continue
                x = last[0] if match.group(1) == "*" else int(match.group(1))
                y = last[1] if match.group(2) == "*" else int(match.group(2))
                if layer in LAYERS:
                    if last is None:
                        boxes.append((x - HALF, y - HALF, x + HALF, y + HALF))
                    else:
                        boxes.append((min(x, last[0]) - HALF, min(y, last[1]) - HALF,
                                      max(x, last[0]) + HALF, max(y, last[1]) + HALF))
                last = (x, y)
                continue
            if token.startswith("Via") and last:
                # A via stands on the layer below and the one above.
                number = re.match(r"Via(\d)", token)
                if number:
                    below = f"Metal{number.group(1)}"
                    above = f"Metal{int(number.group(1)) + 1}"
                    x, y = last
                    if below in LAYERS or above in LAYERS:
                        boxes.append((x - HALF, y - HALF, x + HALF, y + HALF))
                    layer = above if layer == below else below
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--margin", type=int, default=200, help="widening in database units")
    arguments = parser.parse_args()

    texts, clocks = read_text(arguments.def_file)
    boxes = []
    for name in sorted(clocks):
        boxes.extend(boxes_of(texts[name]))
    if not boxes:
        print("clock_keepout: no clock wiring on Metal1 or Metal2")
        sys.exit(1)
    m = arguments.margin
    with open(arguments.output, "w") as handle:
        for x1, y1, x2, y2 in boxes:
            handle.write(f"{x1 - m} {y1 - m} {x2 + m} {y2 + m}\n")
    print(f"clock_keepout: {len(clocks)} clock nets, {len(boxes)} boxes on Metal1 and Metal2")


if __name__ == "__main__":
    main()
