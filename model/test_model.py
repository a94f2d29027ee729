#!/usr/bin/env python3
# ------------------------------------------------------------------
# test_model.py: self-test of the reference model
# ------------------------------------------------------------------

import argparse
import random
import sys
import tempfile
import traceback
from math import floor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
import hts_model as model
from firmware import realistic_tables

# ==================================================================
# Helpers
# ==================================================================


def zero_origin_tables():
    tables = model.Tables()
    tables.validate()
    return tables


def rows_of(stream):
    return stream[0::2], stream[1::2]


def blank_row():
    return [(0, 0, 0)] * model.STRIP_PIXELS


# ==================================================================
# Locator
# ==================================================================


def test_region_examples():
    examples = {
        (3, 2, 1): 0, (3, 1, 2): 1, (2, 1, 3): 2, (2, 3, 1): 3, (1, 3, 2): 4, (1, 2, 3): 5,
        (5, 5, 5): 0, (5, 5, 1): 0, (5, 1, 1): 0, (5, 1, 5): 1, (1, 1, 5): 2,
        (1, 5, 1): 3, (1, 5, 5): 4, (0, 4095, 4095): 4, (4095, 0, 4095): 1,
    }
    for color, region in examples.items():
        assert model.region_of(color) == region, (color, model.region_of(color), region)


def test_region_conditions():
    for c0 in range(5):
        for c1 in range(5):
            for c2 in range(5):
                g01 = c0 >= c1
                g12 = c1 >= c2
                g02 = c0 >= c2
                conditions = [g01 and g12, g01 and not g12 and g02, g01 and not g12 and not g02,
                              not g01 and g02, not g01 and not g02 and g12, not g01 and not g12]
                assert conditions.count(True) == 1
                assert model.region_of((c0, c1, c2)) == conditions.index(True)


def test_plane_boundary():
    tables = model.Tables()
    tables.plane_a[0][1] = (1, 2, -3)
    tables.plane_d[0][1] = 10
    assert model.outcome_of(tables, 0, (10, 0, 0)) == 0b111
    assert model.outcome_of(tables, 0, (9, 0, 0)) == 0b101
    assert model.outcome_of(tables, 0, (0, 0, 4)) == 0b101
    assert model.outcome_of(tables, 0, (22, 0, 4)) == 0b111


# ==================================================================
# Weights and decision
# ==================================================================


def test_realistic_matrix():
    tables = realistic_tables()
    assert tables.tetra[0] == (0, 14, 1, 8)
    assert tables.matrix[0] == ((0, 0, 128), (64, -128, 64), (0, 128, -128))


def test_weights_on_edge():
    tables = realistic_tables()
    assert model.tetrahedron_of(tables, (200, 0, 0)) == 0
    assert model.weights_of(tables, 0, (200, 0, 0)) == [262144 - 12800, 0, 12800, 0]


def test_ties_to_lowest():
    assert model.select_vertex([5, 7, 7, 1]) == 1
    assert model.select_vertex([3, 3, 3, 3]) == 0
    assert model.select_vertex([1, 2, 3, 3]) == 2
    assert model.select_vertex([-9, -4, -8, -4]) == 1
    tables = realistic_tables()
    weights = model.weights_of(tables, 0, (2048, 0, 0))
    assert weights == [131072, 0, 131072, 0]
    assert model.select_vertex(weights) == 0
    assert model.select_vertex(model.weights_of(tables, 0, (2049, 0, 0))) == 2


def test_saturation():
    assert model.sat14(8191) == 8191
    assert model.sat14(8192) == 8191
    assert model.sat14(-8192) == -8192
    assert model.sat14(-8193) == -8192


# ==================================================================
# Shares and line-buffer scaling
# ==================================================================


def test_share_examples():
    assert model.shares_of(16) == (7, 3, 5, 1)
    assert model.shares_of(-16) == (-7, -3, -5, -1)
    assert model.shares_of(1) == (0, 0, 0, 1)
    assert model.shares_of(-1) == (-1, -1, -1, 2)
    assert model.shares_of(8191) == (3583, 1535, 2559, 514)
    assert model.shares_of(-12287) == (-5376, -2304, -3840, -767)


def test_share_sums():
    for residual in range(-12287, 8192):
        s7, s3, s5, s1 = model.shares_of(residual)
        assert s7 + s3 + s5 + s1 == residual
        assert s7 == floor(7 * residual / 16)
        assert s3 == floor(3 * residual / 16)
        assert s5 == floor(5 * residual / 16)
        assert 0 <= s1 - residual / 16 < 3


def test_divide_with_carry():
    stored, high, low = model.scale_errors([5, 5, -3, 2, 0, -1])
    assert stored == [1, 1, -1, 1, 0, 0]
    assert (high, low) == (0, 0)
    sums = [37, -11, 6, 1, 1, 1, -50, 3]
    stored, _, _ = model.scale_errors(sums)
    carry = sum(sums) - 4 * sum(stored)
    assert 0 <= carry <= 3


def test_clamp():
    assert model.scale_errors([2400, 0]) == ([511, 0], 1, 0)
    assert model.scale_errors([2047, 0]) == ([511, 0], 0, 0)
    assert model.scale_errors([2048, 0]) == ([511, 0], 1, 0)
    assert model.scale_errors([-2045, 0]) == ([-511, 0], 0, 1)
    assert model.scale_errors([-2045, 1]) == ([-511, 1], 0, 1)
    assert model.scale_errors([-2044, 1]) == ([-511, 0], 0, 0)
    assert model.scale_errors([1200, -1021], 255) == ([255, -255], 1, 1)
    assert model.scale_errors([1023, -1020], 255) == ([255, -255], 0, 0)


# ==================================================================
# Rows, pairs and edges
# ==================================================================


def test_pair_by_hand():
    tables = zero_origin_tables()
    row_a = blank_row()
    row_a[0] = (1600, 0, 0)
    row_a[3071] = (1600, 0, 0)
    result = model.run_pair(tables, row_a, blank_row())

    assert result.row_a.shares[0][0] == (700, 300, 500, 100)
    assert result.row_a.shares[1][0] == (306, 131, 218, 45)
    assert result.row_a.residuals[2] == (306, 0, 0)
    assert result.row_a.residuals[3071] == (1600, 0, 0)

    assert result.row_b.residuals[0] == (631, 0, 0)
    assert result.row_b.residuals[1] == (651, 0, 0)
    assert result.row_b.residuals[3071][0] == 500 + result.row_b.shares[3070][0][0]
    assert result.row_b.shares[0][0] == (276, 118, 197, 40)
    assert result.row_b.shares[1][0] == (284, 122, 203, 42)
    assert result.stored[0] == (79, 0, 0)
    assert result.line_words()[0] & 0x3FFF_FFFF == 79


def test_row_start_takes_no_share():
    tables = zero_origin_tables()
    row_a = blank_row()
    row_a[3071] = (4000, 4000, 4000)
    result = model.run_pair(tables, row_a, blank_row())
    assert result.row_b.residuals[0] == (0, 0, 0)
    assert result.row_a.residuals[0] == (0, 0, 0)


def test_withheld_share():
    tables = zero_origin_tables()
    row_a = blank_row()
    row_a[1000] = (1600, 0, 0)
    kept = model.run_pair(tables, row_a, blank_row())
    withheld = model.run_pair(tables, row_a, blank_row(), withheld_s3={1000})
    assert kept.row_b.residuals[999][0] - withheld.row_b.residuals[999][0] == 300
    assert kept.row_b.residuals[998] == withheld.row_b.residuals[998]


def test_first_pair_ignores_row_above():
    tables = realistic_tables()
    stream = []
    for x in range(model.STRIP_PIXELS):
        stream.append((3000, 1000, 500))
        stream.append((2500, 2500, 100))
    stream = stream * 2
    results = model.run_lane_pairs(tables, stream)
    row_a, row_b = rows_of(stream[:model.PAIR_PIXELS])
    alone = model.run_pair(tables, row_a, row_b)
    assert results[0].row_a.codes == alone.row_a.codes
    assert results[0].row_b.codes == alone.row_b.codes
    above = model.run_pair(tables, row_a, row_b, results[0].stored)
    assert results[1].row_a.codes == above.row_a.codes
    assert results[1].row_a.residuals != results[0].row_a.residuals


def test_port_order():
    tables = realistic_tables()
    stream = [((37 * i) % 4096, (91 * i) % 4096, (13 * i) % 4096) for i in range(model.PAIR_PIXELS)]
    codes = model.run_lane(tables, stream)
    result = model.run_pair(tables, *rows_of(stream))
    assert codes[0::2] == result.row_a.codes
    assert codes[1::2] == result.row_b.codes
    try:
        model.run_lane(tables, stream[:-1])
    except ValueError:
        return
    raise AssertionError("a partial row pair was accepted")


def test_flat_tint():
    tables = realistic_tables()
    pairs = 24
    results = model.run_lane_pairs(tables, [(200, 0, 0)] * (model.PAIR_PIXELS * pairs))
    assert [q[0] for q in results[0].stored[1500:1504]] == [100, 100, 100, 100]
    peaks = []
    for result in results:
        assert result.statistics.error_high == 0
        assert result.statistics.error_low == 0
        assert result.statistics.color_high == result.statistics.color_low == 0
        for q in result.stored:
            assert q[1] == q[2] == 0
            assert -300 < q[0] < 300
    for result in results[8:]:
        peaks.append(max(q[0] for q in result.stored[100:3000]))
    assert 200 <= min(peaks) and max(peaks) <= 300, peaks


# ==================================================================
# Line-buffer words
# ==================================================================


def test_line_words():
    stored = [(0, 0, 0)] * model.STRIP_PIXELS
    stored[0] = (-1, 0, 1)
    stored[1] = (511, -511, 0)
    stored[3071] = (-511, -511, -511)
    words = model.pack_line(stored)
    assert len(words) == 1536
    assert words[0] == 0x1003FF | (0x1FF | 0x201 << 10) << 30
    assert words[1535] == 0x201 << 30 | 0x201 << 40 | 0x201 << 50
    assert all(word >> 60 == 0 for word in words)
    assert model.unpack_line(words) == stored
    assert model.bank_address(511) == (0, 511)
    assert model.bank_address(512) == (1, 0)
    assert model.bank_address(1535) == (2, 511)


# ==================================================================
# Register image
# ==================================================================


def test_register_round_trip():
    tables = realistic_tables()
    registers = model.RegisterFile()
    for address, data in model.tables_to_writes(tables):
        registers.write(address, data)
    assert registers.tables() == tables


def test_register_encoding():
    tables = model.Tables()
    tables.plane_a[0][0] = (-1, 127, -128)
    tables.plane_d[0][0] = -1
    tables.matrix[0] = ((-512, 511, 1), (0, 0, 0), (0, 0, 0))
    tables.vertex_color[3] = (0x123, 0x456, 0xABC)
    tables.vertex_drop[3] = 0x1234
    tables.tetra[5] = (1, 2, 3, 15)
    writes = dict(model.tables_to_writes(tables))
    assert writes[0x100] == 0x807FFF
    assert writes[0x101] == 0x3FFFFF
    assert writes[0x400] == 0x17FE00
    assert writes[0x506] == 0x456123
    assert writes[0x507] == 0x1234ABC
    assert writes[0x305] == 0xF321
    assert 0x403 not in writes


def test_register_fields():
    registers = model.RegisterFile()
    registers.write(0x100, 0xFF123456)
    registers.write(0x101, 0xFFFFFFFF)
    registers.write(0x200, 0x1F)
    registers.write(0x201, 0xFFFFFFE5)
    registers.write(0x403, 0x1234)
    registers.write(0x600, 0x1234)
    registers.write(0x001, 0xFF)
    registers.write(0x002, 0xFF)
    assert registers.read(0x100) == 0x123456
    assert registers.read(0x101) == 0x3FFFFF
    assert registers.read(0x200) == 23
    assert registers.read(0x201) == 5
    assert registers.read(0x403) == 0
    assert registers.read(0x600) == 0
    assert registers.read(0x001) == 0
    assert registers.read(0x002) == 0x48545304
    assert registers.tables().plane_d[0][0] == -1
    assert registers.tables().plane_a[0][0] == (0x56, 0x34, 0x12)

    for address in range(0x1000):
        registers.write(address, 0xFFFFFFFF)
    for address in range(0x1000):
        assert registers.read(address) >> 31 == 0


def test_control_register():
    registers = model.RegisterFile()
    registers.write(0x000, 0x7)
    assert registers.read(0x000) == 1
    assert registers.page_starts == 0
    registers.write(0x300, 0x1111)
    assert registers.read(0x300) == 0
    registers.write(0x000, 0x2)
    assert registers.page_starts == 1
    assert registers.read(0x000) == 0
    registers.busy = 0b0100
    registers.write(0x000, 0x2)
    registers.write(0x300, 0x1111)
    assert registers.page_starts == 1
    assert registers.read(0x300) == 0
    assert registers.read(0x001) == 0b0100
    registers.busy = 0
    registers.write(0x300, 0x1111)
    assert registers.read(0x300) == 0x1111
    assert registers.error_limit == 511
    registers.write(0x000, 0x5)
    assert registers.read(0x000) == 1
    assert registers.error_limit == 511


# ==================================================================
# ECO revision
# ==================================================================


def test_eco_control_register():
    eco = model.RegisterFile(revision="eco")
    assert eco.read(0x000) == 0
    assert eco.error_limit == 511
    eco.write(0x000, 0x7)
    assert eco.read(0x000) == 0x5
    assert eco.page_starts == 0
    assert eco.error_limit == 255
    eco.write(0x000, 0x1)
    assert eco.read(0x000) == 0x1
    assert eco.error_limit == 511
    eco.write(0x000, 0x6)
    assert eco.read(0x000) == 0x4
    assert eco.page_starts == 1
    eco.write(0x000, 0xFFFF_FFFF)
    assert eco.read(0x000) == 0x5
    eco.reset()
    assert eco.read(0x000) == 0
    assert eco.error_limit == 511


def test_eco_clamp_keeps_carry():
    assert model.scale_errors([1203, 1], 255) == ([255, 1], 1, 0)
    assert model.scale_errors([1203, 1], 511) == ([300, 1], 0, 0)
    assert model.scale_errors([-1025, 3], 255) == ([-255, 1], 0, 1)
    assert model.scale_errors([-1025, 3], 511) == ([-257, 1], 0, 0)
    sums = [1203, 1, -2100, 2, 5000, -3]
    assert model.scale_errors(sums, [511, 511, 255, 255, 511, 255]) == ([300, 1, -255, 0, 511, -1], 1, 1)


def test_eco_stall_point():
    assert model.stored_while_stalled(1000) == 990
    assert model.stored_while_stalled(10) == 0
    for pixel in (9, 3071):
        try:
            model.stored_while_stalled(pixel)
        except ValueError:
            continue
        raise AssertionError(f"a stall after row B pixel {pixel} was accepted")


def test_eco_switched_limits():
    eco = model.RegisterFile(revision="eco")
    eco.write(0x000, 0x5)
    events = [(0x1, 2 * 1000 + 2), (0x5, 2 * 2000 + 2), (0x1, model.PAIR_PIXELS + 2 * 500 + 2)]
    rows = model.switched_limits(eco, events, 2)
    assert rows[0][:990] == [255] * 990
    assert rows[0][990:1990] == [511] * 1000
    assert rows[0][1990:] == [255] * (3072 - 1990)
    assert rows[1][:490] == [255] * 490
    assert rows[1][490:] == [511] * (3072 - 490)
    base = model.RegisterFile(revision="base")
    base.write(0x000, 0x5)
    assert model.switched_limits(base, events, 2) == [[511] * 3072, [511] * 3072]
    for bad in ([(0x1, 2 * 1000 + 1)], [(0x1, 4002), (0x5, 2002)], [(0x1, 2 * model.PAIR_PIXELS + 2002)]):
        try:
            model.switched_limits(model.RegisterFile(revision="eco"), bad, 2)
        except ValueError:
            continue
        raise AssertionError(f"events {bad} were accepted")


def test_eco_clear_gives_base_codes():
    tables = gen_cases.stress_tables()
    stream = gen_cases.stream_of(gen_cases.tables_rows(0, random.Random(200)))
    codes = {}
    for revision, control in (("base", 0x5), ("eco", 0x1), ("eco", 0x5)):
        registers = model.RegisterFile(revision=revision)
        for address, data in model.tables_to_writes(tables):
            registers.write(address, data)
        registers.write(0x000, control)
        results = model.run_lane_pairs(registers.tables(), stream, registers.error_limit)
        codes[(revision, control)] = model.interleave(results)
        if (revision, control) == ("eco", 0x5):
            assert results[0].statistics.error_high and results[0].statistics.error_low
    assert codes[("base", 0x5)] == codes[("eco", 0x1)]
    assert codes[("eco", 0x5)] != codes[("eco", 0x1)]
    assert codes[("eco", 0x5)][:model.PAIR_PIXELS] == codes[("eco", 0x1)][:model.PAIR_PIXELS]


# ==================================================================
# Case files
# ==================================================================


def test_hex_files():
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "drop.hex"
        model.write_hex(path, [1, 0xFFFF, 0x3000], model.DROP_DIGITS)
        assert path.read_text() == "0003\n0001\nffff\n3000\n"
        assert model.read_hex(path, model.DROP_DIGITS) == [1, 0xFFFF, 0x3000]
        for bad in ("0004\n0001\nffff\n3000\n", "0003\n0001\nfffff\n3000\n", "0003\n0001\nfxff\n3000\n", ""):
            path.write_text(bad)
            try:
                model.read_hex(path, model.DROP_DIGITS)
            except ValueError:
                continue
            raise AssertionError(f"bad file accepted: {bad!r}")
    assert model.pack_color((0x123, 0x456, 0x789)) == 0x789456123
    assert model.pack_write(0x501, 0x1234ABC) == 0x50101234ABC


# ==================================================================
# Runner
# ==================================================================


# Tests named test_eco_ belong to the ECO revision and run with it alone.
def main(argv=None):
    parser = argparse.ArgumentParser(description="self-test of the reference model")
    parser.add_argument("--revision", choices=("base", "eco"), default="eco",
                        help="eco runs every test, base leaves out those of the ECO revision")
    arguments = parser.parse_args(argv)
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    if arguments.revision == "base":
        tests = [(name, item) for name, item in tests if not name.startswith("test_eco_")]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
