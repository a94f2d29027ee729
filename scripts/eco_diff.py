#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_diff.py: edit list of a functional ECO from two synthesized netlists
# ------------------------------------------------------------------
#
# Compares the base revision's synthesized netlist with the ECO revision's,
# register by register, and writes the edit that brings the ECO revision's
# logic into the base revision's routed layout (flow/eco.tcl).
#
# Every net of both netlists gets a structural key: a register's output is
# its instance name, a port its name, a macro's output its instance and pin,
# and a gate's output its cell function and the keys of its inputs in pin
# order. A register of the ECO netlist whose data input has a key that the
# base register of the same name lacks, or that the base netlist lacks, is
# changed. Its fan-in cone is copied from the ECO netlist back to the first
# nets whose keys the base netlist also has; those nets are taken from the
# routed layout's netlist, by the driver's instance where it is still there
# with the same function, else by the net's name.

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\($")
INSTANCE_ONE_LINE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+ |\S+)\s*\((.*)\);\s*$")
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+(?:\[\d+\])?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")

OUTPUT_PINS = {"Q", "X", "Y", "GCLK", "L_LO", "L_HI", "Q_N"}
MACRO_OUTPUT = re.compile(r"^A_DOUT")
REGISTER = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")
DRIVE = re.compile(r"_\d+$")


def fail(text):
    print(f"eco_diff: {text}")
    sys.exit(1)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def function(master):
    """The cell's function without its drive strength."""
    return DRIVE.sub("", master)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}          # name -> (master, {pin: net})
        self.driver = {}         # net -> (cell or None for a port, pin)
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self.read(path)

    def read(self, path):
        text = open(path).read().split("\n")
        current = None
        body = []
        for line in text:
            port = PORT.match(line)
            if port and current is None:
                kind, high, low, name = port.groups()
                names = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(names)
                continue
            if current is None:
                one = INSTANCE_ONE_LINE.match(line)
                if one:
                    self.add(one.group(1), clean(one.group(2)), one.group(3))
                    continue
                start = INSTANCE.match(line)
                if start:
                    current = (start.group(1), clean(start.group(2)))
                    body = []
                    continue
                opened = re.match(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+ |\S+)\s*\((.*)$", line)
                if opened:
                    current = (opened.group(1), clean(opened.group(2)))
                    body = [opened.group(3)]
                    if line.rstrip().endswith(");"):
                        self.add(current[0], current[1], " ".join(body))
                        current = None
                continue
            body.append(line)
            if line.rstrip().endswith(");"):
                self.add(current[0], current[1], " ".join(body))
                current = None
        if current is not None:
            fail(f"{path}: instance {current[1]} is not closed")
        for port in self.inputs:
            self.driver[port] = (None, port)
        if not self.cells:
            fail(f"{path}: no cells read")

    def add(self, master, name, text):
        pins = {}
        for pin, net in CONNECTION.findall(text):
            pins[pin] = clean(net)
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if self.is_output(master, pin):
                if net in self.driver:
                    fail(f"{self.path}: net {net} has two drivers")
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    @staticmethod
    def is_output(master, pin):
        if master.startswith("RM_"):
            return bool(MACRO_OUTPUT.match(pin))
        return pin in OUTPUT_PINS

    def is_register(self, name):
        return bool(REGISTER.match(self.cells[name][0]))


# ------------------------------------------------------------------
# Signatures
# ------------------------------------------------------------------

# Every net gets a signature: its value over many random input patterns,
# as one integer of bits. Registers' outputs, ports and macros' outputs take
# patterns drawn from their names, so that both netlists draw the same ones;
# gates evaluate their Liberty functions. Blocks of patterns draw each input
# at a different bias, so that wide decodes are also met.
WIDTH = 16384
BLOCK = 1024
BIASES = (0.5, 0.5, 0.5, 0.5, 0.75, 0.25, 0.9, 0.1, 0.97, 0.03, 0.99, 0.01, 0.5, 0.8, 0.2, 0.5)
MASK = (1 << WIDTH) - 1


def read_functions(path):
    """Output functions of every cell of a Liberty file, as Python expressions."""
    functions = defaultdict(dict)
    cell = pin = None
    for line in open(path):
        found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            cell, pin = found.group(1), None
            continue
        found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*(?:state_)?function\s*:\s*"([^"]*)"', line)
        if found and cell and pin:
            text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            text = text.replace("int_GATE", "(GATE | SCE)")
            functions[cell][pin] = compile(text, f"{cell}/{pin}", "eval")
    if not functions:
        fail(f"{path}: no cell functions read")
    return functions


def leaf(name, seed):
    import hashlib
    import random
    draw = random.Random(hashlib.sha256(f"{seed}:{name}".encode()).digest())
    value = 0
    for block in range(WIDTH // BLOCK):
        bias = draw.choice(BIASES)
        bits = 0
        for index in range(BLOCK):
            if draw.random() < bias:
                bits |= 1 << index
        value |= bits << (block * BLOCK)
    return value


def signatures(netlist, functions, seed):
    signature = {}
    sys.setrecursionlimit(200000)

    def of(net):
        if net in signature:
            return signature[net]
        if net not in netlist.driver:
            signature[net] = 0
            return 0
        cell, pin = netlist.driver[net]
        if cell is None:
            value = leaf("port " + pin, seed)
        else:
            master, pins = netlist.cells[cell]
            if master.startswith("RM_") or netlist.is_register(cell):
                value = leaf(f"cell {cell}/{pin}", seed)
            else:
                if master not in functions or pin not in functions[master]:
                    fail(f"{netlist.path}: no function of {master}/{pin}")
                signature[net] = None
                names = {p: of(n) for p, n in pins.items() if not netlist.is_output(master, p)}
                if any(v is None for v in names.values()):
                    fail(f"{netlist.path}: combinational loop through {cell}")
                names["int_GATE"] = 0
                value = eval(functions[master][pin], {}, names)
                if len(names) == 1:
                    value = MASK if value else 0
                else:
                    value &= MASK
        signature[net] = value
        return value

    for net in list(netlist.driver):
        of(net)
    return signature


def settled(value):
    """A signature with enough ones and zeros to match on."""
    ones = bin(value).count("1")
    return WIDTH // 100 <= ones <= WIDTH - WIDTH // 100


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesized netlist of the base revision")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the ECO revision")
    parser.add_argument("--layout", required=True, help="netlist of the base revision's routed layout")
    parser.add_argument("--output", required=True, help="Tcl edit list for flow/eco.tcl")
    parser.add_argument("--liberty", required=True, help="Liberty file of the cells, for their functions")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random patterns")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    arguments = parser.parse_args()

    base = Netlist(arguments.base)
    eco = Netlist(arguments.eco)
    layout = Netlist(arguments.layout)
    functions = read_functions(arguments.liberty)
    base_key = signatures(base, functions, arguments.seed)
    eco_key = signatures(eco, functions, arguments.seed)
    layout_key = signatures(layout, functions, arguments.seed)

    # base nets by key, the one that the layout still holds first
    by_key = defaultdict(list)
    for net, value in base_key.items():
        by_key[value].append(net)

    # registers whose data input changed, and new registers
    changed = []
    added = []
    for name, (master, pins) in sorted(eco.cells.items()):
        if not eco.is_register(name):
            continue
        if name not in base.cells:
            added.append(name)
            changed.append(name)
            continue
        base_pins = base.cells[name][1]
        for pin in pins:
            if pin == "Q":
                continue
            if eco_key.get(pins[pin]) != base_key.get(base_pins.get(pin)):
                if pin != "D":
                    fail(f"register {name}: pin {pin} has new logic, which the edit does not bring in")
                changed.append(name)
    removed = sorted(name for name in base.cells if base.is_register(name) and name not in eco.cells)
    if removed:
        fail(f"registers removed by the ECO revision, which the edit does not take out: {removed[:5]}")

    # outputs, macro inputs and clock gates must be unchanged
    for port in sorted(eco.outputs):
        if eco_key.get(port) != base_key.get(port):
            fail(f"output {port} has new logic, which the edit does not bring in")
    for name, (master, pins) in eco.cells.items():
        if master.startswith("RM_") or master.startswith("sg13g2_slgcp"):
            for pin, net in pins.items():
                if not eco.is_output(master, pin) and eco_key.get(net) != base_key.get(base.cells[name][1].get(pin)):
                    fail(f"{name}/{pin} has new logic, which the edit does not bring in")

    # The data input of a register in the layout carries the function of
    # the base register's data input, however repair rebuilt its cone.
    at_register = {}
    for name, (master, pins) in base.cells.items():
        if base.is_register(name) and name in layout.cells and "D" in pins:
            at_register.setdefault(base_key[pins["D"]], name)

    # a base net as the layout holds it: at a register's data input, by its
    # driver, else by its name. The layout's repair may have rebuilt a cone
    # round a cell that kept its name, so a reference stands only where the
    # layout's own netlist gives the net the same signature.
    def layout_net(found):
        if found[0] == "port":
            return found[1]
        if found[0] == "pin":
            return layout.cells[found[1]][1].get(found[2])
        return found[1]

    def holds(found, value):
        return found is not None and layout_key.get(layout_net(found)) == value

    def in_layout(value):
        candidates = []
        if value in at_register:
            candidates.append(("pin", at_register[value], "D"))
        for net in by_key.get(value, []):
            cell, pin = base.driver[net]
            if cell is None:
                candidates.append(("port", pin))
                continue
            if base.is_register(cell):
                if cell in layout.cells:
                    candidates.append(("pin", cell, pin))
                continue
            if cell in layout.cells and function(layout.cells[cell][0]) == function(base.cells[cell][0]):
                candidates.append(("pin", cell, pin))
            if net in layout.driver:
                candidates.append(("net", net))
        for found in candidates:
            if holds(found, value):
                return found
        refused.extend(candidates)
        return None
    refused = []

    # the cones, from each changed register's data input back to the base
    new_cells = {}
    new_nets = {}
    boundary = {}

    def bring(net):
        if net in boundary or net in new_nets:
            return
        value = eco_key[net]
        cell, pin = eco.driver.get(net, (None, None))
        if cell is not None and cell in added:
            new_nets[net] = f"{arguments.prefix}net_{len(new_nets)}"
            return
        if (value in by_key or value in at_register) and settled(value):
            found = in_layout(value)
            if found is not None:
                boundary[net] = found
                return
        if cell is None:
            fail(f"input {net} of the ECO revision is not in the layout")
        master, pins = eco.cells[cell]
        if eco.is_register(cell) or master.startswith("RM_"):
            fail(f"{cell} drives {net} but is not in the layout")
        new_nets[net] = f"{arguments.prefix}net_{len(new_nets)}"
        if cell not in new_cells:
            new_cells[cell] = f"{arguments.prefix}cell_{len(new_cells)}"
            for p, n in sorted(pins.items()):
                if not eco.is_output(master, p):
                    bring(n)

    for name in changed:
        bring(eco.cells[name][1]["D"])
    for name in added:
        new_nets[eco.cells[name][1]["Q"]] = f"{arguments.prefix}net_{len(new_nets)}"
        bring(eco.cells[name][1]["D"])

    def reference(net):
        if net in boundary:
            return "{" + " ".join(boundary[net]) + "}"
        return "{new " + new_nets[net] + "}"

    with open(arguments.output, "w") as out:
        out.write("# generated by scripts/eco_diff.py: edit list of the ECO revision\n")
        out.write(f"# base {arguments.base}, ECO {arguments.eco}, layout {arguments.layout}\n")
        out.write(f"set eco::registers_changed {{{' '.join('{' + n + '}' for n in changed if n not in added)}}}\n")
        out.write(f"set eco::registers_added {{{' '.join('{' + n + '}' for n in added)}}}\n")
        out.write("set eco::nets {\n")
        for net, name in new_nets.items():
            out.write(f"    {{{name}}}\n")
        out.write("}\n")
        out.write("# cell master {pin reference ...}; a reference is {new NET}, {pin CELL PIN} of the\n")
        out.write("# layout, {net NET} of the layout or {port NAME}\n")
        out.write("set eco::cells {\n")
        for cell, name in new_cells.items():
            master, pins = eco.cells[cell]
            refs = " ".join(f"{p} {reference(n)}" for p, n in sorted(pins.items()))
            out.write(f"    {{{name} {master} {{{refs}}} {{{cell}}}}}\n")
        out.write("}\n")
        out.write("# register master {D reference, Q reference for a new one}\n")
        out.write("set eco::register_inputs {\n")
        for name in changed:
            master, pins = eco.cells[name]
            refs = f"D {reference(pins['D'])}"
            if name in added:
                refs += f" Q {reference(pins['Q'])}"
            out.write(f"    {{{{{name}}} {master} {{{refs}}}}}\n")
        out.write("}\n")

    print(f"eco_diff: {len(refused)} references of the base netlist refused, since the layout's net differs")
    print(f"eco_diff: {len(changed) - len(added)} registers changed, {len(added)} added, "
          f"{len(new_cells)} cells and {len(new_nets)} nets to bring in, {len(boundary)} nets of the layout used")
    kinds = defaultdict(int)
    for cell in new_cells:
        kinds[eco.cells[cell][0]] += 1
    for master, count in sorted(kinds.items()):
        print(f"    {count:4d} {master}")
    groups = defaultdict(int)
    for name in changed:
        groups[re.sub(r"\[\d+\]\$.*$", "", name)] += 1
    for group, count in sorted(groups.items()):
        print(f"    register {group}: {count} bits")


if __name__ == "__main__":
    main()
