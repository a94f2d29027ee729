# ------------------------------------------------------------------
# layout_reader.py: DEF, LEF and unit reading for layout reports
# ------------------------------------------------------------------

import re
import sys

FILLER = re.compile(r"^sg13g2_(fill|decap)_\d+$")
SRAM = re.compile(r"^RM_IHPSG13_")

# Units by instance name. Registers and clock gates keep their module's
# name through synthesis, and the rest take a unit from their connections.
NAMED_UNITS = [
    (re.compile(r"^gen_lane\[(\d+)\]\.u_lane\.u_linebuf\."), "linebuf"),
    (re.compile(r"^gen_lane\[(\d+)\]\.u_lane\."), "lane"),
    (re.compile(r"^u_regfile\."), "regfile"),
    (re.compile(r"^u_regport\."), "regport"),
    (re.compile(r"^u_reg_reset_sync\."), "regport"),
]

# Ports by lane: the bits of a lane's bus, or the lane's own bit
PORT_LANE_BITS = {"pix_data": 36, "drop_code": 16, "pix_valid": 1, "pix_ready": 1,
                  "drop_valid": 1, "drop_ready": 1}

ORIENT_SWAPS = {"E", "W", "FE", "FW"}


def fail(script, text):
    sys.exit(f"{script}: {text}")


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

class Master:
    __slots__ = ("name", "width", "height", "kind", "pins")

    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.kind = None
        self.pins = {}

    def is_register(self):
        return "CLK" in self.pins or "A_CLK" in self.pins


def read_lefs(paths):
    """Masters of the LEF files: size in microns, class, pin direction and use."""
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            fail("layout_reader", f"LEF {path} cannot be read: {error}")
        macro = None
        pin = None
        with handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = Master(words[1])
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro.kind = words[1]
                elif words[0] == "SIZE" and pin is None:
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    macro.pins[pin] = ["INPUT", "SIGNAL"]
                elif pin is not None and words[0] == "DIRECTION":
                    macro.pins[pin][0] = words[1]
                elif pin is not None and words[0] == "USE":
                    macro.pins[pin][1] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
    if not any(master.width for master in masters.values()):
        fail("layout_reader", "no macro with a size in " + " ".join(paths))
    return masters


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "status", "region")

    def __init__(self, name, master, x, y, orient, status, region):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.status = status
        self.region = region


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.clock_nets = set()
        self.regions = {}
        self.blockages = []

    def micron(self, value):
        return value / self.units

    def core(self):
        """Core box from the rows, in database units."""
        x0 = min(row[1] for row in self.rows)
        y0 = min(row[2] for row in self.rows)
        x1 = max(row[1] + row[4] * row[5] for row in self.rows)
        y1 = max(row[2] for row in self.rows) + self.row_height
        return (x0, y0, x1, y1)

    def box(self, component, masters):
        master = masters[component.master]
        width = round(master.width * self.units)
        height = round(master.height * self.units)
        if component.orient in ORIENT_SWAPS:
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)


def numbers(words):
    return [int(word) for word in words if re.fullmatch(r"-?\d+", word)]


def read_def(path, masters, nets=True):
    """Die, rows, components, pins, regions, placement blockages and the
    connections of every net, without the wiring."""
    layout = Layout(path)
    try:
        handle = open(path)
    except OSError as error:
        fail("layout_reader", f"DEF {path} cannot be read: {error}")
    section = None
    statement = []
    net = None
    header = False
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout.units = int(words[3])
                elif words[0] == "DIEAREA":
                    values = numbers(words)
                    layout.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif words[0] == "ROW":
                    layout.rows.append((words[1], int(words[3]), int(words[4]), words[5],
                                        int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "REGIONS", "BLOCKAGES"):
                    section = words[0]
                    statement = []
                    net = None
                elif words[0] == "SPECIALNETS":
                    section = "SPECIALNETS"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "SPECIALNETS":
                continue
            if section == "NETS":
                if not nets:
                    continue
                if words[0] == "-" and not header and net is None:
                    net = plain(words[1])
                    layout.nets[net] = []
                    header = True
                    words = words[2:]
                if header:
                    index = 0
                    while index < len(words):
                        word = words[index]
                        if word == "(":
                            layout.nets[net].append((plain(words[index + 1]), words[index + 2]))
                            index += 4
                            continue
                        if word == "USE" and index + 1 < len(words) and words[index + 1] == "CLOCK":
                            layout.clock_nets.add(net)
                        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                            header = False
                            break
                        if word == ";":
                            header = False
                            net = None
                            break
                        index += 1
                    continue
                if words[-1] == ";":
                    net = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            parse_statement(layout, section, statement)
            statement = []
    if layout.units is None or layout.die is None or not layout.rows or not layout.components:
        fail("layout_reader", f"{path} lacks units, die, rows or components")
    if nets and not layout.nets:
        fail("layout_reader", f"{path} holds no nets")
    unknown = {component.master for component in layout.components.values()} - set(masters)
    if unknown:
        fail("layout_reader", f"{path} places masters that no LEF gives: {' '.join(sorted(unknown)[:5])}")
    site_heights = {row[2] for row in layout.rows}
    steps = sorted(site_heights)
    layout.row_height = min(b - a for a, b in zip(steps, steps[1:]))
    return layout


def parse_statement(layout, section, words):
    if words[0] != "-":
        return
    name = plain(words[1])
    if section == "COMPONENTS":
        place = None
        region = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5], word)
            elif word == "REGION":
                region = words[index + 1]
        if place is None:
            fail("layout_reader", f"{layout.path}: component {name} is not placed")
        layout.components[name] = Component(name, words[2], place[0], place[1], place[2], place[3], region)
    elif section == "PINS":
        pin = {"net": None, "direction": None, "place": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = plain(words[index + 1])
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word in ("PLACED", "FIXED"):
                pin["place"] = (int(words[index + 2]), int(words[index + 3]))
        layout.pins[name] = pin
    elif section == "REGIONS":
        values = numbers(words[2:])
        boxes = [tuple(values[index:index + 4]) for index in range(0, len(values) - 3, 4)]
        boxes = [(min(a, c), min(b, d), max(a, c), max(b, d)) for a, b, c, d in boxes]
        kind = words[words.index("TYPE") + 1] if "TYPE" in words else None
        layout.regions[name] = {"boxes": boxes, "type": kind}
    elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
        values = numbers(words)
        layout.blockages.append({"box": tuple(values[-4:]), "soft": "SOFT" in words or "PARTIAL" in words})


# ------------------------------------------------------------------
# Units
# ------------------------------------------------------------------

def named_unit(name):
    """Unit of an instance from its name: (kind, lane) or None."""
    for pattern, kind in NAMED_UNITS:
        found = pattern.match(name)
        if found:
            lane = int(found.group(1)) if found.groups() else None
            return (kind, lane)
    return None


def port_unit(name):
    found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if found and found.group(1) in PORT_LANE_BITS:
        return ("lane", int(found.group(2)) // PORT_LANE_BITS[found.group(1)])
    if name.startswith("reg_"):
        return ("regport", None)
    return None


class Connectivity:
    """Drivers and loads of every net, by pin direction from the LEF."""

    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.driver = {}
        self.loads = {}
        self.outputs = {}
        self.inputs = {}
        for net, connections in layout.nets.items():
            loads = []
            for inst, pin in connections:
                if inst == "PIN":
                    direction = layout.pins.get(pin, {}).get("direction")
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        loads.append(("PIN", pin))
                    continue
                component = layout.components.get(inst)
                if component is None:
                    fail("layout_reader", f"net {net} connects {inst}, which is not placed")
                entry = masters[component.master].pins.get(pin)
                if entry is None:
                    fail("layout_reader", f"net {net} connects {inst}/{pin}, which {component.master} lacks")
                if entry[1] in ("POWER", "GROUND"):
                    continue
                if entry[0] == "OUTPUT":
                    self.driver[net] = (inst, pin)
                    self.outputs.setdefault(inst, []).append(net)
                else:
                    loads.append((inst, pin))
                    self.inputs.setdefault(inst, []).append((pin, net))
            self.loads[net] = loads


def assign_units(layout, masters, connectivity):
    """Unit of every placed cell but fillers and SRAMs.

    Named cells take the unit of their name. A cell driving a clock net is
    part of the clock tree. Every other cell takes the unit of the named
    cells and ports that its outputs reach through unnamed logic, or, where
    those lie in several units, of the named cells that its inputs come
    from through unnamed logic, if that is one of them. Cells left between
    units are shared."""
    kinds = []
    index_of = {}
    for kind in [("lane", lane) for lane in range(8)] + [("linebuf", lane) for lane in range(8)] + \
            [("regfile", None), ("regport", None)]:
        index_of[kind] = len(kinds)
        kinds.append(kind)

    names = {}
    clock = set()
    free = []
    for name, component in layout.components.items():
        master = masters[component.master]
        if FILLER.match(master.name):
            continue
        if any(net in layout.clock_nets for net in connectivity.outputs.get(name, [])):
            clock.add(name)
        unit = named_unit(name)
        if unit is not None:
            names[name] = 1 << index_of[unit]
        elif master.is_register():
            names[name] = 0
        else:
            free.append(name)

    def endpoint_mask(inst, pin):
        if inst == "PIN":
            unit = port_unit(pin)
            return 1 << index_of[unit] if unit else 0
        return names.get(inst)

    # forward: units reached by the outputs, in reverse order of depth
    forward = {}
    for start in free:
        if start in forward:
            continue
        stack = [(start, False)]
        while stack:
            inst, done = stack.pop()
            if done:
                mask = 0
                for net in connectivity.outputs.get(inst, []):
                    if net in layout.clock_nets:
                        continue
                    for load, pin in connectivity.loads.get(net, []):
                        known = endpoint_mask(load, pin)
                        mask |= known if known is not None else forward.get(load, 0)
                forward[inst] = mask
                continue
            if inst in forward:
                continue
            forward[inst] = 0
            stack.append((inst, True))
            for net in connectivity.outputs.get(inst, []):
                if net in layout.clock_nets:
                    continue
                for load, pin in connectivity.loads.get(net, []):
                    if load != "PIN" and load not in names and load not in forward:
                        stack.append((load, False))

    # backward: units that feed the inputs
    backward = {}
    for start in free:
        if start in backward:
            continue
        stack = [(start, False)]
        while stack:
            inst, done = stack.pop()
            if done:
                mask = 0
                for pin, net in connectivity.inputs.get(inst, []):
                    source = connectivity.driver.get(net)
                    if source is None:
                        continue
                    known = endpoint_mask(*source)
                    mask |= known if known is not None else backward.get(source[0], 0)
                backward[inst] = mask
                continue
            if inst in backward:
                continue
            backward[inst] = 0
            stack.append((inst, True))
            for pin, net in connectivity.inputs.get(inst, []):
                source = connectivity.driver.get(net)
                if source and source[0] != "PIN" and source[0] not in names and source[0] not in backward:
                    stack.append((source[0], False))

    units = {}
    for name, mask in names.items():
        if SRAM.match(layout.components[name].master):
            continue
        units[name] = kinds[mask.bit_length() - 1] if mask else ("shared", None)
    for name in free:
        mask = forward[name]
        if mask and mask & (mask - 1):
            back = backward[name]
            if back and not back & (back - 1) and back & mask:
                mask = back
        units[name] = kinds[mask.bit_length() - 1] if mask and not mask & (mask - 1) else ("shared", None)
    return units, clock


def strips(layout, masters, order):
    """Strips of the middle band between the inner SRAM rows, south to
    north, in database units: name, y0, y1."""
    rows = sorted({component.y for component in layout.components.values() if SRAM.match(component.master)})
    if len(rows) != 4:
        fail("layout_reader", f"the SRAMs stand in {len(rows)} rows, not in four")
    sram = next(masters[c.master] for c in layout.components.values() if SRAM.match(c.master))
    band_y0 = rows[1] + round(sram.height * layout.units)
    band_y1 = rows[2]
    height = (band_y1 - band_y0) / len(order)
    return [(name, band_y0 + index * height, band_y0 + (index + 1) * height) for index, name in enumerate(order)]


def unit_label(unit):
    kind, lane = unit
    return {"lane": f"lane {lane}", "linebuf": f"line buffer {lane}", "regfile": "register file",
            "regport": "register port", "shared": "shared"}.get(kind, kind)
