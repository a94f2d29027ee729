#!/usr/bin/env python3
"""Power and cell area of a routed layout by role.

Reads the layout's DEF, the kit's cell LEF (for areas) and sign-off's
table of power by instance (power/instances.tsv of a sign-off run), and
sums internal, switching and leakage power and cell area over the roles
that the flow gives cells:

  upper tree         clock_buffer_* (trunk, H-tree and taps)
  tap delays         tap_delay*
  trees below taps   the tree builder's buffers and their copies, and the
                     copies of the falling-edge clock inverter
  SRAM clock buffers sram_clock_buffer*
  register clock     the tree of reg_clk and small trees
  gate copies        sg13g2_slgcp_1 (the RTL's clock gates and their copies)
  gate buffers       gate_drive* (the buffer behind each gate copy)
  gate leaves        gate_leaf* (buffers behind those, one for each cluster
                     of registers)
  registers          flip-flops, by unit (lanes, register file, rest)
  SRAMs              the twelve macros
  logic              synthesized cells, by the unit of the registers that
                     they feed (lanes, register file, register port, ports)
  repair             rebuffer*, fanout*, load_slew*, max_cap*, remap*, by
                     what they carry: the scan enable (every pin that they
                     reach is a scan enable), the resets (every pin a reset
                     pin), the register file's broadcast to the lanes
                     (behind a register-file register), or other signals;
                     repair cells on constant nets count as ties
  hold               hold* and delay cells
  ties and constants tie cells, and buffers on nets that only they drive
  blanket resize     cells named in a list (--resized), which the clock
                     tree stage sized up to drive 4
  ports              input* and output* buffers
  physical           fillers, taps and antenna diodes

A cell falls into the first role above that claims it. The table is
written as reStructuredText (--rst) and as tab-separated values.
"""

import argparse
import collections
import re
import sys
from pathlib import Path

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
REPAIR = re.compile(r"^(rebuffer|fanout|load_slew|max_cap|remap|split|wire)\d")
CLOCK_ROLES = {"upper tree", "tap delays", "trees below taps", "SRAM clock buffers", "register clock",
               "gate copies", "gate buffers", "gate leaves"}
ORDER = [
    "upper tree", "tap delays", "trees below taps", "SRAM clock buffers", "register clock",
    "gate copies", "gate buffers", "gate leaves",
    "registers: lanes", "registers: register file", "registers: other",
    "SRAMs",
    "logic: lanes", "logic: register file", "logic: register port and ports",
    "repair: scan enable", "repair: resets", "repair: register-file broadcast", "repair: other signals",
    "hold", "ties and constant nets", "blanket resize", "ports", "physical",
]


def read_areas(lef):
    areas = {}
    macro = None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro:
            areas[macro] = float(words[1]) * float(words[3])
    if not areas:
        sys.exit(f"power_breakdown: no cell sizes in {lef}")
    return areas


def read_def(path):
    masters = {}
    nets = {}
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
                statement = ""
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
                    match = re.match(r"\s*- (\S+)", statement)
                    if match:
                        head = statement.split("+")[0]
                        nets[match.group(1)] = [(inst.replace("\\", ""), pin)
                                                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
                    statement = ""
    if not masters or not nets:
        sys.exit(f"power_breakdown: no components or nets in {path}")
    return masters, nets


def unit_of(name):
    if name.startswith("gen_lane["):
        return "lanes"
    if name.startswith("u_regfile."):
        return "register file"
    return "other"


def classify(masters, nets, resized):
    driver = {}
    loads = collections.defaultdict(list)
    output_net = {}
    input_nets = collections.defaultdict(list)
    ports = set()
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                ports.add(net)
                continue
            if pin in OUTPUTS:
                driver[net] = inst
                output_net[inst] = net
            else:
                loads[net].append(inst)
                input_nets[inst].append(net)

    def is_register(inst):
        return re.match(r"^sg13g2_s?dfr", masters.get(inst, "")) is not None

    role = {}

    # clock network from the clock ports through buffers, inverters and gates
    clock_cells = set()
    stack = [net for net in ports if net in ("clk", "reg_clk")]
    reg_clock = set()
    while stack:
        net = stack.pop()
        for inst in loads.get(net, []):
            master = masters.get(inst, "")
            if (BUFFER.match(master) or master == "sg13g2_slgcp_1") and inst not in clock_cells:
                clock_cells.add(inst)
                if net == "reg_clk" or any(n in reg_clock for n in input_nets[inst]):
                    pass
                if inst in output_net:
                    stack.append(output_net[inst])
    # cells behind reg_clk alone
    stack = ["reg_clk"] if "reg_clk" in loads else []
    while stack:
        net = stack.pop()
        for inst in loads.get(net, []):
            if inst in clock_cells and inst not in reg_clock:
                reg_clock.add(inst)
                if inst in output_net:
                    stack.append(output_net[inst])

    # constant nets: those that tie cells drive, through buffers and inverters
    constant_cells = set()
    stack = [output_net[inst] for inst, master in masters.items()
             if master.startswith("sg13g2_tie") and inst in output_net]
    while stack:
        net = stack.pop()
        for inst in loads.get(net, []):
            if BUFFER.match(masters.get(inst, "")) and inst not in constant_cells:
                constant_cells.add(inst)
                if inst in output_net:
                    stack.append(output_net[inst])

    # unit of each synthesized cell: that of the registers its output
    # reaches first, through other cells (majority)
    reach_cache = {}

    def reached_units(inst):
        seen = set()
        found = collections.Counter()
        frontier = [inst]
        steps = 0
        while frontier and steps < 4000:
            current = frontier.pop()
            steps += 1
            net = output_net.get(current)
            if net is None:
                continue
            if net in ports:
                found["ports"] += 1
            for load in loads.get(net, []):
                if load in seen:
                    continue
                seen.add(load)
                if is_register(load):
                    found[unit_of(load)] += 1
                elif masters.get(load, "").startswith("RM_IHPSG13"):
                    found["lanes"] += 1
                else:
                    frontier.append(load)
        return found

    def logic_unit(inst):
        if inst not in reach_cache:
            found = reached_units(inst)
            if not found:
                reach_cache[inst] = "register port and ports"
            else:
                unit = found.most_common(1)[0][0]
                reach_cache[inst] = {"lanes": "lanes", "register file": "register file"}.get(unit, "register port and ports")
        return reach_cache[inst]

    # source unit of a repair cell: the first cell ahead of it that is no
    # repair cell
    def source_of(inst):
        current = inst
        for _ in range(200):
            nets_in = input_nets.get(current, [])
            if not nets_in:
                return None
            source = driver.get(nets_in[0])
            if source is None:
                return "ports"
            if not REPAIR.match(source) and not BUFFER.match(masters.get(source, "")):
                return source
            current = source
        return None

    # pins that a repair cell's output reaches through repair cells and
    # buffers
    end_cache = {}

    def end_pins(inst):
        if inst in end_cache:
            return end_cache[inst]
        found = set()
        frontier = [inst]
        seen = set()
        while frontier and len(found) < 64:
            current = frontier.pop()
            net = output_net.get(current)
            if net is None:
                continue
            for load in loads.get(net, []):
                if load in seen:
                    continue
                seen.add(load)
                if REPAIR.match(load) or BUFFER.match(masters.get(load, "")):
                    frontier.append(load)
                else:
                    found.update(pin for other, pin in nets[net] if other == load)
        end_cache[inst] = found
        return found

    for inst, master in masters.items():
        if master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")) or inst.startswith(("TAP", "FILLER", "ANTENNA")):
            role[inst] = "physical"
        elif master.startswith("RM_IHPSG13"):
            role[inst] = "SRAMs"
        elif inst.startswith("clock_buffer_"):
            role[inst] = "upper tree"
        elif inst.startswith("tap_delay"):
            role[inst] = "tap delays"
        elif inst.startswith("sram_clock_buffer"):
            role[inst] = "SRAM clock buffers"
        elif inst in reg_clock or inst.startswith("small_tree"):
            role[inst] = "register clock"
        elif master == "sg13g2_slgcp_1":
            role[inst] = "gate copies"
        elif inst.startswith("gate_drive"):
            role[inst] = "gate buffers"
        elif inst.startswith("gate_leaf"):
            role[inst] = "gate leaves"
        elif inst in clock_cells:
            role[inst] = "trees below taps"
        elif is_register(inst):
            role[inst] = f"registers: {unit_of(inst)}"
        elif inst in resized:
            role[inst] = "blanket resize"
        elif master.startswith("sg13g2_tie") or inst in constant_cells:
            role[inst] = "ties and constant nets"
        elif inst.startswith("hold") or master.startswith("sg13g2_dlygate"):
            role[inst] = "hold"
        elif REPAIR.match(inst):
            source = source_of(inst)
            ends = end_pins(inst)
            if ends and ends <= {"SCE"}:
                role[inst] = "repair: scan enable"
            elif ends and ends <= {"RESET_B"}:
                role[inst] = "repair: resets"
            elif source is not None and source in masters and unit_of(source) == "register file" and is_register(source):
                role[inst] = "repair: register-file broadcast"
            else:
                role[inst] = "repair: other signals"
        elif inst.startswith(("input", "output")):
            role[inst] = "ports"
        else:
            role[inst] = f"logic: {logic_unit(inst)}"
    return role


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for areas")
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--resized", help="names of the cells that the blanket resize sized up, one a line")
    parser.add_argument("--report", help="sign-off's report.json of the same run: its clock, sequential, "
                        "combinational, macro and leakage figures are set beside the table's sums")
    parser.add_argument("--title", default="")
    parser.add_argument("--rst", help="table to write as reStructuredText")
    parser.add_argument("--tsv", help="table to write as tab-separated values")
    arguments = parser.parse_args()

    areas = {}
    for lef in arguments.lef:
        areas.update(read_areas(lef))
    masters, nets = read_def(arguments.def_path)
    resized = set()
    if arguments.resized:
        resized = {line.strip().replace("\\", "") for line in Path(arguments.resized).read_text().splitlines() if line.strip()}
        if not resized:
            sys.exit(f"power_breakdown: {arguments.resized} names no cells")
    role = classify(masters, nets, resized)

    power = {}
    with open(arguments.power) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: {arguments.power} has an unknown header {header}")
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if len(words) != 6:
                sys.exit(f"power_breakdown: unparsed line in {arguments.power}: {line!r}")
            power[words[0]] = [float(value) for value in words[2:6]]
    missing = [inst for inst in masters if inst not in power]
    extra = [inst for inst in power if inst not in masters]
    if missing or extra:
        sys.exit(f"power_breakdown: the power table and the layout differ: {len(missing)} cells without power "
                 f"(first {missing[:3]}), {len(extra)} without a place (first {extra[:3]})")

    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for inst, name in role.items():
        row = sums[name]
        row[0] += 1
        for index in range(4):
            row[1 + index] += power[inst][index]
        if masters[inst] not in areas:
            sys.exit(f"power_breakdown: no size for {masters[inst]}")
        row[5] += areas[masters[inst]]

    total = [0, 0.0, 0.0, 0.0, 0.0, 0.0]
    std_area = 0.0
    rows = []
    for name in ORDER:
        row = sums.get(name, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        rows.append((name, row))
        for index in range(6):
            total[index] += row[index]
        if name not in ("SRAMs", "physical"):
            std_area += row[5]
    unknown = set(sums) - set(ORDER)
    if unknown:
        sys.exit(f"power_breakdown: roles outside the table: {sorted(unknown)}")

    def cells(row):
        return [f"{row[0]:,}", f"{row[1] * 1e3:.2f}", f"{row[2] * 1e3:.2f}", f"{row[3] * 1e6:.1f}",
                f"{row[4] * 1e3:.2f}", f"{row[5] / 1e6:.4f}"]

    header = ["Role", "Cells", "Internal mW", "Switching mW", "Leakage uW", "Total mW", "Area mm2"]
    table = [[name] + cells(row) for name, row in rows]
    table.append(["all"] + cells(total))
    table.append(["standard cells without fill"] + ["", "", "", "", "", f"{std_area / 1e6:.4f}"])

    if arguments.tsv:
        with open(arguments.tsv, "w") as handle:
            handle.write("\t".join(header) + "\n")
            for line in table:
                handle.write("\t".join(line) + "\n")
    widths = [max(len(line[column]) for line in table + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header[column].ljust(widths[column]) for column in range(len(header))).rstrip(), rule]
    for line in table:
        lines.append("  ".join(line[column].ljust(widths[column]) for column in range(len(header))).rstrip())
    lines.append(rule)
    text = "\n".join(lines) + "\n"

    # the command's own split, from the same run
    if arguments.report:
        import json
        figures = json.loads(Path(arguments.report).read_text()).get("figures", {})
        groups = {
            "clock_power_mw": [name for name in ORDER if name in CLOCK_ROLES],
            "sequential_power_mw": [name for name in ORDER if name.startswith("registers")],
            "macro_power_mw": ["SRAMs"],
            "combinational_power_mw": [name for name in ORDER if name not in CLOCK_ROLES
                                       and not name.startswith("registers") and name not in ("SRAMs",)],
        }
        compared = []
        failed = []
        for figure, names in groups.items():
            if figure not in figures:
                sys.exit(f"power_breakdown: {arguments.report} has no figure {figure}")
            mine = sum((sums[name][1] + sums[name][2] + sums[name][3]) * 1e3 for name in names if name in sums)
            compared.append(f"{figure} {figures[figure]:.2f} against {mine:.2f} summed")
            if abs(mine - figures[figure]) > 0.01 * max(1.0, figures[figure]):
                failed.append(figure)
        leakage = total[3] * 1e3
        if "leakage_power_mw" not in figures:
            sys.exit(f"power_breakdown: {arguments.report} has no figure leakage_power_mw")
        compared.append(f"leakage_power_mw {figures['leakage_power_mw']:.3f} against {leakage:.3f} summed")
        if abs(leakage - figures["leakage_power_mw"]) > 0.01 * max(0.01, figures["leakage_power_mw"]):
            failed.append("leakage_power_mw")
        text += "\nsign-off's figures: " + "; ".join(compared) + "\n"
        if failed:
            print(text, end="")
            sys.exit(f"power_breakdown: the table's sums differ from sign-off's {', '.join(failed)} by over 1%")
    if arguments.rst:
        Path(arguments.rst).write_text((arguments.title + "\n\n" if arguments.title else "") + text)
    print(text, end="")


if __name__ == "__main__":
    main()
