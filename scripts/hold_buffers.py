#!/usr/bin/env python3
# ------------------------------------------------------------------
# hold_buffers.py: cells of the routed repair by place and cause
# ------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader as reader

BUFFER = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
FALLING = re.compile(r"\$_(S?DFFE?|ALDFF)_N")
SCAN_DATA = "SCD"
SCAN_ENABLE = "SCE"

# name that the repair gives its hold buffers
HOLD_PREFIX = "hold"

PLACES = ["south channel", "north channel", "south corridor A", "south corridor B", "north corridor A",
          "north corridor B", "south row ends", "north row ends", "middle band"]


def fail(text):
    reader.fail("hold_buffers", text)


# ------------------------------------------------------------------
# Floorplan from the SRAM rows
# ------------------------------------------------------------------

class Floorplan:
    def __init__(self, layout, masters):
        srams = [layout.box(component, masters) for component in layout.components.values()
                 if reader.SRAM.match(component.master)]
        if len(srams) != 12:
            fail(f"{layout.path} places {len(srams)} SRAMs, not 12")
        rows = sorted({box[1] for box in srams})
        banks = sorted({box[0] for box in srams})
        if len(rows) != 4 or len(banks) != 3:
            fail(f"the SRAMs stand in {len(rows)} rows and {len(banks)} columns, not 4 and 3")
        height = srams[0][3] - srams[0][1]
        width = srams[0][2] - srams[0][0]
        self.rows = rows
        self.height = height
        self.channels = {"south": (rows[0] + height, rows[1]), "north": (rows[2] + height, rows[3])}
        self.bands = {"south": (rows[0], rows[1] + height), "north": (rows[2], rows[3] + height)}
        self.band = (rows[1] + height, rows[2])
        self.corridors = {"A": (banks[0] + width, banks[1]), "B": (banks[1] + width, banks[2])}
        self.row_x = (banks[0], banks[2] + width)

    def place(self, x, y):
        if self.band[0] <= y < self.band[1]:
            return "middle band"
        for side, (y0, y1) in self.channels.items():
            if y0 <= y < y1:
                return f"{side} channel"
        for side, (y0, y1) in self.bands.items():
            if not y0 <= y < y1:
                continue
            for name, (x0, x1) in self.corridors.items():
                if x0 <= x < x1:
                    return f"{side} corridor {name}"
            if x < self.row_x[0] or x >= self.row_x[1]:
                return f"{side} row ends"
            return f"{side} over an SRAM"
        return "outside the core"


# ------------------------------------------------------------------
# What a repair cell serves
# ------------------------------------------------------------------

def is_buffer(layout, inst):
    return inst != "PIN" and BUFFER.match(layout.components[inst].master) is not None


def source(layout, connectivity, inst):
    """First driver ahead of the cell that is no buffer."""
    while True:
        nets = [net for pin, net in connectivity.inputs.get(inst, []) if net not in layout.clock_nets]
        if len(nets) != 1:
            fail(f"{inst} has {len(nets)} input nets, expected one")
        driver = connectivity.driver.get(nets[0])
        if driver is None:
            fail(f"net {nets[0]} has no driver")
        if not is_buffer(layout, driver[0]):
            return driver
        inst = driver[0]


def sinks(layout, connectivity, inst):
    """Loads behind the cell through buffers."""
    found = []
    stack = [inst]
    while stack:
        current = stack.pop()
        for net in connectivity.outputs.get(current, []):
            for load in connectivity.loads.get(net, []):
                if is_buffer(layout, load[0]):
                    stack.append(load[0])
                else:
                    found.append(load)
    return found


def describe(layout, masters, point):
    inst, pin = point
    if inst == "PIN":
        return "port"
    component = layout.components[inst]
    if reader.SRAM.match(component.master):
        return "SRAM"
    if masters[component.master].is_register():
        return "register"
    return "logic"


def cause(layout, masters, units, start, ends):
    """Class of a repair cell from its source and its loads."""
    start_kind = describe(layout, masters, start)
    kinds = [(describe(layout, masters, end), end) for end in ends]
    if not kinds:
        return "no load"
    if any(kind == "SRAM" for kind, end in kinds):
        return "SRAM inputs"
    scan = [end for kind, end in kinds
            if (kind == "register" and end[1] == SCAN_DATA) or (kind == "port" and end[1].startswith("scan_out"))]
    if len(scan) == len(kinds):
        return "scan path, register to register" if start_kind != "port" else "scan path from scan_in"
    data = [(kind, end) for kind, end in kinds if not (kind == "register" and end[1] == SCAN_DATA)]
    if all(kind == "port" for kind, end in data):
        return "output ports"
    if any(kind == "register" and end[1] == "RESET_B" for kind, end in data):
        return "resets"
    if any(kind == "register" and end[1] == SCAN_ENABLE for kind, end in data):
        return "scan enable"
    if start_kind == "SRAM":
        return "line-buffer capture from the SRAM"
    if start_kind == "port":
        return "input ports"
    targets = {units.get(end[0], ("shared", None))[0] for kind, end in data if kind != "port"}
    edge = "falling-edge" if start_kind == "register" and FALLING.search(start[0]) else "rising-edge"
    if targets == {"regfile"}:
        return f"register file data, {edge} launch"
    if targets <= {"lane"}:
        return f"lane data, {edge} launch"
    if targets <= {"linebuf"}:
        return f"line-buffer data, {edge} launch"
    return f"other data, {edge} launch"


# ------------------------------------------------------------------
# Free sites of the pin channels
# ------------------------------------------------------------------

def free_sites(layout, masters, span):
    """Sites of the rows within the span, and those that cells other than
    fillers cover."""
    y0, y1 = span
    rows = [row for row in layout.rows if y0 <= row[2] and row[2] + layout.row_height <= y1]
    if not rows:
        fail(f"no rows between y = {y0} and {y1}")
    site_width = rows[0][5]
    total = sum(row[4] for row in rows)
    taken = 0
    row_spans = collections.defaultdict(list)
    for row in rows:
        row_spans[row[2]].append((row[1], row[1] + row[4] * row[5]))
    for component in layout.components.values():
        if reader.FILLER.match(component.master) or reader.SRAM.match(component.master):
            continue
        if component.y not in row_spans:
            continue
        x0, y_low, x1, y_high = layout.box(component, masters)
        for start, end in row_spans[component.y]:
            covered = min(x1, end) - max(x0, start)
            if covered > 0:
                taken += covered // site_width
    return len({row[2] for row in rows}), total, taken, site_width


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def table(title, rows, columns):
    print(title)
    width = max(len(row[0]) for row in rows + [("",)])
    header = f"{'':{width}s} " + " ".join(f"{column:>9s}" for column in columns)
    print(header)
    print("-" * len(header))
    for row in rows:
        print(f"{row[0]:{width}s} " + " ".join(f"{value:>9}" for value in row[1:]))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF of the routed layout before the repair")
    parser.add_argument("--after", required=True, help="DEF of the routed layout after the repair")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--run", required=True, help="run and commit that made the layouts")
    parser.add_argument("--endpoints", help="file for the pins behind the added buffers (scripts/hold_paths.tcl)")
    arguments = parser.parse_args()

    masters = reader.read_lefs(arguments.lef)
    before = reader.read_def(arguments.before, masters, nets=False)
    after = reader.read_def(arguments.after, masters)
    connectivity = reader.Connectivity(after, masters)
    units, clock = reader.assign_units(after, masters, connectivity)
    floorplan = Floorplan(after, masters)
    um = after.micron

    # cells that the repair added, removed, resized and moved
    cells = {name for name, component in after.components.items() if not reader.FILLER.match(component.master)}
    old = {name for name, component in before.components.items() if not reader.FILLER.match(component.master)}
    added = sorted(cells - old)
    removed = sorted(old - cells)
    resized = sum(1 for name in cells & old if after.components[name].master != before.components[name].master)
    moved = sum(1 for name in cells & old
                if (after.components[name].x, after.components[name].y) !=
                (before.components[name].x, before.components[name].y))
    # A repair that found nothing to do adds and removes nothing. Cells
    # removed with none added mean that the two files are swapped.
    if removed and not added:
        fail(f"{arguments.after} holds no cell that {arguments.before} lacks but lacks {len(removed)} of its cells; are the files in order?")

    prefixes = collections.Counter(re.sub(r"\d+$", "", name) for name in added)
    print(f"routed repair of {arguments.run}: {arguments.before} -> {arguments.after}")
    print(f"cells added {len(added)} ({', '.join(f'{count} {prefix}' for prefix, count in prefixes.most_common())}), "
          f"removed {len(removed)}, resized {resized}, moved {moved}")
    masters_added = collections.Counter(after.components[name].master for name in added)
    print("added by master: " + ", ".join(f"{master} {count}" for master, count in masters_added.most_common()))
    area = {name: masters[after.components[name].master].width * masters[after.components[name].master].height
            for name in cells if not reader.SRAM.match(after.components[name].master)}
    added_area = sum(area[name] for name in added)
    print(f"area added {added_area:,.0f} um2, {100.0 * added_area / sum(area.values()):.2f}% of the cell area "
          f"after the repair")
    print()

    # place and cause of each added cell
    by_place = collections.Counter()
    by_cause = collections.Counter()
    both = collections.Counter()
    lanes = collections.Counter()
    endpoints = set()
    for name in added:
        x0, y0, x1, y1 = after.box(after.components[name], masters)
        place = floorplan.place((x0 + x1) / 2, (y0 + y1) / 2)
        if name in clock:
            reason = "clock net"
        elif not BUFFER.match(after.components[name].master):
            reason = "not a buffer"
        else:
            start = source(after, connectivity, name)
            ends = sinks(after, connectivity, name)
            reason = cause(after, masters, units, start, ends)
            if name.startswith(HOLD_PREFIX):
                endpoints.update(f"{inst}/{pin}" for inst, pin in ends if inst != "PIN")
        by_place[place] += 1
        by_cause[reason] += 1
        both[(reason, place)] += 1
        lanes[(reason, reader.unit_label(units.get(name, ("shared", None))))] += 1
    places = [place for place in PLACES if by_place[place]] + sorted(set(by_place) - set(PLACES))
    causes = [reason for reason, count in by_cause.most_common()]

    print("added cells by place; channels run between the two SRAM rows of a band, corridors and row ends")
    print("lie beside the rows of the band, and the middle band lies between the inner rows")
    print()
    short = {place: place.replace("corridor ", "").replace(" channel", " ch").replace("south ", "S ")
             .replace("north ", "N ").replace("middle band", "band").replace(" row ends", " ends")
             for place in places}
    rows = [(reason,) + tuple(both[(reason, place)] for place in places) + (by_cause[reason],) for reason in causes]
    rows.append(("all",) + tuple(by_place[place] for place in places) + (len(added),))
    table("added cells by cause and place (S, N: south, north; ch: channel; A, B: corridors)",
          rows, [short[place] for place in places] + ["all"])

    unit_names = sorted({unit for reason, unit in lanes})
    rows = [(reason,) + tuple(lanes[(reason, unit)] for unit in unit_names) for reason in causes]
    table("added cells by cause and the unit of their net", rows, unit_names)

    # Free sites of each pin channel, and of the corridors and ends of the
    # band's outer row, which join the channel's fence.
    rows = []
    for side in ("south", "north"):
        outer = floorplan.rows[0] if side == "south" else floorplan.rows[3]
        for label, span in ((f"{side} channel", floorplan.channels[side]),
                            (f"{side} outer row gaps", (outer, outer + floorplan.height))):
            count, total, taken, site_width = free_sites(after, masters, span)
            site_area = um(site_width) * um(after.row_height)
            free = total - taken
            rows.append((label, count, total, taken, free, f"{free * site_area:,.0f}",
                         f"{100.0 * free / total:.1f}%"))
    table("free sites: sites of the rows not covered by cells other than fillers",
          rows, ["rows", "sites", "taken", "free", "free um2", "free"])

    # cells of every kind in the channels and the outer rows' gaps
    kinds = ["line buffers", "lanes", "clock tree", "other"]
    counts = collections.Counter()
    for name, unit in units.items():
        x0, y0, x1, y1 = after.box(after.components[name], masters)
        place = floorplan.place((x0 + x1) / 2, (y0 + y1) / 2)
        if "channel" in place:
            area = place
        elif "corridor" in place or "ends" in place:
            area = place.split()[0] + " outer row gaps"
        else:
            continue
        if name in clock:
            kind = "clock tree"
        else:
            kind = {"linebuf": "line buffers", "lane": "lanes"}.get(unit[0], "other")
        counts[(area, kind)] += 1
    areas = ["south channel", "south outer row gaps", "north channel", "north outer row gaps"]
    table("cells in the channels and the outer rows' gaps, by kind (unnamed cells by the registers they feed)",
          [(area,) + tuple(counts[(area, kind)] for kind in kinds) for area in areas], kinds)

    if arguments.endpoints:
        with open(arguments.endpoints, "w") as handle:
            handle.write("".join(f"{pin}\n" for pin in sorted(endpoints)))
        print(f"wrote {len(endpoints)} endpoints behind the added {HOLD_PREFIX} buffers to {arguments.endpoints}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
