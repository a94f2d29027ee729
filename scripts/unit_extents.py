#!/usr/bin/env python3
# ------------------------------------------------------------------
# unit_extents.py: where each unit's cells sit against its strip
# ------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader as reader

# middle band strips from south to north, as flow/config.tcl orders them
STRIPS = ["lane0", "lane1", "regfile", "lane2", "lane3"]
UNIT_STRIPS = {("lane", 0): "lane0", ("lane", 1): "lane1", ("regfile", None): "regfile",
               ("lane", 2): "lane2", ("lane", 3): "lane3"}


def percentile(values, share):
    index = min(len(values) - 1, max(0, round(share * (len(values) - 1))))
    return values[index]


def centre(layout, masters, component):
    x0, y0, x1, y1 = layout.box(component, masters)
    return ((x0 + x1) / 2, (y0 + y1) / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--regions", help="placed DEF that still holds the loop regions")
    parser.add_argument("--run", required=True, help="run and commit that made the layout")
    arguments = parser.parse_args()

    masters = reader.read_lefs(arguments.lef)
    layout = reader.read_def(arguments.layout, masters)
    connectivity = reader.Connectivity(layout, masters)
    units, clock = reader.assign_units(layout, masters, connectivity)
    core = layout.core()
    um = layout.micron
    strips = {name: (y0, y1) for name, y0, y1 in reader.strips(layout, masters, STRIPS)}

    places = {}
    registers = {}
    areas = {}
    for name, unit in units.items():
        if name in clock:
            continue
        component = layout.components[name]
        point = centre(layout, masters, component)
        places.setdefault(unit, []).append(point)
        x0, y0, x1, y1 = layout.box(component, masters)
        areas[unit] = areas.get(unit, 0.0) + um(x1 - x0) * um(y1 - y0) / 1e6
        if masters[component.master].is_register():
            registers.setdefault(unit, []).append(point)
    for unit in list(UNIT_STRIPS) + [("regport", None)]:
        if len(places.get(unit, [])) < 100 and unit != ("regport", None):
            reader.fail("unit_extents", f"{reader.unit_label(unit)} has {len(places.get(unit, []))} cells")

    print(f"unit extents of {arguments.layout} ({arguments.run})")
    print(f"core origin at ({um(core[0]):.2f}, {um(core[1]):.2f}) um of the die; "
          f"figures in um of the core")
    # cell area within each strip, clock tree included
    covered = {name: 0.0 for name in STRIPS}
    for name in units:
        x0, y0, x1, y1 = layout.box(layout.components[name], masters)
        for strip in STRIPS:
            low, high = strips[strip]
            inside = min(y1, high) - max(y0, low)
            if inside > 0:
                covered[strip] += um(x1 - x0) * um(inside) / 1e6
    print("strips of the middle band, with the density of all their cells:")
    for name in STRIPS:
        y0, y1 = strips[name]
        area = um(core[2] - core[0]) * um(y1 - y0) / 1e6
        print(f"  {name:8s} y = {um(y0 - core[1]):8.2f} to {um(y1 - core[1]):8.2f}, {area:.3f} mm2, "
              f"{100 * covered[name] / area:5.1f}% covered")
    print()
    print("cells of each unit, without the clock tree; y ranges hold the middle 80% and 95% of the cells")
    header = (f"{'unit':14s} {'cells':>6s} {'mm2':>6s}  {'x range':>17s}  {'y range':>17s}  {'y 80%':>17s}  "
              f"{'y 95%':>17s}  {'strip':8s} {'cells in strip':>14s} {'registers in strip':>18s}")
    print(header)
    print("-" * len(header))
    order = [("lane", 0), ("lane", 1), ("regfile", None), ("lane", 2), ("lane", 3), ("regport", None),
             ("linebuf", 0), ("linebuf", 1), ("linebuf", 2), ("linebuf", 3), ("shared", None)]
    for unit in order:
        points = places.get(unit, [])
        if not points:
            continue
        xs = sorted(x - core[0] for x, y in points)
        ys = sorted(y - core[1] for x, y in points)
        strip = UNIT_STRIPS.get(unit)
        ranges = []
        for low, high in ((0.0, 1.0), (0.1, 0.9), (0.025, 0.975)):
            ranges.append(f"{um(percentile(ys, low)):7.1f} to {um(percentile(ys, high)):7.1f}")
        if strip:
            y0, y1 = (value - core[1] for value in strips[strip])
            inside = sum(1 for y in ys if y0 <= y < y1) / len(ys)
            held = [y - core[1] for x, y in registers.get(unit, [])]
            register_share = sum(1 for y in held if y0 <= y < y1) / len(held)
            share = f"{100 * inside:13.1f}% {100 * register_share:17.1f}%"
        else:
            strip = "-"
            share = f"{'-':>14s} {'-':>18s}"
        print(f"{reader.unit_label(unit):14s} {len(points):6d} {areas[unit]:6.3f}  {um(xs[0]):7.1f} to {um(xs[-1]):7.1f}  "
              f"{ranges[0]}  {ranges[1]}  {ranges[2]}  {strip:8s} {share}")
    print()

    # cells of each unit in each strip
    print("share of each unit's cells in each strip of the band, and south and north of the band")
    names = STRIPS + ["south", "north"]
    header = f"{'unit':14s} " + " ".join(f"{name:>8s}" for name in names)
    print(header)
    print("-" * len(header))
    band = (strips[STRIPS[0]][0], strips[STRIPS[-1]][1])
    for unit in order[:6]:
        ys = [y for x, y in places.get(unit, [])]
        shares = []
        for name in STRIPS:
            y0, y1 = strips[name]
            shares.append(sum(1 for y in ys if y0 <= y < y1) / len(ys))
        shares.append(sum(1 for y in ys if y < band[0]) / len(ys))
        shares.append(sum(1 for y in ys if y >= band[1]) / len(ys))
        print(f"{reader.unit_label(unit):14s} " + " ".join(f"{100 * share:7.1f}%" for share in shares))
    print()

    # connections of each lane outside it
    print("connections of each lane: driver-to-load pairs, by the unit at the other end, with their")
    print("median and largest distance (um, Manhattan); clock nets left out")
    groups = ["register file", "line buffer", "ports", "other lanes", "shared"]
    pairs = {}

    def other_end(lane, unit):
        kind, number = unit
        if kind == "regfile":
            return "register file"
        if kind == "linebuf" and number == lane:
            return "line buffer"
        if kind == "port" and number == lane:
            return "ports"
        if kind == "lane" and number != lane:
            return "other lanes"
        if kind == "shared":
            return "shared"
        return None

    def unit_of(inst, pin):
        if inst == "PIN":
            unit = reader.port_unit(pin)
            return ("port", unit[1]) if unit and unit[0] == "lane" else None
        if inst in units:
            return units[inst] if inst not in clock else None
        return reader.named_unit(inst)

    def point(inst, pin):
        if inst == "PIN":
            return layout.pins[pin]["place"]
        return centre(layout, masters, layout.components[inst])

    for net, loads in connectivity.loads.items():
        if net in layout.clock_nets or net not in connectivity.driver:
            continue
        driver = connectivity.driver[net]
        driver_unit = unit_of(*driver)
        if driver_unit is None:
            continue
        for load in loads:
            load_unit = unit_of(*load)
            if load_unit is None or load_unit == driver_unit:
                continue
            for lane_unit, far in ((driver_unit, load_unit), (load_unit, driver_unit)):
                if lane_unit[0] != "lane":
                    continue
                group = other_end(lane_unit[1], far)
                if group:
                    (x0, y0), (x1, y1) = point(*driver), point(*load)
                    pairs.setdefault((lane_unit[1], group), []).append(um(abs(x0 - x1) + abs(y0 - y1)))
    header = f"{'lane':6s} " + " ".join(f"{group:>21s}" for group in groups)
    print(header)
    print("-" * len(header))
    for lane in range(4):
        cells = []
        for group in groups:
            lengths = sorted(pairs.get((lane, group), []))
            if lengths:
                cells.append(f"{len(lengths):5d} {lengths[len(lengths) // 2]:6.0f} {lengths[-1]:6.0f}")
            else:
                cells.append(f"{0:5d} {'-':>6s} {'-':>6s}")
        print(f"lane {lane} " + " ".join(f"{cell:>21s}" for cell in cells))
    print()

    if not arguments.regions:
        print("loop regions: not read (no --regions)")
        return 0

    # error-loop regions of the placed layout, and where their cells sit
    placed = reader.read_def(arguments.regions, masters, nets=False)
    loops = sorted(name for name in placed.regions if name.startswith("loop_"))
    if not loops:
        reader.fail("unit_extents", f"{arguments.regions} holds no loop regions")
    print(f"error-loop regions of {arguments.regions}")
    header = (f"{'region':8s} {'cells':>6s}  {'x range':>17s}  {'y range':>17s}  {'centre y':>8s}  "
              f"{'strip of the centre':19s} {'own strip':10s}")
    print(header)
    print("-" * len(header))
    for name in loops:
        members = [component for component in placed.components.values() if component.region == name]
        x0 = min(box[0] for box in placed.regions[name]["boxes"]) - core[0]
        y0 = min(box[1] for box in placed.regions[name]["boxes"]) - core[1]
        x1 = max(box[2] for box in placed.regions[name]["boxes"]) - core[0]
        y1 = max(box[3] for box in placed.regions[name]["boxes"]) - core[1]
        middle = (y0 + y1) / 2 + core[1]
        found = next((strip for strip in STRIPS if strips[strip][0] <= middle < strips[strip][1]), "-")
        print(f"{name:8s} {len(members):6d}  {um(x0):7.1f} to {um(x1):7.1f}  {um(y0):7.1f} to {um(y1):7.1f}  "
              f"{um(middle - core[1]):8.1f}  {found:19s} lane{name.split('_')[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
