#!/usr/bin/env python3
# ------------------------------------------------------------------
# congestion_map.py: picture of global-route overflow over the die
# ------------------------------------------------------------------

import argparse
import re
import struct
import sys
import zlib

PIXEL_UM = 4.0

BACKGROUND = (255, 255, 255)
MACRO = (150, 150, 150)
HORIZONTAL = (40, 90, 220)
VERTICAL = (220, 40, 40)
BOTH = (140, 20, 160)


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def read_def(path, master):
    units = None
    die = None
    macros = []
    component = re.compile(r"^\s*-\s+\S+\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("END COMPONENTS"):
                break
            else:
                found = component.match(line)
                if found and found.group(1) == master:
                    macros.append((int(found.group(2)), int(found.group(3))))
    if units is None or die is None:
        raise SystemExit(f"congestion_map: {path} gives no units or die area")
    return units, [value / units for value in die], [(x / units, y / units) for x, y in macros]


def read_congestion(path):
    markers = []
    kind = None
    amount = None
    box = re.compile(r"^bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) - \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) on Layer \S+$")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("srcs:"):
                continue
            if text.startswith("violation type:"):
                kind = text.split(":", 1)[1].strip().split()[0]
            elif text.startswith("comment:"):
                found = re.search(r"congestion:(-?\d+)", text)
                if not found:
                    raise SystemExit(f"congestion_map: {path}:{number}: unparsed line: {text}")
                amount = int(found.group(1))
            elif text.startswith("bbox ="):
                found = box.match(text)
                if not found or kind is None or amount is None:
                    raise SystemExit(f"congestion_map: {path}:{number}: unparsed line: {text}")
                markers.append((kind, amount, tuple(float(found.group(index)) for index in range(1, 5))))
            else:
                raise SystemExit(f"congestion_map: {path}:{number}: unparsed line: {text}")
    return markers


# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--master", default="RM_IHPSG13_1P_512x64_c2_bm_bist")
    parser.add_argument("--macro-size", nargs=2, type=float, default=[784.48, 191.34])
    arguments = parser.parse_args()

    units, die, macros = read_def(arguments.def_path, arguments.master)
    markers = read_congestion(arguments.report)

    width = int((die[2] - die[0]) / PIXEL_UM) + 1
    height = int((die[3] - die[1]) / PIXEL_UM) + 1
    rows = [[*BACKGROUND] * width for _ in range(height)]

    def paint(x0, y0, x1, y1, color, weight=1.0):
        for row in range(max(0, int((die[3] - y1) / PIXEL_UM)), min(height, int((die[3] - y0) / PIXEL_UM) + 1)):
            line = rows[row]
            for column in range(max(0, int((x0 - die[0]) / PIXEL_UM)), min(width, int((x1 - die[0]) / PIXEL_UM) + 1)):
                for channel in range(3):
                    old = line[3 * column + channel]
                    line[3 * column + channel] = int(old + (color[channel] - old) * weight)

    macro_width, macro_height = arguments.macro_size
    for x, y in macros:
        paint(x, y, x + macro_width, y + macro_height, MACRO)

    # Each overflowing gcell edge is painted by its overflow, up to eight
    # tracks at full colour.
    worst = {}
    for kind, amount, (x0, y0, x1, y1) in markers:
        key = (x0, y0, x1, y1)
        old_kind, old_amount = worst.get(key, (None, 0))
        kind = kind if old_kind in (None, kind) else "Both"
        worst[key] = (kind, max(amount, old_amount))
    for (x0, y0, x1, y1), (kind, amount) in worst.items():
        color = {"Horizontal": HORIZONTAL, "Vertical": VERTICAL}.get(kind, BOTH)
        paint(x0, y0, x1, y1, color, min(1.0, 0.25 + amount / 8.0))

    write_png(arguments.output, width, height, rows)
    print(f"markers {len(markers)}, gcells {len(worst)}, picture {width} x {height}: {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
