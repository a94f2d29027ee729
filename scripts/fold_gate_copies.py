#!/usr/bin/env python3
# ------------------------------------------------------------------
# fold_gate_copies.py: clock-gate copies merged back into their originals
# ------------------------------------------------------------------

import argparse
import re
import sys

STATEMENT = re.compile(r'\s*(\S+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)')


def fail(text):
    print(f"fold_gate_copies: {text}")
    sys.exit(1)


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

def read_cells(body):
    """Cell statements of the module body: (start, end, master, name, pins)."""
    cells = []
    position = 0
    for match in re.finditer(r';', body):
        text = body[position:match.start()]
        start = position
        position = match.end()
        stripped = text.strip()
        if not stripped or stripped.split()[0] in ('input', 'output', 'inout', 'wire', 'assign', 'reg'):
            continue
        found = STATEMENT.match(text)
        if not found:
            continue
        master, name, connections = found.groups()
        pins = {pin: (net or '').strip() for pin, net in CONNECTION.findall(connections)}
        cells.append((start, position, master, name.strip(), pins))
    return cells


# source of a net through buffers and inverters, and whether it is inverted
def source(net, buffers, inverters):
    seen = set()
    inverted = False
    while net not in seen:
        seen.add(net)
        if net in buffers:
            net = buffers[net]
        elif net in inverters:
            net = inverters[net]
            inverted = not inverted
        else:
            break
    return net, inverted


def describe(found):
    net, inverted = found
    if not net:
        return 'nothing'
    return f"{'the inverse of ' if inverted else ''}{net}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--cell', default='sg13g2_slgcp_1')
    parser.add_argument('--inputs', default='CLK,GATE,SCE')
    parser.add_argument('--gated', default='GCLK')
    parser.add_argument('--buffer', default='sg13g2_buf_')
    parser.add_argument('--inverter', default='sg13g2_inv_')
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    module = re.search(r'\bmodule\b.*?;(.*)\bendmodule\b', text, re.S)
    if not module:
        fail(f"{arguments.netlist} holds no module")
    body = module.group(1)
    cells = read_cells(body)
    if not cells:
        fail(f"{arguments.netlist} holds no cell")

    buffers = {}
    inverters = {}
    gates = {}
    for start, end, master, name, pins in cells:
        if master.startswith(arguments.buffer):
            if 'A' not in pins or 'X' not in pins:
                fail(f"buffer {name} lacks pin A or X")
            buffers[pins['X']] = pins['A']
        elif master.startswith(arguments.inverter):
            if 'A' not in pins or 'Y' not in pins:
                fail(f"inverter {name} lacks pin A or Y")
            inverters[pins['Y']] = pins['A']
        elif master == arguments.cell:
            gates[name.lstrip('\\')] = (start, end, pins)

    # A copy is folded only where every input comes from the same source as
    # the original's, through buffers and inverters alone, with the same
    # number of inversions.
    inputs = arguments.inputs.split(',')
    renames = {}
    removed = []
    for name, (start, end, pins) in sorted(gates.items()):
        found = re.fullmatch(r'(.*)_copy\d+', name)
        if not found:
            continue
        original = found.group(1)
        if original not in gates:
            fail(f"copy {name} has no original {original}")
        original_pins = gates[original][2]
        for pin in inputs:
            mine = source(pins.get(pin, ''), buffers, inverters)
            theirs = source(original_pins.get(pin, ''), buffers, inverters)
            if not mine[0] or mine != theirs:
                fail(f"copy {name} takes {pin} from {describe(mine)}, its original {original} from {describe(theirs)}")
        renames[pins[arguments.gated]] = original_pins[arguments.gated]
        removed.append((start, end))

    # The copies' outputs become the originals' net, and the copies go.
    for start, end in sorted(removed, reverse=True):
        body = body[:start] + body[end:]
    if renames:
        pattern = re.compile(r'(?<![\w\\$.])(' + '|'.join(re.escape(net) for net in
                             sorted(renames, key=len, reverse=True)) + r')(?![\w\[$])')
        lines = []
        for line in body.split('\n'):
            declared = re.match(r'\s*wire\s+(\S+)\s*;', line)
            if declared and declared.group(1) in renames:
                continue
            lines.append(pattern.sub(lambda match: renames[match.group(1)], line))
        body = '\n'.join(lines)

    open(arguments.output, 'w').write(text[:module.start(1)] + body + text[module.end(1):])
    print(f"fold_gate_copies: {len(removed)} copies of {len(gates) - len(removed)} clock gates folded, "
          f"{len(buffers)} buffers and {len(inverters)} inverters traced")
    return 0


if __name__ == '__main__':
    sys.exit(main())
