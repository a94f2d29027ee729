#!/usr/bin/env python3
"""Where the spread of clock arrival at the registers comes from.

Reads a routed layout's DEF and sign-off's sink arrivals of one mode and
corner (timing/MODE/CORNER/sta.tsv, lines 'sink CLOCK PIN ARRIVAL'), walks
each register's clock pin up the tree to the tap buffer that feeds it
(clock_buffer_* driving a builder tree) and groups the sinks of the core
clock by tap. It prints each tap's sinks, mean, least and latest arrival,
and the three parts of the spread: between the taps' means, within a tap
(the builder's trees, the levels behind the gates and the SRAM parents),
and over all sinks, which is sign-off's clock skew figure. It fails where a
sink reaches no tap or a line of the table is not read.
"""

import argparse
import collections
import re
import statistics
import sys

OUTPUTS = {"X": True, "Y": True, "GCLK": True}
CLOCK_CELL = re.compile(r"^sg13g2_(buf_\d+|inv_\d+|slgcp_1)$")


def read_def(path):
    masters = {}
    drivers = {}
    inputs = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    masters[match.group(1).replace("\\", "")] = match.group(2)
            elif section == "nets":
                statement += line
                if line.rstrip().endswith(";"):
                    head = statement.split("+")[0]
                    match = re.match(r"\s*- (\S+)", head)
                    pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
                    statement = ""
                    if not match:
                        continue
                    net = match.group(1)
                    for inst, pin in pins:
                        if inst == "PIN":
                            continue
                        if pin in OUTPUTS:
                            drivers[net] = inst
                        else:
                            inputs[(inst, pin)] = net
    if not masters or not drivers:
        sys.exit(f"clock_skew_parts: no components or nets in {path}")
    return masters, drivers, inputs


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sinks", required=True, help="sign-off's sta.tsv of one mode and corner")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--taps", default=r"^clock_buffer_(h\d{4}|north\d|south\d)$",
                        help="names of the tap buffers, as a regular expression")
    arguments = parser.parse_args()

    masters, drivers, inputs = read_def(arguments.def_path)
    taps = re.compile(arguments.taps)
    input_pin = {"slgcp_1": "CLK"}

    arrivals = {}
    with open(arguments.sinks) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] != "sink":
                continue
            if len(words) != 4:
                sys.exit(f"clock_skew_parts: unread line {line!r}")
            if words[1] != arguments.clock:
                continue
            try:
                arrivals[words[2]] = float(words[3])
            except ValueError:
                sys.exit(f"clock_skew_parts: unread arrival in {line!r}")
    if not arrivals:
        sys.exit(f"clock_skew_parts: no sinks of {arguments.clock} in {arguments.sinks}")

    groups = collections.defaultdict(list)
    for pin, arrival in arrivals.items():
        inst, _, port = pin.rpartition("/")
        net = inputs.get((inst, port))
        tap = None
        for _ in range(64):
            if net is None:
                break
            source = drivers.get(net)
            if source is None:
                break
            if taps.match(source):
                tap = source
                break
            master = masters.get(source, "")
            if not CLOCK_CELL.match(master):
                break
            kind = master[len("sg13g2_"):]
            net = inputs.get((source, input_pin.get(kind, "A")))
        if tap is None:
            sys.exit(f"clock_skew_parts: {pin} reaches no tap buffer")
        groups[tap].append(arrival)

    print(f"{'tap':26s} {'sinks':>6s} {'mean':>7s} {'least':>7s} {'latest':>7s} {'spread':>7s}")
    means = {}
    spreads = {}
    for tap in sorted(groups):
        values = groups[tap]
        means[tap] = statistics.mean(values)
        spreads[tap] = max(values) - min(values)
        print(f"{tap:26s} {len(values):6d} {means[tap]:7.3f} {min(values):7.3f} {max(values):7.3f} {spreads[tap]:7.3f}")
    every = list(arrivals.values())
    print(f"between the taps' means: {max(means.values()) - min(means.values()):.3f} ns")
    worst = max(spreads, key=spreads.get)
    print(f"within a tap: at most {spreads[worst]:.3f} ns ({worst}), median {statistics.median(spreads.values()):.3f} ns")
    print(f"over all {len(every)} sinks: {max(every) - min(every):.3f} ns, from {min(every):.3f} to {max(every):.3f} ns")


if __name__ == "__main__":
    main()
