#!/usr/bin/env python3
# ------------------------------------------------------------------
# chains.py: scan chain table from the stitch report
# ------------------------------------------------------------------

import argparse
import re
import sys

# One line per chain, as flow/scan_stitch.tcl prints it
CHAIN_LINE = re.compile(
    r"chain\s+(?P<index>\d+)\s+(?P<domain>\S+)\s+(?P<flops>\d+) flops\s+"
    r"(?P<falling>\d+) falling\s+(?:(?P<wire>\d+) um\s+)?head (?P<head>\S+)\s+tail (?P<tail>\S+)"
)

SCAN_OUT = re.compile(r"^\s*output\s+\[(\d+):0\]\s+scan_out\s*;")
SCAN_FLOP = re.compile(r"^\s*sg13g2_sdfrbpq?_\d+\s+(\S+)")


def fail(text):
    print(f"chains.py: {text}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------
# Stitch report
# ------------------------------------------------------------------


def read_report(path):
    chains = {}
    with open(path) as report:
        for number, line in enumerate(report, start=1):
            if not line.startswith("chain"):
                continue
            match = CHAIN_LINE.fullmatch(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: unparsed chain line: {line.rstrip()}")
            index = int(match["index"])
            if index in chains:
                fail(f"{path}:{number}: chain {index} reported twice")
            chain = {
                "domain": match["domain"],
                "flops": int(match["flops"]),
                "falling": int(match["falling"]),
                "head": unescape(match["head"]),
                "tail": unescape(match["tail"]),
            }
            if chain["flops"] < 2 or chain["falling"] > chain["flops"]:
                fail(f"{path}:{number}: chain {index} has {chain['flops']} flops "
                     f"and {chain['falling']} falling")
            chains[index] = chain
    return chains


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------


def read_netlist(path):
    width = None
    flops = set()
    with open(path) as netlist:
        for line in netlist:
            port = SCAN_OUT.match(line)
            if port:
                width = int(port.group(1)) + 1
                continue
            flop = SCAN_FLOP.match(line)
            if flop:
                flops.add(unescape(flop.group(1)))
    if width is None:
        fail(f"{path}: no scan_out port")
    return width, flops


# ------------------------------------------------------------------
# Checks and table
# ------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="scan chain table from the stitch report")
    parser.add_argument("--report", required=True, help="log of the stitch stage")
    parser.add_argument("--netlist", required=True, help="netlist written from the stitched layout")
    parser.add_argument("--output", required=True, help="table of index, flops and falling-edge flops")
    arguments = parser.parse_args()

    chains = read_report(arguments.report)
    width, flops = read_netlist(arguments.netlist)

    missing = sorted(set(range(width)) - set(chains))
    extra = sorted(set(chains) - set(range(width)))
    if missing:
        fail(f"{arguments.report}: no line for chain {', '.join(map(str, missing))}")
    if extra:
        fail(f"{arguments.report}: chain {', '.join(map(str, extra))} has no scan_out port")

    # Every scan flop of the netlist sits in exactly one reported chain.
    total = sum(chain["flops"] for chain in chains.values())
    if total != len(flops):
        fail(f"the report holds {total} flops in its chains, the netlist {len(flops)} scan flops")
    for index, chain in sorted(chains.items()):
        for end in ("head", "tail"):
            if chain[end] not in flops:
                fail(f"the {end} of chain {index}, {chain[end]}, is no scan flop of the netlist")

    with open(arguments.output, "w") as table:
        for index, chain in sorted(chains.items()):
            table.write(f"{index} {chain['flops']} {chain['falling']} {chain['domain']}\n")

    print(f"{len(chains)} chains, {total} flops, "
          f"{min(c['flops'] for c in chains.values())} to {max(c['flops'] for c in chains.values())} a chain")


if __name__ == "__main__":
    main()
