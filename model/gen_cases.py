#!/usr/bin/env python3
# ------------------------------------------------------------------
# gen_cases.py: generator of the testbench cases
# ------------------------------------------------------------------

import argparse
import colorsys
import copy
import math
import random
import sys
import textwrap
from collections import Counter
from pathlib import Path

import hts_model as model
from firmware import realistic_tables

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
WIDTH = model.STRIP_PIXELS

CONTROL_START = [(model.ADDR_CTRL, model.CTRL_PAGE_START), (model.ADDR_CTRL, model.CTRL_RUN)]
ECO_START     = [(model.ADDR_CTRL, model.CTRL_PAGE_START | model.CTRL_SATURATE),
                 (model.ADDR_CTRL, model.CTRL_RUN | model.CTRL_SATURATE)]
READ_SPAN     = 0x600

# Revision whose register file computes the cases, and the output folder
settings = {"revision": "eco", "cases": CASES}

# ==================================================================
# Pixel content
# ==================================================================


def clip(value):
    return min(max(int(round(value)), 0), 4095)


def noisy(color, rng, amount):
    return tuple(clip(c + rng.randint(-amount, amount)) for c in color)


def hue_color(hue, saturation, value):
    return tuple(4095 * c for c in colorsys.hsv_to_rgb(hue % 1.0, saturation, value))


def sample_in(tables, tetrahedron, rng, bias=(1, 1, 1, 1)):
    corners = [tables.vertex_color[v] for v in tables.tetra[tetrahedron]]
    for _ in range(1000):
        weights = [rng.random() * b for b in bias]
        total = sum(weights)
        color = tuple(clip(sum(weights[k] * corners[k][j] for k in range(4)) / total) for j in range(3))
        if model.tetrahedron_of(tables, color) == tetrahedron:
            return color
    raise ValueError(f"no color found inside tetrahedron {tetrahedron}")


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


def load_writes(writes):
    registers = model.RegisterFile(revision=settings["revision"])
    for address, data in writes:
        registers.write(address, data)
    return registers


def write_case(name, writes, streams, limit=model.ERROR_LIMIT, read_back=False):
    folder = settings["cases"] / name
    folder.mkdir(parents=True, exist_ok=True)
    registers = load_writes(writes)
    if registers.error_limit != limit or not registers.running:
        raise ValueError(f"{name}: register writes leave RUN at 0 or give limit {registers.error_limit}")
    tables = registers.tables()

    model.write_hex(folder / "tables.hex", [model.pack_write(a, d) for a, d in writes], model.TABLE_DIGITS)
    if read_back:
        values = [model.pack_write(a, registers.read(a)) for a in range(READ_SPAN)]
        model.write_hex(folder / "read.hex", values, model.TABLE_DIGITS)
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


def wrap(text):
    return textwrap.fill(text, width=76)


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
# Tables
# ==================================================================

TIE_TETRAHEDRA = {4: (1, 0), 17: (2, 1)}
RISING_TETRAHEDRON = 1
FALLING_TETRAHEDRON = 22
IGNORED_ADDRESSES = (0x003, 0x0FF, 0x124, 0x230, 0x318, 0x403, 0x45F, 0x520, 0x5FF, 0xFFF)


def stress_tables():
    tables = realistic_tables()
    for tetrahedron, (copy_to, copy_from) in TIE_TETRAHEDRA.items():
        rows = list(tables.matrix[tetrahedron])
        rows[copy_to] = rows[copy_from]
        tables.matrix[tetrahedron] = tuple(rows)

    # The rising tetrahedron keeps only paper and light grey, so the residual
    # of dense colors grows until the corrected color and the stored error
    # saturate. The falling one keeps only full coverage and red, with every
    # matrix entry at -512, so light colors saturate low and the widest
    # products of the weight unit occur.
    tables.tetra[RISING_TETRAHEDRON] = (0, 15, 0, 15)
    tables.matrix[RISING_TETRAHEDRON] = ((511, 511, 511), (-512, -512, -512), (0, 0, 0))
    tables.tetra[FALLING_TETRAHEDRON] = (7, 6, 7, 6)
    tables.matrix[FALLING_TETRAHEDRON] = ((-512, -512, -512),) * 3
    tables.validate()
    return tables


def stress_writes(tables, control, rng):
    writes = []
    for address, data in model.tables_to_writes(tables):
        mask = model.field_mask(address)
        if model.ADDR_MAP <= address < model.ADDR_MAP + 48 and data == 23:
            data = rng.choice((24, 31))
        writes.append((address, data | (rng.getrandbits(32) & ~mask)))
    for address in IGNORED_ADDRESSES + (model.ADDR_STATUS, model.ADDR_ID):
        writes.append((address, rng.getrandbits(32)))
    writes += control
    writes += [(model.ADDR_VERTEX + 3, 0xFFFF_FFFF), (model.ADDR_MAP, 23), (model.ADDR_TETRA + 7, 0)]
    return writes


def tables_rows(lane, rng):
    geometry = realistic_tables()
    rising = lambda: sample_in(geometry, RISING_TETRAHEDRON, rng, (1, 3, 1, 1))
    falling = lambda: sample_in(geometry, FALLING_TETRAHEDRON, rng, (6, 2, 1, 1))
    left, right = (rising, falling) if lane % 2 == 0 else (falling, rising)
    order = list(range(model.TETRAHEDRA))
    rows = []
    for row in range(4):
        rng.shuffle(order)
        middle = []
        for tetrahedron in order:
            color = sample_in(geometry, tetrahedron, rng)
            middle += [noisy(color, rng, 6) for _ in range(40)]
        for tetrahedron in TIE_TETRAHEDRA:
            middle += [sample_in(geometry, tetrahedron, rng) for _ in range(160)]
        middle += [rising() for _ in range(120)]
        middle += [falling() for _ in range(120)]
        while len(middle) < WIDTH - 16:
            middle.append(tuple(rng.randrange(4096) for _ in range(3)))
        shift = rng.randrange(len(middle))
        middle = middle[shift:] + middle[:shift]
        rows.append([left() for _ in range(8)] + middle + [right() for _ in range(8)])
    return rows


def tables_streams():
    return [stream_of(tables_rows(lane, random.Random(200 + lane))) for lane in range(model.NUM_LANES)]


def check_stress(name, lanes, limit):
    for lane, (_, statistics) in enumerate(lanes):
        problems = []
        if len(statistics.tetrahedra) != model.TETRAHEDRA:
            problems.append("a tetrahedron is unused")
        if len(statistics.vertices) != model.VERTICES:
            problems.append("a vertex is never chosen")
        if statistics.ties < 100:
            problems.append("too few ties")
        if not (statistics.color_high and statistics.color_low and statistics.error_high and statistics.error_low):
            problems.append("a saturation is not hit")
        if statistics.edge_residual < 4 * limit:
            problems.append("the edge residuals are small")
        if problems:
            raise ValueError(f"{name} lane {lane}: " + ", ".join(problems))


def choice_table(lanes):
    total = model.Statistics()
    for _, statistics in lanes:
        total.merge(statistics)
    rows = []
    for index in range(model.TETRAHEDRA):
        vertex = str(total.vertices[index]) if index < model.VERTICES else ""
        rows.append((str(index), str(total.tetrahedra[index]), vertex))
    return rst_table(("Index", "Pixels in tetrahedron", "Choices of vertex"), rows), total


def make_tables():
    tables = stress_tables()
    writes = stress_writes(tables, CONTROL_START, random.Random(300))
    _, lanes = write_case("tables", writes, tables_streams(), read_back=True)
    check_stress("tables", lanes, model.ERROR_LIMIT)
    choices, total = choice_table(lanes)
    text = f"""\
The tables case runs a table set made from the realistic one with four
changes, so that every table path and saturation is exercised, for two row
pairs a lane. Tetrahedra 4 and 17 repeat one matrix row in another, so two
of their weights are always equal and every pixel whose largest weight is the
repeated one is an exact tie that goes to the lower vertex. Tetrahedron 1
keeps only paper and light grey (vertices 0, 15, 0, 15) with matrix entries
at 511 and -512, so dense colors in it drive the corrected color above 8,191
and the stored error to 511. Tetrahedron 22 keeps only full coverage and red
(vertices 7, 6, 7, 6) with every matrix entry at -512, so light colors in it
drive both below their ranges, with the widest weight products and a
three-way tie on every pixel.

Each row holds 40 pixels in each of the 24 tetrahedra in a shuffled order,
160 pixels in each tie tetrahedron, 120 in each saturating one and random
colors for the rest, rotated by a random amount. The first and last eight
pixels of every row lie in the saturating tetrahedra, so the row edges carry
large residuals, rising at the left edge of lanes 0 and 2 and falling at the
left edge of lanes 1 and 3.

``tables.hex`` sets every data bit that no field names at random, writes 24 or 31 to the ``MAP`` entries that select tetrahedron 23
(both store 23), and writes random data to ``STATUS``, ``ID``, row 3 of a
matrix group and addresses that the map does not list, all of which must be
ignored. After ``RUN`` is set it writes ``VERTEX_D`` of vertex 1, ``MAP``
entry 0 and ``TETRA`` 7, which must be ignored too. ``read.hex`` holds the
value that each address from ``0x000`` to ``0x5FF`` reads after these writes
with every lane idle, in the format of ``tables.hex``.

The coverage per lane is listed below.

{coverage_table(lanes)}

{wrap(f"Over all lanes there are {total.ties} ties, {total.color_high} high and "
       f"{total.color_low} low color clamps and {total.error_high} high and "
       f"{total.error_low} low error clamps. The pixels that fall in each "
       f"tetrahedron and the choices of each vertex, summed over the lanes, are "
       f"listed below.")}

{choices}
"""
    return text


# ==================================================================
# ECO tables
# ==================================================================


def make_eco_tables(base_codes):
    tables = stress_tables()
    writes = stress_writes(tables, ECO_START, random.Random(300))
    _, lanes = write_case("eco_tables", writes, tables_streams(), model.NARROW_LIMIT, read_back=True)
    check_stress("eco_tables", lanes, model.NARROW_LIMIT)
    folder = settings["cases"] / "eco_tables"
    rows = []
    for lane, (_, statistics) in enumerate(lanes):
        eco_codes = model.read_hex(folder / f"drop_{lane}.hex", model.DROP_DIGITS)
        differ = sum(a != b for a, b in zip(eco_codes, base_codes[lane]))
        rows.append((str(lane), f"{statistics.error_high} / {statistics.error_low}", str(differ)))

    # SATURATE taken out of the writes gives the tables case's codes
    cleared = [(a, d & ~model.CTRL_SATURATE if a == model.ADDR_CTRL else d) for a, d in writes]
    registers = load_writes(cleared)
    for lane, stream in enumerate(tables_streams()):
        codes = model.run_lane(tables, stream, registers.error_limit)
        if codes != base_codes[lane]:
            raise ValueError(f"eco_tables lane {lane}: the codes without SATURATE are not the tables case's")
        model.write_hex(folder / f"clear_{lane}.hex", codes, model.DROP_DIGITS)
    switch_text = make_switch(tables, writes, base_codes)
    text = f"""\
The eco_tables case holds the drop codes of the ECO revision, in which
``CTRL.SATURATE`` (bit 2) makes the line buffer store errors clamped at plus
or minus 255 instead of 511. Its pixels and table writes are those of the
tables case, except that both ``CTRL`` writes also set ``SATURATE``. The base
revision ignores that bit, so its drop codes differ from these, and the model
checks this case as the ECO revision (``--revision auto`` takes it from the
bit). The clamp counts and the codes that differ from the tables case are
listed below.

{rst_table(("Lane", "Error clamps at 255", "Codes that differ"), rows)}

``clear_L.hex`` holds the codes of the ECO revision for the same writes with
``SATURATE`` taken out of them. They equal the tables case's codes, which the
generator requires.

{switch_text}
The coverage per lane is listed below.

{coverage_table(lanes)}
"""
    return text


# ==================================================================
# Writes of SATURATE in mid-row
# ==================================================================

# Row B pixels after which each lane stands stalled for the two writes, the
# first candidates of a search for a boundary that the codes resolve.
SWITCH_FIRST  = (1000, 2000)
SWITCH_SPAN   = 300
SWITCH_WRITES = (model.CTRL_RUN, model.CTRL_RUN | model.CTRL_SATURATE)


def boundary_codes(tables, pair_1, sums, limits):
    channels = [model.scale_errors([sums[x][j] for x in range(WIDTH)], limits)[0] for j in range(3)]
    stored = [tuple(channels[j][x] for j in range(3)) for x in range(WIDTH)]
    result = model.run_pair(tables, pair_1[0], pair_1[1], stored)
    return result.row_a.codes + result.row_b.codes


def row_limits(boundaries):
    limits = []
    limit = model.NARROW_LIMIT
    for x in range(WIDTH):
        if x in boundaries:
            limit = model.ERROR_LIMIT if limit == model.NARROW_LIMIT else model.NARROW_LIMIT
        limits.append(limit)
    return limits


# A lane that applies a write one error early or late moves both of its
# boundaries by one pixel. The first boundary is one whose move changes the
# codes of pair 1 in either direction, and the second makes both moves of
# the two together change them.
def switch_search(tables, stream, lane):
    pairs = list(model.split_pairs(stream))
    pair_0 = model.run_pair(tables, *pairs[0])
    sums = model.below_sums(pair_0.row_b)
    unclamped = [model.scale_errors([sums[x][j] for x in range(WIDTH)], 1 << 20)[0] for j in range(3)]
    wide = [any(abs(unclamped[j][x]) > model.NARROW_LIMIT for j in range(3)) for x in range(WIDTH)]

    def codes(boundaries):
        return boundary_codes(tables, pairs[1], sums, row_limits(boundaries))

    def candidates(first):
        for y in range(first + 37 * lane, first + 37 * lane + SWITCH_SPAN):
            boundary = model.stored_while_stalled(y)
            if wide[boundary - 1] or wide[boundary]:
                yield boundary

    for early in candidates(SWITCH_FIRST[0]):
        if codes([early - 1]) != codes([early]) or codes([early + 1]) != codes([early]):
            break
    else:
        raise ValueError(f"eco_tables lane {lane}: no switch point near row B pixel {SWITCH_FIRST[0]}")
    for late in candidates(SWITCH_FIRST[1]):
        nominal = codes([early, late])
        if codes([early - 1, late - 1]) != nominal and codes([early + 1, late + 1]) != nominal:
            return [early, late]
    raise ValueError(f"eco_tables lane {lane}: no switch point near row B pixel {SWITCH_FIRST[1]}")


def make_switch(tables, writes, base_codes):
    streams = tables_streams()
    stops = []
    for lane, stream in enumerate(streams):
        boundaries = switch_search(tables, stream, lane)
        stops.append([2 * (b + model.LAG + model.SHARE_REGISTER // 2 + 1) + 2 for b in boundaries])
    events = [(SWITCH_WRITES[k], [stops[lane][k] for lane in range(model.NUM_LANES)])
              for k in range(len(SWITCH_WRITES))]
    folder = settings["cases"] / "eco_tables"
    model.write_switch(folder / "switch.hex", events)

    rows = []
    for lane, stream in enumerate(streams):
        limits = model.switched_limits(load_writes(writes), [(d, s[lane]) for d, s in events],
                                       len(stream) // model.PAIR_PIXELS)
        codes = model.run_lane(tables, stream, row_limits=limits)
        model.write_hex(folder / f"switch_{lane}.hex", codes, model.DROP_DIGITS)
        eco_codes = model.read_hex(folder / f"drop_{lane}.hex", model.DROP_DIGITS)
        pixels = [(s[lane] - 2) // 2 for _, s in events]
        first = [model.stored_while_stalled(y) for y in pixels]
        rows.append((str(lane), f"{pixels[0]}, {pixels[1]}", f"{first[0]}, {first[1]}",
                     str(sum(a != b for a, b in zip(codes, eco_codes))),
                     str(sum(a != b for a, b in zip(codes, base_codes[lane])))))
    header = ("Lane", "Stalled after row B pixel", "First error at the new limit",
              "Codes unlike drop", "Codes unlike clear")
    text = f"""\
``switch.hex`` and ``switch_L.hex`` cover writes of ``SATURATE`` with ``RUN``
at 1 in mid-row. The run starts as ``drop_L.hex`` does. In row pair 0 every
lane stands stalled after a row B pixel of its own, waiting for the next row
A pixel, while ``CTRL`` is written with ``RUN`` alone, and later after
another while ``CTRL`` is written with ``RUN`` and ``SATURATE``.
``switch.hex`` holds for each write the data and then the pixels that each
lane takes before it, lane 0 first, 8 hex digits each. A lane stalled after
row B pixel ``y`` has stored the errors of pixels 0 to ``y - 11``, so the
write applies from pixel ``y - 10`` on (``interface.rst``, section 4.3).
The stall points are the first of a fixed search for which the codes of
pair 1 change when both first pixels at the new limit move by one pixel,
earlier or later, as they would in a lane that applied the writes one error
early or late. The stall points and the codes that differ from
``drop_L.hex`` and ``clear_L.hex`` are listed below.

{rst_table(header, rows)}
"""
    return text


# ==================================================================
# Lag
# ==================================================================

LAG_POSITIONS = ((1,), (1000,), (3071,), (1536, 2600))
LAG_TONES = ((2048, 1800, 1200), (1500, 1500, 1500), (1300, 2200, 2600), (2600, 900, 2000),
             (1800, 2400, 1000), (900, 1400, 2100), (2400, 2400, 2400), (1000, 3000, 1700),
             (3100, 2500, 1200), (700, 700, 1900))
LAG_EXTREMES = ((4095, 0, 0), (0, 4095, 0), (0, 0, 4095), (4095, 4095, 0), (0, 4095, 4095),
                (4095, 0, 4095), (0, 0, 0), (4095, 4095, 4095), (3071, 1024, 0), (0, 1024, 3071),
                (1024, 0, 3071), (3071, 0, 1024), (1024, 3071, 0), (0, 3071, 1024))


def lag_pair(tone, extreme, positions):
    row_a = [tone] * WIDTH
    for position in positions:
        row_a[position] = extreme
    return row_a, [tone] * WIDTH


def lag_search(tables, lane, used):
    positions = LAG_POSITIONS[lane]
    tones = LAG_TONES[lane:] + LAG_TONES[:lane]
    for tone in tones:
        if tone in used:
            continue
        for extreme in LAG_EXTREMES:
            row_a, row_b = lag_pair(tone, extreme, positions)
            kept = model.run_pair(tables, row_a, row_b)
            withheld = model.run_pair(tables, row_a, row_b, withheld_s3=set(positions))
            if all(kept.row_b.codes[p - 1] != withheld.row_b.codes[p - 1] for p in positions):
                flat = model.run_pair(tables, [tone] * WIDTH, row_b)
                return tone, extreme, row_a, row_b, kept, withheld, flat
    raise ValueError(f"lag lane {lane}: no tone makes row B depend on the 3/16 share")


def make_lag():
    tables = realistic_tables()
    writes = model.tables_to_writes(tables) + CONTROL_START
    streams = []
    rows = []
    used = set()
    for lane in range(model.NUM_LANES):
        tone, extreme, row_a, row_b, kept, withheld, flat = lag_search(tables, lane, used)
        used.add(tone)
        streams.append(stream_of([row_a, row_b]))
        for position in LAG_POSITIONS[lane]:
            x = position - 1
            share = tuple(kept.row_a.shares[position][j][1] for j in range(3))
            rows.append((str(lane), str(position), str(tone), str(extreme),
                         str(kept.row_a.residuals[position]), str(share),
                         f"{kept.row_b.codes[x]:04x}", f"{withheld.row_b.codes[x]:04x}",
                         f"{flat.row_b.codes[x]:04x}"))
    write_case("lag", writes, streams)
    header = ("Lane", "x+1", "Tone", "A(x+1)", "Residual of A(x+1)", "3/16 share",
              "B(x)", "Without share", "Flat")
    text = f"""\
The lag case covers the second-row lag. Each lane holds one row pair of the
realistic table set, a flat tone in both rows with one extreme color in row A
at pixel x+1, so that the 3/16 share of A(x+1) is the only share that reaches
row B pixel x from it. The tone and the extreme color are the first of a
fixed list, not taken by another lane, for which B(x)'s drop code changes
when that share is withheld.
A lane that sums row B's base before A(x+1) is decided therefore gives a
wrong code at B(x). The positions, colors and codes are listed below, with
B(x)'s code as expected, as it is without the share, and as it is when row A
is flat.

{rst_table(header, rows)}
"""
    return text


# ==================================================================
# Planes
# ==================================================================

PLANE_OFFSETS     = (-1, 0, 1)
PLANE_SMALLEST    = 64
PLANE_ATTEMPTS    = 200000


def plane_coefficients(rng):
    while True:
        a = [rng.choice((-1, 1)) * rng.randint(PLANE_SMALLEST, 128) for _ in range(3)]
        a = [min(value, 127) for value in a]
        if min(a) >= 0 or max(a) <= 0:
            continue
        solved = max(range(3), key=lambda j: abs(a[j]))
        stepped = [j for j in range(3) if j != solved and math.gcd(a[j], a[solved]) == 1]
        if stepped:
            return tuple(a), solved, stepped[0]


def region_color(region, rng):
    while True:
        color = tuple(rng.randrange(4096) for _ in range(3))
        if model.region_of(color) == region:
            return color


def plane_tables(rng):
    tables = model.Tables()
    layout = []
    for region in range(model.REGIONS):
        coefficients = []
        thresholds = []
        for plane in range(model.PLANES_PER_REGION):
            a, solved, stepped = plane_coefficients(rng)
            anchor = region_color(region, rng)
            coefficients.append(a)
            thresholds.append(sum(a[j] * anchor[j] for j in range(3)))
            layout.append((region, plane, solved, stepped))
        tables.plane_a[region] = coefficients
        tables.plane_d[region] = thresholds

    # Every tetrahedron repeats one vertex, so its drop code follows from
    # the locator alone and the weights only move the error. The eight
    # outcomes of a region reach eight different vertices.
    tables.vertex_drop = rng.sample(range(1, 1 << 16), model.VERTICES)
    tables.vertex_color = [tuple(rng.randrange(4096) for _ in range(3)) for _ in range(model.VERTICES)]
    for tetrahedron in range(model.TETRAHEDRA):
        tables.tetra[tetrahedron] = (tetrahedron % model.VERTICES,) * 4
        tables.matrix[tetrahedron] = tuple(tuple(rng.randint(-512, 511) for _ in range(3)) for _ in range(3))
    for region in range(model.REGIONS):
        tables.map[region] = [(8 * region + outcome) % model.TETRAHEDRA for outcome in range(model.OUTCOMES)]
    tables.validate()
    return tables, layout


def plane_point(tables, place, offset, rng):
    region, plane, solved, stepped = place
    a = tables.plane_a[region][plane]
    target = tables.plane_d[region][plane] + offset
    free = 3 - solved - stepped
    modulus = abs(a[solved])
    inverse = pow(a[stepped], -1, modulus)
    for _ in range(PLANE_ATTEMPTS):
        color = [0, 0, 0]
        color[free] = rng.randrange(4096)
        residue = ((target - a[free] * color[free]) * inverse) % modulus
        color[stepped] = residue + modulus * rng.randrange((4095 - residue) // modulus + 1)
        rest = target - a[free] * color[free] - a[stepped] * color[stepped]
        color[solved] = rest // a[solved]
        if 0 <= color[solved] <= 4095 and model.region_of(color) == region:
            return tuple(color)
    raise ValueError(f"plane {region}.{plane}: no color at offset {offset}")


def plane_rows(tables, layout, rng):
    targets = [(place, offset) for place in layout for offset in PLANE_OFFSETS]
    chosen = [targets[n % len(targets)] for n in range(2 * WIDTH)]
    rng.shuffle(chosen)
    pixels = [plane_point(tables, place, offset, rng) for place, offset in chosen]
    return [pixels[:WIDTH], pixels[WIDTH:]]


def plane_offsets(tables, stream):
    counts = Counter()
    for color in stream:
        region = model.region_of(color)
        for plane in range(model.PLANES_PER_REGION):
            a = tables.plane_a[region][plane]
            offset = sum(a[j] * color[j] for j in range(3)) - tables.plane_d[region][plane]
            if offset in PLANE_OFFSETS:
                counts[(region, plane, offset)] += 1
    return counts


def shifted_codes(tables, streams, region, plane, shift):
    moved = copy.deepcopy(tables)
    moved.plane_d[region][plane] += shift
    return [model.run_lane(moved, stream) for stream in streams]


def make_planes():
    rng = random.Random(400)
    tables, layout = plane_tables(rng)
    writes = model.tables_to_writes(tables) + CONTROL_START
    streams = [stream_of(plane_rows(tables, layout, random.Random(410 + lane))) for lane in range(model.NUM_LANES)]
    write_case("planes", writes, streams)
    codes = [model.run_lane(tables, stream) for stream in streams]

    # A sum one unit high acts as d one lower, which sets p at offset -1,
    # and a sum one unit low as d one higher, which clears p at offset 0.
    counts = [plane_offsets(tables, stream) for stream in streams]
    rows = []
    for region, plane, _, _ in layout:
        total = {offset: sum(c[(region, plane, offset)] for c in counts) for offset in PLANE_OFFSETS}
        fewest = min(c[(region, plane, offset)] for c in counts for offset in PLANE_OFFSETS)
        changed = []
        for shift, offset in ((-1, -1), (1, 0)):
            moved = shifted_codes(tables, streams, region, plane, shift)
            differ = sum(x != y for lane in range(model.NUM_LANES) for x, y in zip(codes[lane], moved[lane]))
            if differ != total[offset]:
                raise ValueError(f"planes {region}.{plane}: {differ} codes change for {total[offset]} pixels at offset {offset}")
            changed.append(differ)
        a = tables.plane_a[region][plane]
        rows.append((f"{region}.{plane}", f"{a[0]}, {a[1]}, {a[2]}", str(tables.plane_d[region][plane]),
                     str(total[-1]), str(total[0]), str(total[1]), str(fewest),
                     str(changed[0]), str(changed[1])))

    channels = [[color[j] for stream in streams for color in stream] for j in range(3)]
    lowest = max(min(values) for values in channels)
    highest = min(max(values) for values in channels)
    sums = [sum(a[j] * color[j] for j in range(3))
            for stream in streams for color in stream
            for a in tables.plane_a[model.region_of(color)]]
    bits = max(abs(value) for value in sums).bit_length()
    drawn = wrap(f"The coefficients are drawn at random with magnitudes of 64 to 128 (127 "
                 f"when positive) and both signs in every plane, and each ``d`` is the sum "
                 f"of a random color of the region. Every channel reaches from {lowest:,} to "
                 f"{highest:,} over the lanes, and the plane sums run from {min(sums):,} to {max(sums):,}, so "
                 f"they take {bits} bits and a sign. Every tetrahedron repeats one "
                 f"vertex and the eight outcomes of a region reach eight vertices with "
                 f"different drop codes, so a pixel whose plane bit flips always changes "
                 f"its code, whatever the diffused error. The matrices are random 10-bit "
                 f"values and the vertex colors random 12-bit values, so the error path "
                 f"still runs with large values.")
    header = ("Plane", "a[0], a[1], a[2]", "d", "At -1", "At 0", "At +1", "Fewest", "Sum high", "Sum low")
    text = f"""\
The planes case puts pixels on the thresholds of the 18 planes, so that an
arithmetic fault that moves a plane sum by a few units changes drop codes.
Each lane holds one row pair of 6,144 pixels, every one of which lies one
unit below, exactly on or one unit above the threshold ``d`` of one plane of
its own region (sum minus ``d`` of -1, 0 or +1). The 54 pairs of plane and
offset take equal shares of each lane in a shuffled order, with a seed of
its own for each lane.

{drawn}

The pixels at each offset, summed over the lanes, are listed below with the
fewest at any offset in one lane. The last two columns give the codes that
change when the model takes the plane sum one unit high (``d`` one lower)
and one unit low (``d`` one higher). They equal the pixels at -1 and at 0,
which the generator requires.

{rst_table(header, rows)}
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
reference model in ``model/hts_model.py`` and the realistic table set of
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
``read.hex``    11      expected read of each address, ``{addr, data}``
==============  ======  =====================================================

Only the tables and eco_tables cases hold ``read.hex``. The eco_tables case
also holds ``clear_L.hex``, ``switch_L.hex`` and ``switch.hex`` (section 4).

Port order is ``A0 B0 A1 B1 ... A3071 B3071`` for each row pair, and the
first pair of every lane follows a page start. ``tables.hex`` ends with a
``CTRL`` write of ``PAGE_START`` and then a ``CTRL`` write that sets ``RUN``,
so it is written after a core reset and before the first pixel.

In the coverage tables, color clamps count channel values of ``b + s7``
above 8,191 and below -8,192, error clamps count stored errors beyond the
error limit on the high and the low side, and the edge residual is the
largest residual magnitude of a channel at pixel 0 or 3,071.
"""


# The committed cases are those of the ECO revision, whose register file
# also computes the base revision's cases, with SATURATE clear. The base
# revision writes those cases alone, into a folder of their own.
def main(argv=None):
    parser = argparse.ArgumentParser(description="write the cases under tests/cases")
    parser.add_argument("--revision", choices=("base", "eco"), default="eco",
                        help="register file that computes the cases; base leaves out eco_tables")
    parser.add_argument("--out", type=Path, default=CASES, help="folder of the cases")
    arguments = parser.parse_args(argv)
    if arguments.revision == "base" and arguments.out.resolve() == CASES:
        parser.error("the base revision's cases go to a folder of their own (--out)")
    settings["revision"] = arguments.revision
    settings["cases"] = arguments.out
    sections = [("workload", make_workload()), ("tables", make_tables())]
    base_codes = [model.read_hex(arguments.out / "tables" / f"drop_{lane}.hex", model.DROP_DIGITS)
                  for lane in range(model.NUM_LANES)]
    if arguments.revision == "eco":
        sections.append(("eco_tables", make_eco_tables(base_codes)))
    sections.append(("lag", make_lag()))
    sections.append(("planes", make_planes()))
    text = README_HEAD
    for number, (name, body) in enumerate(sections, start=2):
        title = f"{number}. Case ``{name}``"
        text += f"\n{title}\n{'=' * len(title)}\n\n{body}"
    (arguments.out / "README.rst").write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
