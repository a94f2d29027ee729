#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_handoff.py: checks and manifest of one revision's hand-off
# ------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import sys

TOP = "hts_top"
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
NOMINAL_VOLTAGE = {"slow": 1.08, "fast": 1.32}
MODES = {"func": "0", "shift": "1"}
CLOCKS = ("clk", "reg_clk")

# Clock periods in ns that no grade changes: reg_clk in the functional
# mode, both clocks in scan shift.
REGISTER_PERIOD = 20.0
SHIFT_PERIODS = {"clk": 40.0, "reg_clk": 40.0}

# No register has a field in write-data bits 30 and 31, which the interface
# defines as ignored on writes, so these inputs have no load and check_setup
# lists them as unconstrained.
UNREAD_INPUTS = {"reg_wdata[30]", "reg_wdata[31]"}

failures = []


def fail(text):
    print(f"FAIL  {text}")
    failures.append(text)


def passed(text):
    print(f"PASS  {text}")


def read(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def head(path, size=65536):
    with open(path, errors="replace") as handle:
        return handle.read(size)


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if int(msb) > int(lsb) else 1
    return [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def first_value(text):
    found = re.search(r'values\s*\(\s*"([-0-9.eE+]+)', text)
    return float(found.group(1)) if found else None


# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

def check_abstract(path):
    text = read(path)
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    if macros != [TOP]:
        fail(f"{path}: macros {macros}, not {TOP} alone")
        return None, {}
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    macro_class = re.search(r"^\s*CLASS\s+(\S+)\s*;", text, re.M)
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\S+)", body)
        use = re.search(r"USE\s+(\S+)", body)
        pins[name] = (direction.group(1).lower() if direction else "", use.group(1) if use else "SIGNAL")
    if not size or not macro_class or macro_class.group(1) != "BLOCK":
        fail(f"{path}: no SIZE, or a CLASS other than BLOCK")
        return None, pins
    die = (float(size.group(1)), float(size.group(2)))
    supplies = sorted((name, use) for name, (_, use) in pins.items() if use in ("POWER", "GROUND"))
    if supplies != [("VDD", "POWER"), ("VSS", "GROUND")]:
        fail(f"{path}: supply pins {supplies}, not VDD and VSS")
    signals = {name: direction for name, (direction, use) in pins.items() if use not in ("POWER", "GROUND")}
    obstructed = re.findall(r"^\s*LAYER\s+(\S+)\s*;", text.split("OBS", 1)[1], re.M) if "OBS" in text else []
    passed(f"abstract: macro {TOP}, {die[0]:.2f} x {die[1]:.2f} um, {len(signals)} signal pins, "
           f"obstructions on {', '.join(obstructed) or 'no layer'}")
    return die, signals


def pin_shapes(path):
    text = read(path)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(words[1:5])))
        direction = re.search(r"DIRECTION\s+(\S+)", body)
        pins[name] = (direction.group(1) if direction else "", tuple(sorted(shapes)))
    return (size.groups() if size else None), pins


def check_same_pins(path, base):
    size, pins = pin_shapes(path)
    base_size, base_pins = pin_shapes(base)
    moved = sorted(name for name in set(pins) | set(base_pins) if pins.get(name) != base_pins.get(name))
    if size != base_size or moved:
        fail(f"{path}: outline {size} or {len(moved)} pins differ from {base}, such as {moved[:2]}")
    else:
        passed(f"outline and every pin's direction, layer and shape equal to {base}")


def budgets(path):
    found = set()
    unread = 0
    pattern = re.compile(r"set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks\s+\{([^}]+)\}\]\s+"
                         r"(-min|-max)\b.*\[get_ports\s+\{([^}]+)\}\]\s*$")
    for line in read(path).splitlines():
        if re.match(r"\s*set_(input|output)_delay\b", line):
            budget = pattern.match(line.strip())
            if budget:
                found.add(budget.groups())
            else:
                unread += 1
    return found, unread


def check_same_budgets(path, base):
    (ours, unread), (theirs, base_unread) = budgets(path), budgets(base)
    if unread or base_unread:
        fail(f"{path}: {unread} and {base_unread} budget lines of an unknown form in it and in {base}")
    elif not ours or ours != theirs:
        fail(f"{path}: {len(ours ^ theirs)} port budgets differ from {base}")
    else:
        passed(f"SDC {os.path.basename(path)}: {len(ours)} port budgets equal to {base}, reference pins aside")


# ------------------------------------------------------------------
# GDS and DEF
# ------------------------------------------------------------------

def check_gds(path, die, signals):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        fail(f"{path}: top cells {tops}, not {TOP} alone")
        return
    top = layout.top_cell()
    box = top.bbox().to_dtype(layout.dbu)
    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text.string)
    bounds = (box.left, box.bottom, box.right, box.top)
    if die and max(abs(a - b) for a, b in zip(bounds, (0.0, 0.0) + die)) > 0.001:
        fail(f"{path}: extent {bounds} is not the abstract's die {die}")
    missing = sorted(set(signals) - labels)
    if missing:
        fail(f"{path}: {len(missing)} pins without a label, such as {missing[0]}")
    if die and not missing:
        passed(f"GDS: top cell {TOP}, extent equal to the abstract, a label on each of {len(signals)} pins, "
               f"{layout.cells()} cells")


def check_def(path, die, signals):
    text = head(path)
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    area = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    pins = re.match(r"PINS\s+(\d+)\s*;", first_line(path, "PINS "))
    if not design or design.group(1) != TOP or not units or not area:
        fail(f"{path}: no DESIGN {TOP}, UNITS or DIEAREA in its header")
        return
    scale = float(units.group(1))
    extent = tuple(int(value) / scale for value in area.groups())
    if die and extent != (0.0, 0.0) + die:
        fail(f"{path}: die {extent} is not the abstract's {die}")
    if not pins or int(pins.group(1)) != len(signals) + 2:
        fail(f"{path}: {pins.group(1) if pins else 'no'} pins, not {len(signals) + 2}")
    else:
        passed(f"DEF: design {TOP}, die equal to the abstract, {pins.group(1)} pins")


def first_line(path, start):
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith(start):
                return line
    return ""


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

def check_netlist(path, signals):
    text = head(path, 1 << 20)
    header = re.search(rf"^module\s+{TOP}\s*\((.*?)\);(.*?)^\s*(wire|[a-z0-9_]+\s+\S+\s*\()", text, re.M | re.S)
    if not header:
        fail(f"{path}: no module {TOP}")
        return
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                 header.group(2), re.M):
        for name in names.split(","):
            for bit in expand(name.strip(), msb or None, lsb or None):
                ports[bit] = direction
    if ports != signals:
        differ = sorted(set(ports.items()) ^ set(signals.items()))
        fail(f"{path}: ports differ from the abstract's pins in {len(differ)} entries, such as {differ[:2]}")
    else:
        passed(f"netlist: module {TOP} with the abstract's {len(ports)} pins and directions")


# ------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------

def check_timing_view(path, corner, signals):
    label = os.path.basename(path)
    text = read(path)
    library = re.search(r"^library\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    cells = re.findall(r"\bcell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
    if not library or library.group(1) != f"{TOP}_{corner}" or cells != [TOP]:
        fail(f"{path}: library {library.group(1) if library else None} with cells {cells}, "
             f"not {TOP}_{corner} with {TOP}")
        return None
    if not voltage or abs(float(voltage.group(1)) - NOMINAL_VOLTAGE[corner]) > 1e-6:
        fail(f"{path}: nominal voltage {voltage.group(1) if voltage else None}, not {NOMINAL_VOLTAGE[corner]}")

    # pin groups, each up to the next
    starts = [(found.start(), found.group(1)) for found in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text)]
    groups = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        groups[name] = text[start:end]
    if set(groups) != set(signals):
        fail(f"{path}: pins differ from the abstract's ({len(groups)} against {len(signals)})")
        return None

    figures = {"arcs": 0, "clock_to_output": 0.0}
    for name, group in groups.items():
        related = set(re.findall(r'related_pin\s*:\s*"([^"]+)"', group)) - {name}
        if len(related) > 1:
            fail(f"{path}: pin {name} has arcs from {sorted(related)}, more than one clock")
        figures["arcs"] += len(re.findall(r"\btiming\s*\(\s*\)", group))
        for arc in re.split(r"\btiming\s*\(\s*\)", group)[1:]:
            if re.search(r"timing_type\s*:\s*rising_edge", arc):
                rise = re.search(r"cell_rise\s*\([^)]*\)\s*\{(.*?)\}", arc, re.S)
                if rise and first_value(rise.group(1)) is not None:
                    figures["clock_to_output"] = max(figures["clock_to_output"], first_value(rise.group(1)))

    for clock in CLOCKS:
        group = groups.get(clock, "")
        tree = {}
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            values = []
            for arc in re.split(r"\btiming\s*\(\s*\)", group)[1:]:
                if re.search(rf"timing_type\s*:\s*{kind}\b", arc) and re.search(r"positive_unate", arc):
                    rise = re.search(r"cell_rise\s*\([^)]*\)\s*\{(.*?)\}", arc, re.S)
                    if rise and first_value(rise.group(1)) is not None:
                        values.append(first_value(rise.group(1)))
            if values:
                tree[kind] = min(values) if kind.startswith("min") else max(values)
        period = None
        for arc in re.split(r"\btiming\s*\(\s*\)", group)[1:]:
            if re.search(r"timing_type\s*:\s*minimum_period\b", arc):
                period = first_value(arc)
        if not re.search(r"clock\s*:\s*true", group) or len(tree) != 2 or period is None:
            fail(f"{path}: {clock} is no clock pin with its tree's insertion delay and least period")
        else:
            figures[clock] = (tree["min_clock_tree_path"], tree["max_clock_tree_path"])
            figures[f"{clock}_period"] = period
    if figures["arcs"] == 0:
        fail(f"{path}: no timing arc")
    if all(clock in figures for clock in CLOCKS):
        passed(f"timing view {label}: library {TOP}_{corner} at {voltage.group(1)} V, {len(groups)} pins, "
               f"{figures['arcs']} arcs, clk insertion {figures['clk'][0]:.3f} to {figures['clk'][1]:.3f} ns "
               f"and least period {figures['clk_period']:.3f} ns, reg_clk insertion {figures['reg_clk'][0]:.3f} "
               f"to {figures['reg_clk'][1]:.3f} ns and least period {figures['reg_clk_period']:.3f} ns, "
               f"longest clock to output {figures['clock_to_output']:.3f} ns (ideal edge, least load)")
    return figures


def check_view_constraints(path, label, periods):
    text = read(path)
    drivers = len(re.findall(r"^\s*set_driving_cell\b", text, re.M))
    clocks = re.findall(r"^\s*create_clock\s+-name\s+(\S+)", text, re.M)
    wrong = wrong_periods(text, periods)
    if drivers or sorted(clocks) != sorted(CLOCKS):
        fail(f"{path}: the {label} view was written with {drivers} set_driving_cell lines and clocks {clocks}")
    elif wrong:
        fail(f"{path}: the {label} view was written with {wrong}")
    else:
        passed(f"timing view {label}: written from constraints without set_driving_cell, "
               f"{clock_text(periods)}")


# ------------------------------------------------------------------
# SPEF and SDC
# ------------------------------------------------------------------

def check_spef(path, corner):
    text = head(path, 4096)
    design = re.search(r'^\*DESIGN\s+"([^"]+)"', text, re.M)
    unit = re.search(r"^\*C_UNIT\s+(\S+\s+\S+)", text, re.M)
    if not design or design.group(1) != TOP or not unit:
        fail(f"{path}: no *DESIGN \"{TOP}\" or *C_UNIT in its header")
    else:
        passed(f"SPEF {corner}: design {TOP}, capacitance in {unit.group(1)}")


def clock_periods(text):
    found = re.findall(r"^\s*create_clock\s+-name\s+(\S+)\s+-period\s+([0-9.]+)", text, re.M)
    return {name: float(period) for name, period in found}


def wrong_periods(text, periods):
    clocks = clock_periods(text)
    return ", ".join(f"{name} at {clocks.get(name)} ns, not {period} ns" for name, period in sorted(periods.items())
                     if clocks.get(name) is None or abs(clocks[name] - period) > 1e-6)


def clock_text(periods):
    return ", ".join(f"{name} {period:g} ns" for name, period in sorted(periods.items()))


def check_sdc(path, mode, periods):
    text = read(path)
    clocks = clock_periods(text)
    held = dict((port, value) for value, port in
                re.findall(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^}\]\s]+)\}?\]", text, re.M))
    budgets = len(re.findall(r"^\s*set_(?:input|output)_delay\b", text, re.M))
    wrong = wrong_periods(text, periods)
    name = os.path.basename(path)
    if sorted(clocks) != sorted(CLOCKS):
        fail(f"{path}: clocks {sorted(clocks)}, not {', '.join(CLOCKS)}")
    elif wrong:
        fail(f"{path}: {wrong}")
    elif held != {"scan_en": MODES[mode], "test_mode": MODES[mode]}:
        fail(f"{path}: case analysis {held}, not scan_en and test_mode at {MODES[mode]}")
    elif budgets == 0:
        fail(f"{path}: no port budget")
    else:
        passed(f"SDC {name}: {clock_text(periods)}, scan_en and test_mode at {MODES[mode]}, {budgets} port budgets")


def check_same_but_period(path, base, period, base_period):
    # The grades differ in the core period alone, so with each file's own
    # period written as one token the two must be the same line for line.
    def lines(name, value):
        token = re.compile(rf"(?<![0-9.]){re.escape(f'{value:.4f}')}(?![0-9])")
        return [token.sub("PERIOD", line) for line in read(name).splitlines()]

    ours, theirs = lines(path, period), lines(base, base_period)
    differ = [index + 1 for index, (line, other) in enumerate(zip(ours, theirs)) if line != other]
    if len(ours) != len(theirs):
        fail(f"{path}: {len(ours)} lines against {len(theirs)} in {base}")
    elif differ:
        fail(f"{path}: {len(differ)} lines differ from {base} beyond the core period, the first line {differ[0]}")
    else:
        uses = sum(line.count("PERIOD") for line in ours)
        passed(f"SDC {os.path.basename(path)}: equal to {os.path.basename(base)} but for the core period, "
               f"{period:g} ns in place of {base_period:g} ns at {uses} places")


# ------------------------------------------------------------------
# Read-backs
# ------------------------------------------------------------------

def problems_of(text):
    problems = []
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if not re.match(r"\s*(\[(WARNING|ERROR)\b|warning\b|error\b|FAIL\b)", line, re.I):
            continue
        listed = re.match(r"Warning: There are (\d+) unconstrained endpoints\.", line)
        if listed:
            names = {name.strip() for name in lines[index + 1:index + 1 + int(listed.group(1))]}
            if names <= UNREAD_INPUTS:
                continue
        problems.append(line.strip())
    return problems


def check_read_logs(folder, signals, reads, tags):
    # reads: SDC name after the top's, its mode, and the sign-off figures by grade
    for name, mode, runs in reads:
        for corner in CORNERS:
            path = os.path.join(folder, f"read_{name}_{corner}.log")
            text = read(path)
            problems = problems_of(text)
            slack = dict(re.findall(r"^worst slack (max|min) (\S+)", text, re.M))
            ports = re.search(r"^ports (\d+)", text, re.M)
            if problems:
                fail(f"{path}: {len(problems)} warnings or errors, the first {problems[0]}")
            elif len(slack) != 2 or not ports:
                fail(f"{path}: no slack or port count")
            elif int(ports.group(1)) != len(signals):
                fail(f"{path}: {ports.group(1)} ports, not the abstract's {len(signals)}")
            else:
                signed_texts = []
                for run, figures in runs:
                    signed = [figures.get(f"{kind}_slack_{mode}_{CORNERS[corner]}_ns") for kind in ("setup", "hold")]
                    values = ", ".join("none" if value is None else f"{value:+.3f}" for value in signed)
                    signed_texts.append(f"{run} {values}")
                passed(f"read-back {name} {corner}: netlist, SPEF and SDC with no warning, check_setup finding nothing "
                       f"but the unread inputs {', '.join(sorted(UNREAD_INPUTS))}, "
                       f"setup {float(slack['max']):+.3f} ns, hold {float(slack['min']):+.3f} ns "
                       f"(sign-off {'; '.join(signed_texts)})")

    for prefix, tag in tags:
        path = os.path.join(folder, f"read_cell{tag}.log")
        text = read(path)
        problems = problems_of(text)
        if problems or not re.search(r"^views agree$", text, re.M):
            fail(f"{path}: abstract and timing views {prefix}_slow.lib and {prefix}_fast.lib disagree or warn, "
                 f"{problems[:1]}")
        else:
            passed(f"read-back of the abstract and the timing views {prefix}_slow.lib and {prefix}_fast.lib: "
                   f"pins agree by name and direction")


# ------------------------------------------------------------------
# Sign-off run
# ------------------------------------------------------------------

def check_signoff(folder, runs, period, digests, starts=()):
    path = os.path.join(folder, runs, "report.json")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
        return {}
    figures = report.get("figures", {})
    clock = figures.get("period_clk_ns")
    if not isinstance(clock, (int, float)) or abs(clock - period) > 1e-6:
        fail(f"{path}: run {report.get('name')} timed clk at {clock} ns, not {period} ns")
    else:
        passed(f"sign-off run {report.get('name')} in {runs}/: clk at {period:g} ns")
    inputs = report.get("inputs", {})
    for suffix, view in ((".gds", f"{TOP}.gds"), (".def", f"{TOP}.def")):
        # The run of an ECO also reads the layout that it started from.
        names = [name for name in inputs if name.endswith(suffix) and name not in starts]
        if len(names) != 1:
            fail(f"{path}: inputs name {len(names)} {suffix} files, not one")
        elif inputs[names[0]] != digests[view]:
            fail(f"{path}: the run read {names[0]} with another checksum than {view}")
        else:
            passed(f"sign-off run {report.get('name')} read this {view} (as {names[0]})")
    summary = ", ".join(f"{label} {figures[key]:.3f}{unit}" for label, key, unit in
                        (("setup", "setup_slack_ns", " ns"), ("hold", "hold_slack_ns", " ns"),
                         ("IR drop", "ir_drop_pct", "%")) if isinstance(figures.get(key), (int, float)))
    print(f"NOTE  sign-off run {report.get('name')}: verdict {report.get('verdict')}, {summary}")
    if report.get("verdict") is None:
        fail(f"{path}: no verdict")
    return figures


def check_proof(path, verdict):
    lines = [line.strip() for line in read(path).splitlines()]
    if verdict not in lines:
        fail(f"{path}: no line '{verdict}'")
    else:
        passed(f"equivalence proof: {verdict}")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--proof", help="hand-off file of the equivalence proof")
    parser.add_argument("--proof-verdict", default="EQUIV PASS")
    parser.add_argument("--base", help="hand-off folder whose pins and port budgets must be kept")
    parser.add_argument("--start", action="append", default=[],
                        help="a layout that the sign-off run reads as its frozen start, besides the revision's own")
    parser.add_argument("--grade", nargs=3, action="append", required=True, metavar=("PREFIX", "PERIOD", "RUNS"),
                        help="a speed grade: prefix of its SDC and timing views, clk period in ns, and the "
                             "subfolder of its sign-off reports")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    folder = arguments.folder

    def view(name):
        return os.path.join(folder, name)

    print(f"hand-off of revision {arguments.revision} in {folder}")
    sizes = {}
    for path in arguments.files:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path}: missing or empty")
        else:
            sizes[path] = os.path.getsize(path)
    if failures:
        return 1
    passed(f"{len(sizes)} files present and non-empty, {sum(sizes.values()) / 1e6:.0f} MB")
    digests = {os.path.relpath(path, folder): digest(path) for path in arguments.files}

    grades = []
    for prefix, period, runs in arguments.grade:
        if prefix != TOP and not prefix.startswith(f"{TOP}_"):
            parser.error(f"grade prefix {prefix} does not start with {TOP}")
        grades.append((prefix, prefix[len(TOP):], float(period), runs))

    die, signals = check_abstract(view(f"{TOP}.lef"))
    check_gds(view(f"{TOP}.gds"), die, signals)
    check_def(view(f"{TOP}.def"), die, signals)
    check_netlist(view(f"{TOP}.v"), signals)
    for corner in CORNERS:
        check_spef(view(f"{TOP}_{corner}.spef"), corner)
    if digests[f"{TOP}_slow.spef"] == digests[f"{TOP}_fast.spef"]:
        fail("the slow and fast SPEF files are the same")

    # ------------------------------------------------------------------
    # Each grade's views and sign-off run
    # ------------------------------------------------------------------

    # Read-backs are named by the SDC after the top's name (shift, func,
    # 144_func). Shift is read back against every grade's run.
    check_sdc(view(f"{TOP}_shift.sdc"), "shift", SHIFT_PERIODS)
    sdcs = [f"{TOP}_shift.sdc"]
    runs = []
    reads = []
    for prefix, tag, period, folder_name in grades:
        periods = {"clk": period, "reg_clk": REGISTER_PERIOD}
        timing = {}
        for corner in CORNERS:
            timing[corner] = check_timing_view(view(f"{prefix}_{corner}.lib"), corner, signals)
            check_view_constraints(os.path.join(arguments.logs, f"view{tag}_{corner}.sdc"),
                                   f"{prefix}_{corner}.lib", periods)
        # With several corners in one session, a view can take another
        # corner's figures, so each of these must be below the slow view's
        # in the fast one.
        if timing["slow"] and timing["fast"]:
            kept = [key for key in ("clock_to_output", "clk_period", "reg_clk_period")
                    if timing["fast"].get(key, 0) >= timing["slow"].get(key, 0)]
            if kept:
                fail(f"the fast view {prefix}_fast.lib's {', '.join(kept)} is not below the slow view's")
            else:
                passed(f"the fast view {prefix}_fast.lib's clock to output and least periods are below the slow view's")
            if "clk_period" in timing["slow"]:
                print(f"NOTE  {prefix}_slow.lib: least clk period {timing['slow']['clk_period']:.3f} ns "
                      f"against the grade's {period:g} ns")
        check_sdc(view(f"{prefix}_func.sdc"), "func", periods)
        sdcs.append(f"{prefix}_func.sdc")
        runs.append((prefix, check_signoff(folder, folder_name, period, digests, arguments.start)))
        reads.append((f"{prefix}_func"[len(TOP) + 1:], "func", runs[-1:]))
    reads.append(("shift", "shift", runs))

    # The grades' functional SDCs differ in the core period alone. The
    # timing views hold delays and checks, not slack, so they can be equal.
    base_prefix, _, base_period, _ = grades[0]
    for prefix, _, period, _ in grades[1:]:
        check_same_but_period(view(f"{prefix}_func.sdc"), view(f"{base_prefix}_func.sdc"), period, base_period)
        for corner in CORNERS:
            same = digests[f"{prefix}_{corner}.lib"] == digests[f"{base_prefix}_{corner}.lib"]
            print(f"NOTE  {prefix}_{corner}.lib {'equals' if same else 'differs from'} {base_prefix}_{corner}.lib")

    check_read_logs(arguments.logs, signals, reads, [(prefix, tag) for prefix, tag, _, _ in grades])
    if arguments.proof:
        check_proof(arguments.proof, arguments.proof_verdict)
    if arguments.base:
        check_same_pins(view(f"{TOP}.lef"), os.path.join(arguments.base, f"{TOP}.lef"))
        for name in sdcs:
            check_same_budgets(view(name), os.path.join(arguments.base, name))

    if failures:
        print(f"HANDOFF FAIL {arguments.revision}: {len(failures)} failures")
        return 1

    # ------------------------------------------------------------------
    # Manifest
    # ------------------------------------------------------------------

    with open(arguments.output, "w") as handle:
        handle.write("file\tbytes\tsha256\n")
        for path in arguments.files:
            name = os.path.relpath(path, folder)
            handle.write(f"{name}\t{sizes[path]}\t{digests[name]}\n")
    print(f"HANDOFF PASS {arguments.revision}: {len(sizes)} files, manifest {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
