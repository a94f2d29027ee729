#!/usr/bin/env python3
"""Agreement of the flow's timer with sign-off's on the same nets.

Joins two tables of scripts/timer_compare.tcl, one read by the layout tool
as the flow times a layout and one read by sign-off's timer on sign-off's
extraction, and writes for each net the driver, span, both readings of the
worst load slew and of the wire delay, and their difference. The summary
gives the largest differences and the nets on which the flow reads a slew
less than sign-off's by more than --tolerance (in ns, and as a share).
With --check, it fails (exit 1) if any such net is found, so it can stand as
a check that the flow sees every slew that sign-off sees.
"""

import argparse
import csv
import sys

FIELDS = ["net", "driver", "master", "loads", "span_um", "driver_slew_ns", "load_slew_ns",
          "wire_delay_ns", "net_cap_pf"]


def read(path):
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != FIELDS:
            sys.exit(f"timer_correlation: {path} has the columns {reader.fieldnames}, not {FIELDS}")
        rows = {}
        for row in reader:
            try:
                for key in ("span_um", "driver_slew_ns", "load_slew_ns", "net_cap_pf"):
                    row[key] = float(row[key])
                row["wire_delay_ns"] = None if row["wire_delay_ns"] == "-" else float(row["wire_delay_ns"])
            except ValueError as error:
                sys.exit(f"timer_correlation: unparsed row in {path}: {row} ({error})")
            rows[row["net"]] = row
    if not rows:
        sys.exit(f"timer_correlation: {path} holds no nets")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--flow", required=True, help="table read by the layout tool")
    parser.add_argument("--signoff", required=True, help="table read by sign-off's timer")
    parser.add_argument("--tolerance", type=float, default=0.05, help="ns, and the same share of sign-off's slew")
    parser.add_argument("--rst", help="table to write as reStructuredText")
    parser.add_argument("--title", default="")
    parser.add_argument("--check", action="store_true", help="fail where the flow reads a slew under sign-off's")
    arguments = parser.parse_args()

    flow = read(arguments.flow)
    signoff = read(arguments.signoff)
    if set(flow) != set(signoff):
        sys.exit(f"timer_correlation: the tables hold different nets ({len(set(flow) ^ set(signoff))} apart)")

    rows = []
    under = []
    slew_errors = []
    delay_errors = []
    for name in sorted(signoff, key=lambda key: -signoff[key]["span_um"]):
        mine, theirs = flow[name], signoff[name]
        slew_difference = mine["load_slew_ns"] - theirs["load_slew_ns"]
        slew_errors.append(abs(slew_difference))
        if mine["wire_delay_ns"] is None or theirs["wire_delay_ns"] is None:
            delay = "-"
        else:
            delay_difference = mine["wire_delay_ns"] - theirs["wire_delay_ns"]
            delay_errors.append(abs(delay_difference))
            delay = f"{delay_difference:+.3f}"
        if slew_difference < -max(arguments.tolerance, arguments.tolerance * theirs["load_slew_ns"]):
            under.append(name)
        rows.append([name, theirs["master"], f"{theirs['span_um']:.0f}", str(theirs["loads"]),
                     f"{mine['load_slew_ns']:.3f}", f"{theirs['load_slew_ns']:.3f}", f"{slew_difference:+.3f}",
                     "-" if mine["wire_delay_ns"] is None else f"{mine['wire_delay_ns']:.3f}",
                     "-" if theirs["wire_delay_ns"] is None else f"{theirs['wire_delay_ns']:.3f}", delay])

    header = ["Net", "Driver", "Span um", "Loads", "Flow slew", "Sign-off slew", "Difference",
              "Flow wire", "Sign-off wire", "Difference"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header[column].ljust(widths[column]) for column in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(row[column].ljust(widths[column]) for column in range(len(header))).rstrip())
    lines.append(rule)
    summary = (f"{len(rows)} nets: load slew differs by at most {max(slew_errors):.3f} ns "
               f"(mean {sum(slew_errors) / len(slew_errors):.3f}); wire delay by at most "
               + (f"{max(delay_errors):.3f} ns on {len(delay_errors)} timed nets" if delay_errors else "- (no timed net)")
               + f"; {len(under)} nets where the flow reads a slew more than {arguments.tolerance} ns "
               f"and {arguments.tolerance:.0%} under sign-off's")
    text = "\n".join(lines) + "\n\n" + summary + "\n"
    if arguments.rst:
        with open(arguments.rst, "w") as handle:
            handle.write((arguments.title + "\n\n" if arguments.title else "") + text)
    print(text, end="")
    if under:
        print("under: " + " ".join(under[:20]) + (" ..." if len(under) > 20 else ""))
    if arguments.check:
        print("TIMER CORRELATION " + ("FAIL" if under else "PASS"))
        sys.exit(1 if under else 0)


if __name__ == "__main__":
    main()
