#!/usr/bin/env python3
# ------------------------------------------------------------------
# sram_pin_violations.py: router markers at the SRAM signal pins
# ------------------------------------------------------------------

import argparse
import re
import sys

# A marker counts at a pin when it lies within this distance of the pin's
# shape, so that a spacing marker between a pin and its neighbour counts.
PIN_HALO_UM = 1.0

ORIENTATIONS = {"N", "S", "FN", "FS"}


# ------------------------------------------------------------------
# SRAM view
# ------------------------------------------------------------------

def read_macro(path, name):
    """Size and signal pin rectangles of one LEF macro, in microns."""
    size = None
    pins = {}
    inside = False
    pin = None
    use = None
    layer = None
    shapes = []
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == name
                continue
            if not inside:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, use, shapes = words[1], None, []
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                shapes.append((layer, x0, y0, x1, y1))
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    if use == "SIGNAL":
                        pins[pin] = shapes
                    pin = None
                elif words[1] == name:
                    break
    if size is None or not pins:
        raise SystemExit(f"sram_pin_violations: macro {name} not found in {path}")
    return size, pins


# ------------------------------------------------------------------
# Placed SRAMs
# ------------------------------------------------------------------

def read_placements(path, master):
    """Placed instances of the master: name, origin in database units, orientation, and the units."""
    units = None
    placements = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        in_components = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = component.match(line)
                if found and found.group(2) == master:
                    orientation = found.group(5)
                    if orientation not in ORIENTATIONS:
                        raise SystemExit(f"sram_pin_violations: {found.group(1)} has orientation {orientation}")
                    placements.append((found.group(1), int(found.group(3)), int(found.group(4)), orientation))
    if units is None:
        raise SystemExit(f"sram_pin_violations: {path} gives no units")
    if not placements:
        raise SystemExit(f"sram_pin_violations: no {master} in {path}")
    return units, placements


def placed_rect(rect, origin, orientation, size):
    x0, y0, x1, y1 = rect
    width, height = size
    if orientation in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    if orientation in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


# ------------------------------------------------------------------
# Router markers
# ------------------------------------------------------------------

def read_markers(path):
    """Markers of the router's report: rule, layer and box in microns."""
    markers = []
    rule = None
    box = re.compile(r"^bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) - \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) on Layer (\S+)$")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                rule = text.split(":", 1)[1].strip()
            elif text.startswith("srcs:") or text.startswith("congestion information:"):
                continue
            elif text.startswith("bbox ="):
                found = box.match(text)
                if not found or rule is None:
                    raise SystemExit(f"sram_pin_violations: {path}:{number}: unparsed line: {text}")
                x0, y0, x1, y1 = (float(found.group(index)) for index in range(1, 5))
                markers.append((rule, found.group(5), (x0, y0, x1, y1)))
            else:
                raise SystemExit(f"sram_pin_violations: {path}:{number}: unparsed line: {text}")
    return markers


def near(marker, pin, halo):
    return (marker[0] <= pin[2] + halo and marker[2] >= pin[0] - halo and
            marker[1] <= pin[3] + halo and marker[3] >= pin[1] - halo)


# ------------------------------------------------------------------
# Count
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--markers", required=True)
    parser.add_argument("--master", default="RM_IHPSG13_1P_512x64_c2_bm_bist")
    parser.add_argument("--any", action="store_true",
                        help="fail on every marker, not only on those at SRAM pins")
    arguments = parser.parse_args()

    size, pins = read_macro(arguments.lef, arguments.master)
    units, placements = read_placements(arguments.def_path, arguments.master)
    markers = read_markers(arguments.markers)

    shapes = []
    for name, x, y, orientation in placements:
        origin = (x / units, y / units)
        for pin, rects in pins.items():
            for layer, *rect in rects:
                shapes.append((name, pin, layer, placed_rect(rect, origin, orientation, size)))

    found = []
    for rule, layer, box in markers:
        for name, pin, pin_layer, rect in shapes:
            if near(box, rect, PIN_HALO_UM):
                found.append((name, pin, rule, layer, box))
                break

    print(f"router markers {len(markers)}, SRAMs {len(placements)}, signal pin shapes {len(shapes)}")
    for name, pin, rule, layer, box in found:
        print(f"FAIL  {name}/{pin}: {rule} on {layer} at "
              f"({box[0]:.3f}, {box[1]:.3f}) - ({box[2]:.3f}, {box[3]:.3f})")
    print(f"markers at SRAM pins: {len(found)}")
    if arguments.any:
        for rule, layer, box in markers:
            print(f"FAIL  {rule} on {layer} at ({box[0]:.3f}, {box[1]:.3f}) - ({box[2]:.3f}, {box[3]:.3f})")
        return 1 if markers else 0
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
