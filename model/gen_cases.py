#!/usr/bin/env python3
# ------------------------------------------------------------------
# gen_cases.py: generator of the testbench cases
# ------------------------------------------------------------------

import argparse
import colorsys
import math
import random
import sys
from pathlib import Path

import hts_model as model
from firmware import realistic_tables

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
WIDTH = model.STRIP_PIXELS

CONTROL_START = [(model.ADDR_CTRL, model.CTRL_PAGE_START), (model.ADDR_CTRL, model.CTRL_RUN)]

# ==================================================================
# Pixel content
# ==================================================================


def clip(value):
    return min(max(int(round(value)), 0), 4095)


def noisy(color, rng, amount):
    return tuple(clip(c + rng.randint(-amount, amount)) for c in color)


def hue_color(hue, saturation, value):
    return tuple(4095 * c for c in colorsys.hsv_to_rgb(hue % 1.0, saturation, value))


def stream_of(rows):
    stream = []
    for pair in range(0, len(rows), 2):
        for x in range(WIDTH):
            stream.append(rows[pair][x])
            stream.append(rows[pair + 1][x])
    return stream


# ==================================================================
# Case writing
# ==================================================================


def write_case(name, writes, streams, limit=model.ERROR_LIMIT):
    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)
    registers = model.RegisterFile(revision="eco" if limit == model.ECO_ERROR_LIMIT else "base")
    for address, data in writes:
        registers.write(address, data)
    if registers.error_limit != limit:
        raise ValueError(f"{name}: register writes give limit {registers.error_limit}, not {limit}")
    tables = registers.tables()

    model.write_hex(folder / "tables.hex", [model.pack_write(a, d) for a, d in writes], model.TABLE_DIGITS)
    lanes = []
    for lane, stream in enumerate(streams):
        results = model.run_lane_pairs(tables, stream, limit)
        codes = model.interleave(results)
        model.write_hex(folder / f"pix_{lane}.hex", [model.pack_color(c) for c in stream], model.PIXEL_DIGITS)
        model.write_hex(folder / f"drop_{lane}.hex", codes, model.DROP_DIGITS)
        statistics = model.Statistics()
        for result in results:
            statistics.merge(result.statistics)
        lanes.append((len(results), statistics))
    return tables, lanes


def coverage_table(lanes):
    header = ("Lane", "Pairs", "Regions", "Tetrahedra", "Vertices", "Ties", "Color clamps",
              "Error clamps", "Edge residual")
    rows = []
    for lane, (pairs, statistics) in enumerate(lanes):
        rows.append((str(lane), str(pairs),
                     str(len(statistics.regions)),
                     str(len(statistics.tetrahedra)),
                     str(len(statistics.vertices)),
                     str(statistics.ties),
                     f"{statistics.color_high} / {statistics.color_low}",
                     f"{statistics.error_high} / {statistics.error_low}",
                     str(statistics.edge_residual)))
    return rst_table(header, rows)


def rst_table(header, rows):
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(header[i].ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(row[i].ljust(widths[i]) for i in range(len(row))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# ==================================================================
# Workload
# ==================================================================

WORKLOAD_SWEEP = ((1.0, 1.0), (0.6, 0.7), (0.9, 0.4), (0.3, 0.9))
WORKLOAD_TINTS = (((200, 0, 0), (1024, 1024, 1024)),
                  ((0, 600, 2400), (3000, 3000, 3000)),
                  ((2048, 1500, 300), (100, 100, 100)),
                  ((3900, 200, 2000), (500, 2600, 2500)))


def workload_rows(lane, rng):
    saturation, value = WORKLOAD_SWEEP[lane]
    tints = WORKLOAD_TINTS[lane]
    rows = []
    for row in range(4):
        pixels = []
        for x in range(WIDTH):
            if x < 1536:
                hue = x / 1536 + lane / 4 + row / 500
                pixels.append(noisy(hue_color(hue, saturation, value), rng, 16))
            elif x < 2048:
                pixels.append(tints[(x - 1536) // 256])
            else:
                phase = (x - 2048) / 1024
                ramp = (phase * 4095,
                        (1 - phase) * 3500 + 300 * lane,
                        2048 + 1800 * math.sin(2 * math.pi * (phase + row / 16 + lane / 8)))
                pixels.append(noisy(ramp, rng, 32))
        rows.append(pixels)
    return rows


def make_workload():
    tables = realistic_tables()
    writes = model.tables_to_writes(tables) + CONTROL_START
    streams = [stream_of(workload_rows(lane, random.Random(100 + lane))) for lane in range(model.NUM_LANES)]
    _, lanes = write_case("workload", writes, streams)
    for lane, (_, statistics) in enumerate(lanes):
        if len(statistics.regions) != model.REGIONS:
            raise ValueError(f"workload lane {lane} misses a region")
    text = f"""\
The workload case runs the realistic table set on every lane for two row
pairs (12,288 pixels a lane). Each row holds a hue sweep with noise over
pixels 0 to 1,535, two flat tints of 256 pixels each over pixels 1,536 to
2,047, and noisy ramps over pixels 2,048 to 3,071. The sweep's saturation
and value and the tints differ between lanes. The coverage per lane is
listed below.

{coverage_table(lanes)}
"""
    return text


# ==================================================================
# README
# ==================================================================

README_HEAD = """\
.. ------------------------------------------------------------------
.. README.rst: testbench cases, generated by model/gen_cases.py
.. ------------------------------------------------------------------

=================
remora-hts cases
=================

1. Files
========

Every file in these folders is generated by ``model/gen_cases.py`` from the
reference model in ``model/hts_model.py`` and the table set of
``model/firmware.py``, with fixed seeds, so a regeneration gives the same
bytes. They are regenerated with::

    python3 model/gen_cases.py

and each case is verified against the model with::

    python3 model/hts_model.py --case tests/cases/NAME --check

The files are read with ``$readmemh``. Line 0 of every file is the number of
entries that follow, written with as many hex digits as an entry, and no
file holds a comment. The files of a case are listed below.

==============  ======  =====================================================
File            Digits  Entry
==============  ======  =====================================================
``tables.hex``  11      register write, ``{addr[11:0], data[31:0]}``, in order
``pix_L.hex``   9       pixel of lane L in port order, ``{c2, c1, c0}``
``drop_L.hex``  4       expected drop code of lane L in port order
==============  ======  =====================================================

Port order is ``A0 B0 A1 B1 ... A3071 B3071`` for each row pair, and the
first pair of every lane follows a page start. ``tables.hex`` ends with a
``CTRL`` write of ``PAGE_START`` and then a ``CTRL`` write that sets ``RUN``,
so it is written after a core reset and before the first pixel.

In the coverage tables, color clamps count channel values of ``b + s7``
above 8,191 and below -8,192, error clamps count stored errors beyond the
error limit on the high and the low side, and the edge residual is the
largest residual magnitude of a channel at pixel 0 or 3,071.
"""


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the cases under tests/cases")
    parser.parse_args(argv)
    sections = [("workload", make_workload())]
    text = README_HEAD
    for number, (name, body) in enumerate(sections, start=2):
        title = f"{number}. Case ``{name}``"
        text += f"\n{title}\n{'=' * len(title)}\n\n{body}"
    (CASES / "README.rst").write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
