#!/usr/bin/env python3
# ------------------------------------------------------------------
# grade_files.py: design files and periods of each speed grade
# ------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

# design file of the 128 MHz grade and the sign-off configuration that uses it
REVISIONS = {
    "base": ("design.json", "signoff/hts_top{suffix}.toml"),
    "eco": ("eco/design.json", "signoff/hts_top{suffix}_eco.toml"),
}


def grade_design(source, period):
    design = json.loads(Path(source).read_text())
    clock = design["clocks"][0]
    if clock["port"] != "clk":
        raise SystemExit(f"grade_files: the first clock of {source} is {clock['port']}, not clk")
    clock["period_ns"] = period
    clock["target_ns"] = period
    return json.dumps(design, indent=2) + "\n"


def config_period(path):
    """Period that the configuration's func mode gives the constraints."""
    text = Path(path).read_text()
    modes = re.split(r"^\[\[mode\]\]\s*$", text, flags=re.M)[1:]
    for mode in modes:
        mode = re.split(r"^\[", mode, flags=re.M)[0]
        if re.search(r'^name\s*=\s*"func"', mode, re.M):
            found = re.search(r'CORE_CLOCK_PERIOD\s*=\s*"([0-9.]+)"', mode)
            return float(found.group(1)) if found else None
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", action="append", required=True,
                        help="NAME=PERIOD for each grade, 128 first")
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed files and write nothing")
    args = parser.parse_args()

    grades = []
    for item in args.grade:
        name, period = item.split("=")
        grades.append((name, float(period)))

    failures = []
    base_name = grades[0][0]
    for name, period in grades:
        suffix = "" if name == base_name else f"_{name}"
        for revision, (source, config) in REVISIONS.items():
            design_path = Path(source).with_name(Path(source).stem + suffix + ".json")
            if suffix:
                text = grade_design(source, period)
                if args.check:
                    if not design_path.exists() or design_path.read_text() != text:
                        failures.append(f"{design_path} is not design.json at {period} ns; run make grade-files")
                else:
                    design_path.write_text(text)
                    print(f"grade_files: wrote {design_path} at {period} ns")
            else:
                stated = json.loads(design_path.read_text())["clocks"][0]["period_ns"]
                if stated != period:
                    failures.append(f"{design_path} gives clk {stated} ns, grade {name} is {period} ns")

            config_path = config.format(suffix=suffix)
            stated = config_period(config_path) if Path(config_path).exists() else None
            if stated != period:
                failures.append(f"{config_path}: func mode sets CORE_CLOCK_PERIOD {stated}, grade {name} is {period} ns")

    for failure in failures:
        print(f"grade_files: {failure}")
    if failures:
        print("GRADE FILES FAIL")
        sys.exit(1)
    print(f"GRADE FILES PASS: {len(grades)} grades, {len(grades) * len(REVISIONS)} configurations")


if __name__ == "__main__":
    main()
