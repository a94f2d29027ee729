#!/usr/bin/env python3
# ------------------------------------------------------------------
# hts_model.py: bit-exact reference model of the halftone lane
# ------------------------------------------------------------------

import argparse
import sys
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

# ==================================================================
# Constants
# ==================================================================

STRIP_PIXELS      = 3072
PAIR_PIXELS       = 2 * STRIP_PIXELS
CHANNELS          = 3
REGIONS           = 6
PLANES_PER_REGION = 3
OUTCOMES          = 8
TETRAHEDRA        = 24
VERTICES          = 16
WEIGHT_ONE        = 1 << 18
COLOR_LOW         = -8192
COLOR_HIGH        = 8191
ERROR_LIMIT       = 511
NARROW_LIMIT      = 255
LAG               = 4
SHARE_REGISTER    = 10
LINE_WORDS        = STRIP_PIXELS // 2
BANK_WORDS        = 512
NUM_LANES         = 4
ID_BASE           = 0x4854_5300

ADDR_CTRL         = 0x000
ADDR_STATUS       = 0x001
ADDR_ID           = 0x002
ADDR_PLANE        = 0x100
ADDR_MAP          = 0x200
ADDR_TETRA        = 0x300
ADDR_MATRIX       = 0x400
ADDR_VERTEX       = 0x500

CTRL_RUN          = 1 << 0
CTRL_PAGE_START   = 1 << 1
CTRL_SATURATE     = 1 << 2

# ==================================================================
# Field encoding
# ==================================================================


def to_field(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if not low <= value <= high:
        raise ValueError(f"{value} does not fit a signed {bits}-bit field")
    return value & ((1 << bits) - 1)


def from_field(raw, bits):
    raw &= (1 << bits) - 1
    if raw >> (bits - 1):
        return raw - (1 << bits)
    return raw


def sat14(value):
    return min(max(value, COLOR_LOW), COLOR_HIGH)


# ==================================================================
# Tables
# ==================================================================


@dataclass
class Tables:
    plane_a: list = field(default_factory=lambda: [[(0, 0, 0)] * PLANES_PER_REGION for _ in range(REGIONS)])
    plane_d: list = field(default_factory=lambda: [[0] * PLANES_PER_REGION for _ in range(REGIONS)])
    map: list = field(default_factory=lambda: [[0] * OUTCOMES for _ in range(REGIONS)])
    tetra: list = field(default_factory=lambda: [(0, 0, 0, 0)] * TETRAHEDRA)
    matrix: list = field(default_factory=lambda: [((0, 0, 0),) * 3] * TETRAHEDRA)
    vertex_color: list = field(default_factory=lambda: [(0, 0, 0)] * VERTICES)
    vertex_drop: list = field(default_factory=lambda: [0] * VERTICES)

    def validate(self):
        for region in range(REGIONS):
            for plane in range(PLANES_PER_REGION):
                for coefficient in self.plane_a[region][plane]:
                    to_field(coefficient, 8)
                to_field(self.plane_d[region][plane], 22)
            for outcome in range(OUTCOMES):
                if not 0 <= self.map[region][outcome] < TETRAHEDRA:
                    raise ValueError(f"MAP[{region}][{outcome}] out of range")
        for tetrahedron in range(TETRAHEDRA):
            if any(not 0 <= v < VERTICES for v in self.tetra[tetrahedron]):
                raise ValueError(f"TETRA[{tetrahedron}] out of range")
            for row in self.matrix[tetrahedron]:
                for entry in row:
                    to_field(entry, 10)
        for vertex in range(VERTICES):
            if any(not 0 <= c < 4096 for c in self.vertex_color[vertex]):
                raise ValueError(f"VC[{vertex}] out of range")
            if not 0 <= self.vertex_drop[vertex] < 1 << 16:
                raise ValueError(f"VD[{vertex}] out of range")


# ==================================================================
# Locator
# ==================================================================


def region_of(color):
    c0, c1, c2 = color
    g01 = c0 >= c1
    g12 = c1 >= c2
    g02 = c0 >= c2
    if g01:
        if g12:
            return 0
        return 1 if g02 else 2
    if g02:
        return 3
    return 4 if g12 else 5


def outcome_of(tables, region, color):
    outcome = 0
    for plane in range(PLANES_PER_REGION):
        a = tables.plane_a[region][plane]
        product = a[0] * color[0] + a[1] * color[1] + a[2] * color[2]
        if product >= tables.plane_d[region][plane]:
            outcome |= 1 << plane
    return outcome


def tetrahedron_of(tables, color):
    region = region_of(color)
    return tables.map[region][outcome_of(tables, region, color)]


# ==================================================================
# Weights, decision and shares
# ==================================================================


def weights_of(tables, tetrahedron, corrected):
    origin = tables.vertex_color[tables.tetra[tetrahedron][0]]
    delta = [corrected[j] - origin[j] for j in range(CHANNELS)]
    upper = [sum(row[j] * delta[j] for j in range(CHANNELS)) for row in tables.matrix[tetrahedron]]
    return [WEIGHT_ONE - upper[0] - upper[1] - upper[2]] + upper


def select_vertex(weights):
    best = 0
    for k in range(1, 4):
        if weights[k] > weights[best]:
            best = k
    return best


def is_tie(weights):
    return weights.count(max(weights)) > 1


def shares_of(residual):
    s7 = (7 * residual) >> 4
    s3 = (3 * residual) >> 4
    s5 = (5 * residual) >> 4
    s1 = residual - s7 - s3 - s5
    return s7, s3, s5, s1


# The limit is one number for the row, or a list of one a pixel where
# CTRL.SATURATE changes in mid-row. The carry is taken before the clamp.
def scale_errors(sums, limit=ERROR_LIMIT):
    limits = [limit] * len(sums) if isinstance(limit, int) else list(limit)
    if len(limits) != len(sums):
        raise ValueError(f"{len(limits)} limits for {len(sums)} pixels")
    stored = []
    high = 0
    low = 0
    carry = 0
    for value, bound in zip(sums, limits):
        total = value + carry
        quotient = total >> 2
        carry = total - 4 * quotient
        high += quotient > bound
        low += quotient < -bound
        stored.append(min(max(quotient, -bound), bound))
    return stored, high, low


# Row B pixel x's error is stored when the shares of row B pixel x+1 leave
# the share register. A lane that has taken row B pixel y of a pair and
# waits for row A pixel y+1 stands with slot 2y+1 in the slot register, so
# the errors of pixels 0 to y-11 are stored and the rest are in flight.
def stored_while_stalled(row_b_pixel):
    stored = row_b_pixel - LAG - SHARE_REGISTER // 2 - 1
    if stored < 0 or row_b_pixel >= STRIP_PIXELS - 1:
        raise ValueError(f"row B pixel {row_b_pixel} is not inside the row")
    return stored


# ==================================================================
# Line-buffer words
# ==================================================================


def pack_pixel(errors):
    return sum(to_field(errors[j], 10) << (10 * j) for j in range(CHANNELS))


def pack_line(stored_row):
    words = []
    for word in range(LINE_WORDS):
        low = pack_pixel(stored_row[2 * word])
        high = pack_pixel(stored_row[2 * word + 1])
        words.append(low | high << 30)
    return words


def unpack_line(words):
    row = []
    for word in words:
        for half in range(2):
            bits = word >> (30 * half)
            row.append(tuple(from_field(bits >> (10 * j), 10) for j in range(CHANNELS)))
    return row


def bank_address(word):
    return word // BANK_WORDS, word % BANK_WORDS


# ==================================================================
# Row and pair
# ==================================================================


@dataclass
class Statistics:
    tetrahedra: Counter = field(default_factory=Counter)
    vertices: Counter = field(default_factory=Counter)
    regions: Counter = field(default_factory=Counter)
    ties: int = 0
    color_high: int = 0
    color_low: int = 0
    error_high: int = 0
    error_low: int = 0
    edge_residual: int = 0

    def merge(self, other):
        self.tetrahedra.update(other.tetrahedra)
        self.vertices.update(other.vertices)
        self.regions.update(other.regions)
        self.ties += other.ties
        self.color_high += other.color_high
        self.color_low += other.color_low
        self.error_high += other.error_high
        self.error_low += other.error_low
        self.edge_residual = max(self.edge_residual, other.edge_residual)


@dataclass
class RowResult:
    codes: list
    residuals: list
    shares: list
    vertices: list


def run_row(tables, colors, bases, statistics):
    codes = []
    residuals = []
    shares = []
    vertices = []
    previous_s7 = (0, 0, 0)
    for x in range(STRIP_PIXELS):
        color = colors[x]
        region = region_of(color)
        tetrahedron = tables.map[region][outcome_of(tables, region, color)]

        base = bases[x]
        corrected = []
        for j in range(CHANNELS):
            value = base[j] + previous_s7[j]
            if value > COLOR_HIGH:
                statistics.color_high += 1
            elif value < COLOR_LOW:
                statistics.color_low += 1
            corrected.append(sat14(value))

        weights = weights_of(tables, tetrahedron, corrected)
        k = select_vertex(weights)
        vertex = tables.tetra[tetrahedron][k]
        vertex_color = tables.vertex_color[vertex]
        residual = tuple(corrected[j] - vertex_color[j] for j in range(CHANNELS))
        split = [shares_of(r) for r in residual]

        statistics.regions[region] += 1
        statistics.tetrahedra[tetrahedron] += 1
        statistics.vertices[vertex] += 1
        if is_tie(weights):
            statistics.ties += 1
        if x in (0, STRIP_PIXELS - 1):
            statistics.edge_residual = max(statistics.edge_residual, max(abs(r) for r in residual))

        codes.append(tables.vertex_drop[vertex])
        residuals.append(residual)
        shares.append(split)
        vertices.append(vertex)
        previous_s7 = tuple(s[0] for s in split)
    return RowResult(codes, residuals, shares, vertices)


def below_sums(row, withheld_s3=()):
    sums = []
    for x in range(STRIP_PIXELS):
        total = [row.shares[x][j][2] for j in range(CHANNELS)]
        if x + 1 < STRIP_PIXELS and x + 1 not in withheld_s3:
            for j in range(CHANNELS):
                total[j] += row.shares[x + 1][j][1]
        if x > 0:
            for j in range(CHANNELS):
                total[j] += row.shares[x - 1][j][3]
        sums.append(total)
    return sums


@dataclass
class PairResult:
    row_a: RowResult
    row_b: RowResult
    stored: list
    statistics: Statistics

    def line_words(self):
        return pack_line(self.stored)


def run_pair(tables, colors_a, colors_b, stored_above=None, limit=ERROR_LIMIT, withheld_s3=()):
    statistics = Statistics()

    if stored_above is None:
        bases_a = list(colors_a)
    else:
        bases_a = [tuple(colors_a[x][j] + 4 * stored_above[x][j] for j in range(CHANNELS))
                   for x in range(STRIP_PIXELS)]
    row_a = run_row(tables, colors_a, bases_a, statistics)

    sums_a = below_sums(row_a, withheld_s3)
    bases_b = [tuple(colors_b[x][j] + sums_a[x][j] for j in range(CHANNELS)) for x in range(STRIP_PIXELS)]
    row_b = run_row(tables, colors_b, bases_b, statistics)

    sums_b = below_sums(row_b)
    channels = []
    for j in range(CHANNELS):
        column = [sums_b[x][j] for x in range(STRIP_PIXELS)]
        stored, high, low = scale_errors(column, limit)
        statistics.error_high += high
        statistics.error_low += low
        channels.append(stored)
    stored_rows = [tuple(channels[j][x] for j in range(CHANNELS)) for x in range(STRIP_PIXELS)]
    return PairResult(row_a, row_b, stored_rows, statistics)


# ==================================================================
# Lane in port order
# ==================================================================


def split_pairs(stream):
    if len(stream) % PAIR_PIXELS:
        raise ValueError(f"stream of {len(stream)} pixels is not a whole number of row pairs")
    for start in range(0, len(stream), PAIR_PIXELS):
        pair = stream[start:start + PAIR_PIXELS]
        yield pair[0::2], pair[1::2]


def run_lane_pairs(tables, stream, limit=ERROR_LIMIT, row_limits=None):
    results = []
    stored_above = None
    for pair, (colors_a, colors_b) in enumerate(split_pairs(stream)):
        if row_limits is not None:
            limit = row_limits[pair]
        result = run_pair(tables, colors_a, colors_b, stored_above, limit)
        results.append(result)
        stored_above = result.stored
    return results


def interleave(results):
    codes = []
    for result in results:
        for x in range(STRIP_PIXELS):
            codes.append(result.row_a.codes[x])
            codes.append(result.row_b.codes[x])
    return codes


def run_lane(tables, stream, limit=ERROR_LIMIT, row_limits=None):
    return interleave(run_lane_pairs(tables, stream, limit, row_limits))


# ==================================================================
# Register image
# ==================================================================


def tables_to_writes(tables):
    tables.validate()
    writes = []
    for region in range(REGIONS):
        for plane in range(PLANES_PER_REGION):
            index = 3 * region + plane
            a = tables.plane_a[region][plane]
            data = to_field(a[0], 8) | to_field(a[1], 8) << 8 | to_field(a[2], 8) << 16
            writes.append((ADDR_PLANE + 2 * index, data))
            writes.append((ADDR_PLANE + 2 * index + 1, to_field(tables.plane_d[region][plane], 22)))
    for region in range(REGIONS):
        for outcome in range(OUTCOMES):
            writes.append((ADDR_MAP + 8 * region + outcome, tables.map[region][outcome]))
    for tetrahedron in range(TETRAHEDRA):
        v = tables.tetra[tetrahedron]
        writes.append((ADDR_TETRA + tetrahedron, v[0] | v[1] << 4 | v[2] << 8 | v[3] << 12))
    for tetrahedron in range(TETRAHEDRA):
        for k in range(3):
            row = tables.matrix[tetrahedron][k]
            data = to_field(row[0], 10) | to_field(row[1], 10) << 10 | to_field(row[2], 10) << 20
            writes.append((ADDR_MATRIX + 4 * tetrahedron + k, data))
    for vertex in range(VERTICES):
        color = tables.vertex_color[vertex]
        writes.append((ADDR_VERTEX + 2 * vertex, color[0] | color[1] << 12))
        writes.append((ADDR_VERTEX + 2 * vertex + 1, color[2] | tables.vertex_drop[vertex] << 12))
    return writes


def field_mask(address):
    if ADDR_PLANE <= address < ADDR_PLANE + 2 * REGIONS * PLANES_PER_REGION:
        return 0xFF_FFFF if address % 2 == 0 else 0x3F_FFFF
    if ADDR_MAP <= address < ADDR_MAP + REGIONS * OUTCOMES:
        return 0x1F
    if ADDR_TETRA <= address < ADDR_TETRA + TETRAHEDRA:
        return 0xFFFF
    if ADDR_MATRIX <= address < ADDR_MATRIX + 4 * TETRAHEDRA and address % 4 != 3:
        return 0x3FFF_FFFF
    if ADDR_VERTEX <= address < ADDR_VERTEX + 2 * VERTICES:
        return 0xFF_FFFF if address % 2 == 0 else 0xFFF_FFFF
    return 0


class RegisterFile:
    def __init__(self, num_lanes=NUM_LANES, revision="base"):
        if revision not in ("base", "eco"):
            raise ValueError(f"unknown revision {revision}")
        self.num_lanes = num_lanes
        self.revision = revision
        self.reset()

    def reset(self):
        self.control = 0
        self.busy = 0
        self.page_starts = 0
        self.table_words = {}

    @property
    def running(self):
        return bool(self.control & CTRL_RUN)

    @property
    def error_limit(self):
        return NARROW_LIMIT if self.control & CTRL_SATURATE else ERROR_LIMIT

    def write(self, address, data):
        address &= 0xFFF
        data &= 0xFFFF_FFFF
        if address == ADDR_CTRL:
            kept = CTRL_RUN | (CTRL_SATURATE if self.revision == "eco" else 0)
            if data & CTRL_PAGE_START and not data & CTRL_RUN and not self.busy:
                self.page_starts += 1
            self.control = data & kept
            return
        mask = field_mask(address)
        if not mask or self.running or self.busy:
            return
        value = data & mask
        if ADDR_MAP <= address < ADDR_MAP + REGIONS * OUTCOMES:
            value = min(value, TETRAHEDRA - 1)
        self.table_words[address] = value

    def read(self, address):
        address &= 0xFFF
        if address == ADDR_CTRL:
            return self.control
        if address == ADDR_STATUS:
            return self.busy & ((1 << self.num_lanes) - 1)
        if address == ADDR_ID:
            return ID_BASE + self.num_lanes
        return self.table_words.get(address, 0)

    def tables(self):
        word = self.read
        tables = Tables()
        for region in range(REGIONS):
            for plane in range(PLANES_PER_REGION):
                index = 3 * region + plane
                a = word(ADDR_PLANE + 2 * index)
                tables.plane_a[region][plane] = tuple(from_field(a >> (8 * j), 8) for j in range(CHANNELS))
                tables.plane_d[region][plane] = from_field(word(ADDR_PLANE + 2 * index + 1), 22)
            for outcome in range(OUTCOMES):
                tables.map[region][outcome] = word(ADDR_MAP + 8 * region + outcome)
        for tetrahedron in range(TETRAHEDRA):
            v = word(ADDR_TETRA + tetrahedron)
            tables.tetra[tetrahedron] = tuple((v >> (4 * k)) & 0xF for k in range(4))
            rows = []
            for k in range(3):
                m = word(ADDR_MATRIX + 4 * tetrahedron + k)
                rows.append(tuple(from_field(m >> (10 * j), 10) for j in range(CHANNELS)))
            tables.matrix[tetrahedron] = tuple(rows)
        for vertex in range(VERTICES):
            low = word(ADDR_VERTEX + 2 * vertex)
            high = word(ADDR_VERTEX + 2 * vertex + 1)
            tables.vertex_color[vertex] = (low & 0xFFF, (low >> 12) & 0xFFF, high & 0xFFF)
            tables.vertex_drop[vertex] = (high >> 12) & 0xFFFF
        return tables


# ==================================================================
# Writes in mid-row
# ==================================================================


# Limits of every stored pixel of each pair, for CTRL writes made while the
# lane stands stalled. Each event is the data written and the pixels taken
# before it, in port order, which must end on a row B pixel inside a row.
def switched_limits(registers, events, pairs):
    marks = {}
    last = 0
    for data, taken in events:
        pair, position = divmod(taken - 1, PAIR_PIXELS)
        if taken <= last or position % 2 == 0 or pair >= pairs:
            raise ValueError(f"a write after {taken} pixels does not follow a row B pixel in order")
        marks[(pair, stored_while_stalled(position // 2))] = data
        last = taken
    rows = []
    for pair in range(pairs):
        row = []
        for x in range(STRIP_PIXELS):
            if (pair, x) in marks:
                registers.write(ADDR_CTRL, marks[(pair, x)])
            row.append(registers.error_limit)
        rows.append(row)
    return rows


# ==================================================================
# Case files
# ==================================================================

TABLE_DIGITS  = 11
PIXEL_DIGITS  = 9
DROP_DIGITS   = 4
SWITCH_DIGITS = 8


def write_hex(path, values, digits):
    limit = 1 << (4 * digits)
    if len(values) >= limit:
        raise ValueError(f"{path}: {len(values)} entries do not fit the count line")
    lines = [f"{len(values):0{digits}x}"]
    for value in values:
        if not 0 <= value < limit:
            raise ValueError(f"{path}: value {value:#x} does not fit {digits} digits")
        lines.append(f"{value:0{digits}x}")
    Path(path).write_text("\n".join(lines) + "\n")


def read_hex(path, digits):
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise ValueError(f"{path}: empty file")
    values = []
    for number, line in enumerate(lines):
        if len(line) != digits or any(ch not in "0123456789abcdefABCDEF" for ch in line):
            raise ValueError(f"{path}:{number + 1}: expected {digits} hex digits, got {line!r}")
        values.append(int(line, 16))
    count = values.pop(0)
    if count != len(values):
        raise ValueError(f"{path}: count line says {count}, file holds {len(values)}")
    return values


def pack_color(color):
    return color[0] | color[1] << 12 | color[2] << 24


def unpack_color(word):
    return (word & 0xFFF, (word >> 12) & 0xFFF, (word >> 24) & 0xFFF)


def pack_write(address, data):
    return (address & 0xFFF) << 32 | (data & 0xFFFF_FFFF)


def unpack_write(value):
    return value >> 32, value & 0xFFFF_FFFF


# With clear, SATURATE is taken out of the case's CTRL writes.
def load_register_file(case, revision, clear=False):
    writes = [unpack_write(v) for v in read_hex(Path(case) / "tables.hex", TABLE_DIGITS)]
    if revision == "auto":
        narrow = any(address == ADDR_CTRL and data & CTRL_SATURATE for address, data in writes)
        revision = "eco" if narrow else "base"
    registers = RegisterFile(revision=revision)
    for address, data in writes:
        if clear and address == ADDR_CTRL:
            data &= ~CTRL_SATURATE
        registers.write(address, data)
    return registers


def read_switch(path, lanes=NUM_LANES):
    values = read_hex(path, SWITCH_DIGITS)
    if not values or len(values) % (lanes + 1):
        raise ValueError(f"{path}: {len(values)} entries are not whole events of {lanes + 1}")
    events = []
    for start in range(0, len(values), lanes + 1):
        events.append((values[start], values[start + 1:start + 1 + lanes]))
    return events


def write_switch(path, events):
    values = []
    for data, stops in events:
        values += [data] + list(stops)
    write_hex(path, values, SWITCH_DIGITS)


# ==================================================================
# Case check
# ==================================================================


# Every case holds drop_L.hex for its writes as they stand. A case may also
# hold clear_L.hex, for its writes with SATURATE taken out, and switch_L.hex
# with switch.hex, for CTRL writes in mid-row.
def check_case(case, revision="auto", lanes=NUM_LANES, report=print):
    case = Path(case)
    registers = load_register_file(case, revision)
    if not registers.running:
        raise ValueError(f"{case}/tables.hex leaves RUN at 0, so no lane would accept a pixel")
    tables = registers.tables()
    report(f"{case.name}: revision {registers.revision}, error limit {registers.error_limit}")
    streams = [[unpack_color(v) for v in read_hex(case / f"pix_{lane}.hex", PIXEL_DIGITS)]
               for lane in range(lanes)]

    failures = compare_codes(case, "drop", tables, streams, registers.error_limit, None, report)
    if (case / "clear_0.hex").exists():
        cleared = load_register_file(case, registers.revision, clear=True)
        report(f"{case.name}: SATURATE taken out of the writes, error limit {cleared.error_limit}")
        failures += compare_codes(case, "clear", tables, streams, cleared.error_limit, None, report)
    if (case / "switch.hex").exists():
        events = read_switch(case / "switch.hex", lanes)
        report(f"{case.name}: {len(events)} CTRL writes in mid-row")
        row_limits = []
        for lane in range(lanes):
            start = load_register_file(case, registers.revision)
            lane_events = [(data, stops[lane]) for data, stops in events]
            row_limits.append(switched_limits(start, lane_events, len(streams[lane]) // PAIR_PIXELS))
        failures += compare_codes(case, "switch", tables, streams, None, row_limits, report)
    return failures


def compare_codes(case, name, tables, streams, limit, row_limits, report):
    failures = 0
    for lane, stream in enumerate(streams):
        expected = read_hex(case / f"{name}_{lane}.hex", DROP_DIGITS)
        if row_limits is None:
            computed = run_lane(tables, stream, limit)
        else:
            computed = run_lane(tables, stream, row_limits=row_limits[lane])
        if len(expected) != len(computed):
            report(f"{name} lane {lane}: {len(expected)} expected codes against {len(computed)} pixels")
            failures += 1
            continue
        mismatches = [i for i in range(len(computed)) if computed[i] != expected[i]]
        for index in mismatches[:5]:
            pair, offset = divmod(index, PAIR_PIXELS)
            row = "AB"[offset % 2]
            report(f"{name} lane {lane}: beat {index} (pair {pair}, row {row}, pixel {offset // 2}) "
                   f"expected {expected[index]:04x}, model {computed[index]:04x}")
        report(f"{name} lane {lane}: {len(computed)} codes, {len(mismatches)} mismatches")
        failures += bool(mismatches)
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(description="remora-hts reference model")
    parser.add_argument("--case", required=True, help="case folder under tests/cases")
    parser.add_argument("--check", action="store_true", help="recompute the drop codes and compare")
    parser.add_argument("--revision", choices=("auto", "base", "eco"), default="auto",
                        help="base ignores CTRL.SATURATE, eco applies it, auto takes eco when tables.hex sets it")
    parser.add_argument("--lanes", type=int, default=NUM_LANES)
    arguments = parser.parse_args(argv)
    if not arguments.check:
        parser.error("nothing to do without --check")
    try:
        failures = check_case(arguments.case, arguments.revision, arguments.lanes)
    except (OSError, ValueError) as error:
        print(f"CHECK ERROR: {error}")
        return 2
    print("CHECK PASS" if not failures else f"CHECK FAIL: {failures} lane files differ")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
