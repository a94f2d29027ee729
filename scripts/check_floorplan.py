#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py: placed layout against floorplan and scan targets
# ------------------------------------------------------------------

import argparse
import collections
import os
import re
import subprocess
import sys

# ------------------------------------------------------------------
# Targets of the specification
# ------------------------------------------------------------------

UTILIZATION_PCT = 62.0
UTILIZATION_TOLERANCE = 4.0
DIE_MAX_MM2 = 7.0
ASPECT = 1.3
ASPECT_TOLERANCE = 0.05
CHANNEL_DENSITY_TOLERANCE = 5.0
CHAIN_LENGTH_TOLERANCE = 1.05
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"

ORIENT_FLIPS_Y = {"N": False, "FN": False, "S": True, "FS": True}
DEF_ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}

failures = []


def fail(text):
    failures.append(text)
    print("FAIL  " + text)


def note(text):
    print("      " + text)


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------

SETTINGS_SCRIPT = r"""
source flow/config.tcl
dict for {lane spec} $floorplan::rows { puts "row $lane $spec" }
puts "banks $floorplan::banks"
puts "halo $floorplan::halo"
puts "channel_density $floorplan::channel_density"
puts "strips $floorplan::strips"
puts "signal_layers [split $layout::signal_layers -]"
puts "chains $scan::chains"
puts "max_length $scan::max_length"
puts "first_stage $scan::first_stage"
puts "scan_masters [lsort -unique [dict values $scan::swap]]"
puts "sram $kit::sram"
puts "site $kit::site"
puts "lefs $kit::tech_lef $kit::cell_lef $kit::sram_lef"
"""


def read_settings():
    run = subprocess.run(["tclsh"], input=SETTINGS_SCRIPT, capture_output=True, text=True, check=False)
    if run.returncode != 0:
        sys.exit("check_floorplan: the flow settings could not be read:\n" + run.stderr)
    settings = {"rows": {}}
    for line in run.stdout.splitlines():
        words = line.split()
        if words[0] == "row":
            settings["rows"][int(words[1])] = (words[2], int(words[3]), DEF_ORIENT.get(words[4], words[4]))
        elif words[0] in ("banks", "chains", "max_length"):
            settings[words[0]] = int(words[1])
        elif words[0] in ("halo", "channel_density"):
            settings[words[0]] = float(words[1])
        elif words[0] in ("first_stage", "sram", "site"):
            settings[words[0]] = words[1]
        else:
            settings[words[0]] = words[1:]
    return settings


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        macro = None
        pin = None
        site = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = {"size": None, "pins": {}}
                masters[words[1]] = macro
            elif words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and site is not None and macro is None:
                sites[site] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) == 2 and site == words[1]:
                site = None
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "ys": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["ys"].append((float(words[2]) + float(words[4])) / 2)
            elif words[0] == "END" and pin is not None and len(words) == 2:
                pin = None
    return masters, sites


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            if current:
                yield current
            current = []
        else:
            current.append(token)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"units": 1000, "rows": [], "components": {}, "pins": {}, "nets": {},
              "blockages": [], "special_layers": collections.Counter()}
    section = None
    body = []
    for line in text.splitlines():
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = words[0]
                body = []
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            for statement in statements(body):
                parse_statement(design, section, statement)
            section = None
            continue
        body.extend(words)
    return design


def parse_statement(design, section, words):
    if words[0] != "-":
        return
    if section == "COMPONENTS":
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        design["components"][words[1]] = {"master": words[2], "place": place}
    elif section == "PINS":
        pin = {"net": None, "direction": None, "layers": [], "place": None, "special": "SPECIAL" in words}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED"):
                pin["place"] = (int(words[index + 2]), int(words[index + 3]))
        design["pins"][words[1]] = pin
    elif section == "NETS":
        connections = []
        layers = set()
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                layers.add(words[position + 1])
        design["nets"][words[1]] = {"connections": connections, "layers": layers}
    elif section == "SPECIALNETS":
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                design["special_layers"][words[position + 1]] += 1
    elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        partial = None
        if "PARTIAL" in words:
            partial = float(words[words.index("PARTIAL") + 1])
            numbers = numbers[1:] if float(numbers[0]) == partial else numbers
        box = (numbers[-4], numbers[-3], numbers[-2], numbers[-1])
        design["blockages"].append({"box": box, "soft": "SOFT" in words, "partial": partial})


# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------

def cell_box(design, masters, name):
    component = design["components"][name]
    width, height = masters[component["master"]]["size"]
    units = design["units"]
    x, y, orient = component["place"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0) * max(height, 0)


def clip(box, core):
    return (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def check_outline(design, masters, settings):
    units = design["units"]
    die = design["die"]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    area = width * height / 1e6
    aspect = width / height
    note(f"die {width:.2f} x {height:.2f} um, {area:.3f} mm2, aspect {aspect:.3f}")
    if area > DIE_MAX_MM2:
        fail(f"die of {area:.3f} mm2 exceeds {DIE_MAX_MM2} mm2")
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        fail(f"aspect {aspect:.3f} is not about {ASPECT}:1")

    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[3] * row[4] for row in rows), max(row[1] for row in rows))
    site_height = round(settings["site_height"] * units)
    core = (core[0], core[1], core[2], core[3] + site_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    cells = 0
    macros = 0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            fail(f"{plain(name)} is of {component['master']}, which no LEF holds")
            continue
        if component["place"] is None:
            fail(f"{plain(name)} is not placed")
            continue
        if re.match(r"sg13g2_(fill|decap)", component["master"]):
            continue
        area = master["size"][0] * master["size"][1] * units * units
        if component["master"] == settings["sram"]:
            macros += area
        else:
            cells += area
    utilization = 100.0 * (cells + macros) / core_area
    note(f"core {(core[2] - core[0]) / units:.2f} x {(core[3] - core[1]) / units:.2f} um, "
         f"cells {cells / units / units / 1e6:.3f} mm2, macros {macros / units / units / 1e6:.3f} mm2, "
         f"utilization {utilization:.1f}%")
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE:
        fail(f"utilization {utilization:.1f}% is not about {UTILIZATION_PCT}%")
    return core


def pin_side(master, orient):
    ys = [y for pin in master["pins"].values() if pin["use"] == "SIGNAL" for y in pin["ys"]]
    low = sum(ys) / len(ys) < master["size"][1] / 2
    return "south" if low != ORIENT_FLIPS_Y[orient] else "north"


def check_macros(design, masters, settings, core):
    srams = {}
    for name, component in design["components"].items():
        if component["master"] != settings["sram"]:
            continue
        found = re.search(r"gen_lane\\?\[(\d+)\\?\].*gen_bank\\?\[(\d+)\\?\]", name)
        if not found:
            fail(f"SRAM {plain(name)} names no lane and bank")
            continue
        srams[(int(found.group(1)), int(found.group(2)))] = name
    expected = len(settings["rows"]) * settings["banks"]
    note(f"{len(srams)} SRAMs of {settings['sram']}")
    if len(srams) != expected:
        fail(f"{len(srams)} SRAMs found, {expected} expected")
        return {}

    master = masters[settings["sram"]]
    boxes = {}
    for (lane, bank), name in sorted(srams.items()):
        band, order, orient = settings["rows"][lane]
        component = design["components"][name]
        box = cell_box(design, masters, name)
        boxes[(lane, bank)] = (box, pin_side(master, component["place"][2]), name)
        if component["place"][2] != orient:
            fail(f"SRAM {plain(name)} stands {component['place'][2]}, its row wants {orient}")
        edge = core[1] if band == "south" else core[3]
        touches = box[1] == edge if band == "south" else box[3] == edge
        if (order == 0) != touches:
            fail(f"SRAM {plain(name)} is {'not ' if order == 0 else ''}against the {band} core edge")
        faces = "north" if (band == "south") == (order == 0) else "south"
        if boxes[(lane, bank)][1] != faces:
            fail(f"SRAM {plain(name)} has its pins to the {boxes[(lane, bank)][1]}, not into its channel")

    lanes = sorted(settings["rows"])
    for lane in lanes:
        ys = {boxes[(lane, bank)][0][1] for bank in range(settings["banks"])}
        if len(ys) != 1:
            fail(f"the SRAMs of lane {lane} stand in more than one row")
        xs = [boxes[(lane, bank)][0][0] for bank in range(settings["banks"])]
        if xs != sorted(xs):
            fail(f"the banks of lane {lane} are out of order from west to east")
    for bank in range(settings["banks"]):
        if len({boxes[(lane, bank)][0][0] for lane in lanes}) != 1:
            fail(f"bank {bank} does not share one x in every row")
    order = sorted(lanes, key=lambda lane: boxes[(lane, 0)][0][1])
    wanted = sorted(lanes, key=lambda lane: (settings["rows"][lane][0] == "north",
                                             settings["rows"][lane][1] if settings["rows"][lane][0] == "south"
                                             else -settings["rows"][lane][1]))
    if order != wanted:
        fail(f"rows stand south to north as lanes {order}, not {wanted}")
    return boxes


def check_keepouts(design, masters, settings, core, boxes):
    units = design["units"]
    halo = round(settings["halo"] * units)
    hard = [blockage["box"] for blockage in design["blockages"]
            if not blockage["soft"] and blockage["partial"] is None]
    limits = [blockage for blockage in design["blockages"] if blockage["soft"] or blockage["partial"] is not None]
    missing = 0
    for box, side, name in boxes.values():
        strips = [(box[0] - halo, box[1], box[0], box[3]), (box[2], box[1], box[2] + halo, box[3])]
        if side == "north":
            strips.append((box[0] - halo, box[1] - halo, box[2] + halo, box[1]))
        else:
            strips.append((box[0] - halo, box[3], box[2] + halo, box[3] + halo))
        for strip in strips:
            strip = clip(strip, core)
            if strip[2] <= strip[0] or strip[3] <= strip[1]:
                continue
            if not any(covers(blockage, strip) for blockage in hard):
                missing += 1
                fail(f"no {settings['halo']} um keep-out along an edge without pins of {plain(name)}")
    note(f"{len(hard)} hard keep-outs, {len(limits)} channel limits")

    cells = [(cell_box(design, masters, name), component["master"]) for name, component in design["components"].items()
             if component["master"] != settings["sram"] and component["place"] is not None]
    for box, blocked in ((box, blocked) for blocked in hard for box, master in cells if overlap(box, blocked)):
        fail(f"a cell lies in a keep-out at {box[0] / units:.2f}, {box[1] / units:.2f} um")
        break

    # the pin channel of each band lies between its two rows
    for band in ("south", "north"):
        rows = sorted({box[1] for box, side, name in boxes.values()
                       if (box[1] < (core[1] + core[3]) / 2) == (band == "south")})
        if len(rows) != 2:
            fail(f"the {band} band has {len(rows)} rows of SRAMs")
            continue
        height = next(iter(boxes.values()))[0][3] - next(iter(boxes.values()))[0][1]
        x0 = min(box[0] for box, side, name in boxes.values())
        x1 = max(box[2] for box, side, name in boxes.values())
        channel = (x0, rows[0] + height, x1, rows[1])
        if not any(covers(blockage["box"], channel) for blockage in limits):
            fail(f"the {band} pin channel has no density limit")
        area = sum(overlap(box, channel) for box, master in cells)
        density = 100.0 * area / ((channel[2] - channel[0]) * (channel[3] - channel[1]))
        note(f"{band} channel {(channel[3] - channel[1]) / units:.2f} um high, density {density:.1f}%")
        if density > settings["channel_density"] + CHANNEL_DENSITY_TOLERANCE:
            fail(f"the {band} pin channel is {density:.1f}% full, above about {settings['channel_density']}%")


def edge_of(design, point):
    die = design["die"]
    distances = {"west": point[0] - die[0], "east": die[2] - point[0],
                 "south": point[1] - die[1], "north": die[3] - point[1]}
    return min(distances, key=distances.get)


def check_pins(design, settings, core, boxes):
    units = design["units"]
    rules = [(r"pix_", {"west"}), (r"drop_", {"east"}), (r"reg_", {"north"}), (r"(clk|rst_n)$", {"north"}),
             (r"(scan_en|test_mode)$", {"north"}), (r"scan_(in|out)\[", {"west", "east", "north"})]
    xs = sorted({box[0] for box, side, name in boxes.values()})
    width = next(iter(boxes.values()))[0][2] - next(iter(boxes.values()))[0][0]
    corridors = {"A": (xs[0] + width, xs[1]), "B": (xs[1] + width, xs[2])}
    south_top = max(box[3] for box, side, name in boxes.values() if box[1] < (core[1] + core[3]) / 2)
    north_bottom = min(box[1] for box, side, name in boxes.values() if box[1] > (core[1] + core[3]) / 2)
    strip = (north_bottom - south_top) / len(settings["strips"])
    lanes = len([name for name in design["pins"] if name.startswith("pix_valid")])
    placed = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["special"] or pin["net"] in ("VDD", "VSS"):
            if set(pin["layers"]) != {SUPPLY_LAYER}:
                fail(f"supply pin {name} is on {sorted(set(pin['layers']))}, not on {SUPPLY_LAYER} alone")
            continue
        if pin["place"] is None:
            fail(f"pin {name} is not placed")
            continue
        placed += 1
        for layer in pin["layers"]:
            if layer not in SIGNAL_LAYERS:
                fail(f"pin {name} is on {layer}")
        side = edge_of(design, pin["place"])
        for pattern, sides in rules:
            if re.match(pattern, name):
                if side not in sides:
                    fail(f"pin {name} is on the {side} edge, not {'/'.join(sorted(sides))}")
                break
        else:
            fail(f"pin {name} has no edge in the pin plan")
        corridor = "A" if name.startswith("reg_") else "B" if name in ("clk", "rst_n") else None
        if corridor and not corridors[corridor][0] <= pin["place"][0] <= corridors[corridor][1]:
            fail(f"pin {name} is not over corridor {corridor}")
        found = re.match(r"(pix_valid|pix_ready|drop_valid|drop_ready|pix_data|drop_code)\[(\d+)\]", name)
        if found:
            bit = int(found.group(2))
            lane = bit // 36 if found.group(1) == "pix_data" else bit // 16 if found.group(1) == "drop_code" else bit
            index = settings["strips"].index(f"lane{lane}") if lane < lanes else -1
            if not south_top + index * strip <= pin["place"][1] <= south_top + (index + 1) * strip:
                fail(f"pin {name} lies outside the strip of lane {lane}")
    note(f"{placed} signal pins on their edges checked, corridors A and B at "
         f"{corridors['A'][0] / units:.1f} and {corridors['B'][0] / units:.1f} um")


def check_layers(design, settings):
    low, high = settings["signal_layers"]
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
        fail(f"signal layers {low}-{high} leave Metal1 to Metal5")
    used = set()
    for net in design["nets"].values():
        used |= net["layers"]
    for layer in sorted(used - set(SIGNAL_LAYERS)):
        fail(f"signal wires on {layer}")
    if design["special_layers"][CHIP_LAYER]:
        fail(f"the grid uses {CHIP_LAYER}, which belongs to the chip")
    note(f"signal layers {low} to {high}, routed on {sorted(used) or 'none yet'}, "
         f"grid on {sorted(design['special_layers'])}")


def check_scan(design, masters, settings):
    scan_masters = set(settings["scan_masters"])
    flops = {name for name, component in design["components"].items() if component["master"] in scan_masters}
    for name, component in design["components"].items():
        master = component["master"]
        if re.match(r"sg13g2_s?df", master) and master not in scan_masters:
            fail(f"flop {plain(name)} is a {master}, not a scan flop of the plan")
    note(f"{len(flops)} scan flops")

    # pin to net, and net to its pins, from the nets
    net_of = {}
    pins_of = {}
    for net_name, net in design["nets"].items():
        pins_of[net_name] = net["connections"]
        for inst, pin in net["connections"]:
            net_of[(inst, pin)] = net_name

    def direction(inst, pin):
        if inst == "PIN":
            return "OUTPUT" if design["pins"][pin]["direction"] == "INPUT" else "INPUT"
        return masters[design["components"][inst]["master"]]["pins"][pin]["direction"]

    def driver(net_name):
        for inst, pin in pins_of.get(net_name, []):
            if direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def clock_domain(inst):
        inverted = False
        net_name = net_of.get((inst, "CLK"))
        for _ in range(200):
            source = driver(net_name) if net_name else None
            if source is None:
                return None, None
            cell, pin = source
            if cell == "PIN":
                return pin, "fall" if inverted else "rise"
            master = design["components"][cell]["master"]
            if master.startswith("sg13g2_inv"):
                inverted = not inverted
                net_name = net_of.get((cell, "A"))
            elif master.startswith("sg13g2_buf") or master.startswith("sg13g2_dlygate"):
                net_name = net_of.get((cell, "A"))
            elif master == "sg13g2_slgcp_1":
                net_name = net_of.get((cell, "CLK"))
            else:
                return f"through {master}", None
        return None, None

    def next_stages(net_name):
        found = []
        seen = set()
        pending = [net_name]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in pins_of.get(current, []):
                if inst == "PIN":
                    if design["pins"][pin]["direction"] == "OUTPUT":
                        found.append(("PIN", pin))
                    continue
                master = design["components"][inst]["master"]
                if inst in flops and pin == "SCD":
                    found.append((inst, pin))
                elif (master.startswith("sg13g2_buf") or master.startswith("sg13g2_inv")) and pin == "A":
                    output = "X" if master.startswith("sg13g2_buf") else "Y"
                    if (inst, output) in net_of:
                        pending.append(net_of[(inst, output)])
        return found

    chains = {}
    stitched = set()
    for port in sorted(name for name in design["pins"] if name.startswith("scan_in[")):
        index = int(re.search(r"\[(\d+)\]", port).group(1))
        order = []
        current = next_stages(pin_net(design, port))
        while True:
            scan = [stage for stage in current if stage[0] in flops]
            outputs = [stage for stage in current if stage[0] == "PIN"]
            if len(scan) > 1:
                fail(f"chain {index} splits after {plain(order[-1]) if order else port}")
                break
            if scan:
                inst = scan[0][0]
                if inst in stitched:
                    fail(f"chain {index} runs into {plain(inst)} a second time")
                    break
                stitched.add(inst)
                order.append(inst)
                current = next_stages(net_of.get((inst, "Q"), ""))
                continue
            ends = [pin for cell, pin in outputs if pin.startswith("scan_out[")]
            if ends != [f"scan_out[{index}]"]:
                fail(f"chain {index} ends at {ends or 'no scan output'}, not at scan_out[{index}]")
            break
        chains[index] = order

    if len(chains) != settings["chains"]:
        fail(f"{len(chains)} chains, {settings['chains']} expected")
    unstitched = flops - stitched
    if unstitched:
        fail(f"{len(unstitched)} scan flops lie in no chain, such as {plain(sorted(unstitched)[0])}")

    limit = settings["max_length"] * CHAIN_LENGTH_TOLERANCE
    first_stage = settings["first_stage"]
    for index, order in sorted(chains.items()):
        if not order:
            fail(f"chain {index} holds no flop")
            continue
        domains = collections.Counter()
        edges = []
        for inst in order:
            domain, edge = clock_domain(inst)
            domains[domain] += 1
            edges.append(edge)
        if None in domains or any(str(domain).startswith("through") for domain in domains):
            fail(f"chain {index} has flops whose clock does not trace to a port: {dict(domains)}")
        if len(domains) > 1:
            fail(f"chain {index} mixes clock domains {dict(domains)}")
        if "fall" in edges[edges.index("rise"):] if "rise" in edges else False:
            fail(f"chain {index} has a falling-edge flop after a rising-edge one")
        if len(order) > limit:
            fail(f"chain {index} holds {len(order)} flops, above about {settings['max_length']}")
        tail = plain(order[-1])
        if re.fullmatch(glob_regex(first_stage), tail):
            fail(f"chain {index} ends on the synchronizer first stage {tail}")
        note(f"chain {index:2d}: {len(order):5d} flops on {','.join(str(domain) for domain in domains)}, "
             f"{edges.count('fall')} falling first")


def pin_net(design, port):
    return design["pins"][port]["net"]


def glob_regex(pattern):
    """Tcl's string match pattern as a regular expression."""
    parts = []
    index = 0
    while index < len(pattern):
        char = pattern[index]
        if char == "\\" and index + 1 < len(pattern):
            parts.append(re.escape(pattern[index + 1]))
            index += 2
            continue
        parts.append(".*" if char == "*" else "." if char == "?" else re.escape(char))
        index += 1
    return "".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("def_file")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.def_file):
        sys.exit(f"check_floorplan: {arguments.def_file} is missing")

    settings = read_settings()
    masters, sites = read_lefs(settings["lefs"])
    if settings["site"] not in sites:
        sys.exit(f"check_floorplan: no LEF holds the site {settings['site']}")
    settings["site_height"] = sites[settings["site"]][1]
    design = read_def(arguments.def_file)
    if "die" not in design or not design["rows"] or not design["components"]:
        sys.exit(f"check_floorplan: {arguments.def_file} holds no placed design")

    print("outline")
    core = check_outline(design, masters, settings)
    print("macros")
    boxes = check_macros(design, masters, settings, core)
    if boxes:
        print("keep-outs")
        check_keepouts(design, masters, settings, core, boxes)
        print("pins")
        check_pins(design, settings, core, boxes)
    print("layers")
    check_layers(design, settings)
    print("scan")
    check_scan(design, masters, settings)

    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        return 1
    print("check_floorplan: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
