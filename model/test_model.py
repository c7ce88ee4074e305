"""Self-checks of the reference model: worked examples and an exact rational cross-check."""

import os
import random
import unittest
from fractions import Fraction

import gemm_model as gm
from gemm_model import E4M3, E5M2, FINITE, NAN32

# To see the suite fail, change any expected word below (for example the
# 0x3F800000 in test_window_drops_small_product to 0x3F800001), or one
# line of a case file, and rerun.

ONE = (FINITE, 0, 1, 0)


def exact(value, exponent=0):
    sign = 1 if value < 0 else 0
    return (FINITE, sign, abs(value), exponent)


# rational reference, written from the format definitions alone

def fp8_rational(code, fmt):
    sign = -1 if code & 128 else 1
    if fmt == E4M3:
        exponent_field, fraction, bias, fraction_bits = (code >> 3) & 15, code & 7, 7, 3
        if exponent_field == 15 and fraction == 7:
            return "nan", None
    else:
        exponent_field, fraction, bias, fraction_bits = (code >> 2) & 31, code & 3, 15, 2
        if exponent_field == 31:
            return ("inf", sign) if fraction == 0 else ("nan", None)
    if exponent_field == 0:
        exponent = 1 - bias
        value = Fraction(fraction, 1 << fraction_bits) * Fraction(2) ** exponent
    else:
        exponent = exponent_field - bias
        value = (1 + Fraction(fraction, 1 << fraction_bits)) * Fraction(2) ** exponent
    return "finite", (sign * value, exponent)


def bf16_rational(bits):
    sign = -1 if bits & 0x8000 else 1
    exponent_field, fraction = (bits >> 7) & 255, bits & 127
    if exponent_field == 255:
        return ("inf", sign) if fraction == 0 else ("nan", None)
    if exponent_field == 0:
        return "finite", (Fraction(0), -126)
    exponent = exponent_field - 127
    return "finite", (sign * (1 + Fraction(fraction, 128)) * Fraction(2) ** exponent, exponent)


def fp32_rational(bits):
    sign = -1 if bits >> 31 else 1
    exponent_field, fraction = (bits >> 23) & 255, bits & 0x7FFFFF
    if exponent_field == 255:
        return ("inf", sign) if fraction == 0 else ("nan", None)
    if exponent_field == 0:
        return "zero", sign
    return "finite", sign * (1 + Fraction(fraction, 1 << 23)) * Fraction(2) ** (exponent_field - 127)


def reference_dot(operands):
    """operands: list of (class, payload) pairs; returns ('nan'|'inf'|'finite', ...)."""
    nan = False
    signs = set()
    products = []
    for (ka, a), (kb, b) in operands:
        if ka == "nan" or kb == "nan":
            nan = True
        elif ka == "inf" or kb == "inf":
            other = b if ka == "inf" else a
            other_kind = kb if ka == "inf" else ka
            if other_kind == "finite" and other[0] == 0:
                nan = True
            else:
                sign_a = a if ka == "inf" else (1 if a[0] > 0 else -1)
                sign_b = b if kb == "inf" else (1 if b[0] > 0 else -1)
                signs.add(sign_a * sign_b)
        elif a[0] != 0 and b[0] != 0:
            products.append((a[0] * b[0], a[1] + b[1]))
    if nan or len(signs) == 2:
        return "nan", None
    if signs:
        return "inf", signs.pop()
    if not products:
        return "finite", Fraction(0)
    emax = max(exponent for _, exponent in products)
    unit = Fraction(2) ** (emax - 22)
    total = Fraction(0)
    for value, _ in products:
        magnitude = int(abs(value) / unit)
        total += (magnitude if value > 0 else -magnitude) * unit
    return "finite", total


def reference_significand(value, fraction_bits):
    """Nearest-even significand of a nonzero rational: (sign, whole, exponent)."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = 0
    while magnitude >= 2:
        magnitude /= 2
        exponent += 1
    while magnitude < 1:
        magnitude *= 2
        exponent -= 1
    scaled = magnitude * (1 << fraction_bits)
    whole = int(scaled)
    remainder = scaled - whole
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and whole % 2):
        whole += 1
    if whole == 2 << fraction_bits:
        whole >>= 1
        exponent += 1
    return sign, whole, exponent


def reference_round(value):
    """Round a nonzero rational under the FP32 rules; returns bits."""
    sign, whole, exponent = reference_significand(value, 23)
    if exponent < -126:
        return sign << 31
    if exponent > 127:
        return sign << 31 | 0x7F800000
    return sign << 31 | (exponent + 127) << 23 | (whole - (1 << 23))


def reference_add(x, y, x_negative_zero=False, y_negative_zero=False):
    kinds = (x[0], y[0])
    if "nan" in kinds:
        return NAN32
    if "inf" in kinds:
        signs = {v[1] for v in (x, y) if v[0] == "inf"}
        if len(signs) == 2:
            return NAN32
        return (0x80000000 if signs.pop() < 0 else 0) | 0x7F800000
    total = x[1] + y[1]
    if total == 0:
        return 0x80000000 if x_negative_zero and y_negative_zero else 0
    return reference_round(total)


def fp32_as_reference(bits):
    kind, payload = fp32_rational(bits)
    if kind == "zero":
        return ("finite", Fraction(0)), payload < 0
    return (kind, payload), False


def reference_compare(actual, expected, shift):
    ka, va = fp32_rational(actual)
    kx, vx = fp32_rational(expected)
    finite = ("finite", "zero")
    if ka in finite and kx in finite:
        a = va if ka == "finite" else Fraction(0)
        x = vx if kx == "finite" else Fraction(0)
        e = max((actual >> 23) & 255, (expected >> 23) & 255)
        return abs(a - x) > Fraction(2) ** (e - 127 + shift), False
    if ka in finite or kx in finite:
        return True, False
    if ka == "inf" and kx == "inf":
        return va != vx, va == vx
    return False, True


def random_fp32(rng):
    while True:
        bits = rng.getrandbits(32)
        if rng.random() < 0.3:
            bits = (bits & 0x807FFFFF) | (rng.choice([1, 2, 100, 126, 127, 128, 150, 253, 254, 255]) << 23)
        if rng.random() < 0.05:
            bits &= 0xFF800000
        if (bits >> 23) & 255 or not bits & 0x7FFFFF:
            return bits


class WorkedExamples(unittest.TestCase):
    def test_window_drops_small_product(self):
        one = gm.decode_fp8(0x3C, E5M2)
        tiny = gm.decode_fp8(0x02, E5M2)
        self.assertEqual(one, (FINITE, 0, 8, 0))
        self.assertEqual(tiny, (FINITE, 0, 4, -14))
        s = gm.dot_product([(one, one), (tiny, tiny)], gm.FP8_WINDOW)
        self.assertEqual(gm.add(gm.fp32_value(0), s), 0x3F800000)

    def test_window_keeps_bit_22_below(self):
        # 1.0 + 2^-22 lies on the window's last bit
        one = gm.decode_fp8(0x38, E4M3)
        small = gm.decode_fp8(0x01, E5M2)
        scale = gm.decode_fp8(0x24, E5M2)
        s = gm.dot_product([(one, one), (small, scale)], gm.FP8_WINDOW)
        self.assertEqual(s, (FINITE, 0, (1 << 22) + 1, -22))

    def test_truncation_is_toward_zero(self):
        # -1.5 * 2^-22 keeps one window bit, 1.5 * 2^-23 keeps none
        one = gm.decode_fp8(0x38, E4M3)
        small = gm.decode_fp8(0x01, E5M2)
        negative_small = gm.decode_fp8(0x81, E5M2)
        s = gm.dot_product([(one, one), (negative_small, gm.decode_fp8(0x26, E5M2)),
                            (small, gm.decode_fp8(0x22, E5M2))], gm.FP8_WINDOW)
        self.assertEqual(s, (FINITE, 0, (1 << 22) - 1, -22))
        self.assertEqual(gm.add(gm.fp32_value(0), s), 0x3F7FFFFC)

    def test_round_to_nearest_even(self):
        self.assertEqual(gm.add(ONE, exact(1, -24)), 0x3F800000)
        self.assertEqual(gm.add(ONE, exact(3, -24)), 0x3F800002)
        self.assertEqual(gm.add(ONE, exact(5, -26)), 0x3F800001)
        self.assertEqual(gm.add(ONE, exact(-1, -25)), 0x3F800000)
        self.assertEqual(gm.add(ONE, exact(-3, -25)), 0x3F7FFFFE)

    def test_flush(self):
        self.assertEqual(gm.add(gm.fp32_value(0x01000000), exact(-3, -127)), 0x00000000)
        self.assertEqual(gm.add(gm.fp32_value(0x00800000), exact(-3, -127)), 0x80000000)
        # just below 2^-126 but rounding up to it
        self.assertEqual(gm.add(exact(0), exact((1 << 25) - 1, -151)), 0x00800000)
        self.assertEqual(gm.add(exact(0), exact((1 << 25) - 3, -151)), 0x00000000)

    def test_overflow(self):
        largest = gm.fp32_value(0x7F7FFFFF)
        self.assertEqual(gm.add(largest, exact(1, 103)), 0x7F800000)
        self.assertEqual(gm.add(largest, exact(1, 102)), 0x7F7FFFFF)
        self.assertEqual(gm.add(gm.fp32_value(0xFF7FFFFF), exact(-1, 104)), 0xFF800000)

    def test_zeros(self):
        self.assertEqual(gm.add_bits(0x80000000, 0x80000000), 0x80000000)
        self.assertEqual(gm.add_bits(0x80000000, 0x00000000), 0x00000000)
        self.assertEqual(gm.add_bits(0x3F800000, 0xBF800000), 0x00000000)
        zero_product = gm.dot_product([(gm.decode_fp8(0x80, E4M3), gm.decode_fp8(0x38, E4M3))],
                                      gm.FP8_WINDOW)
        self.assertEqual(zero_product, (FINITE, 0, 0, 0))
        self.assertEqual(gm.add(gm.fp32_value(0x80000000), zero_product), 0x00000000)

    def test_special_values(self):
        self.assertEqual(gm.add_bits(0x7F800000, 0xFF800000), NAN32)
        self.assertEqual(gm.add_bits(0x7F800001, 0x3F800000), NAN32)
        self.assertEqual(gm.add_bits(0xFF800000, 0x3F800000), 0xFF800000)
        infinity = gm.decode_fp8(0x7C, E5M2)
        zero = gm.decode_fp8(0x00, E4M3)
        two = gm.decode_fp8(0x40, E4M3)
        minus_one = gm.decode_fp8(0xB8, E4M3)
        self.assertEqual(gm.dot_product([(infinity, zero)], 16)[0], gm.NAN)
        self.assertEqual(gm.dot_product([(infinity, two), (two, two)], 16), (gm.INF, 0, 0, 0))
        self.assertEqual(gm.dot_product([(infinity, two), (infinity, minus_one)], 16)[0], gm.NAN)

    def test_infinite_column_with_mixed_rows(self):
        infinity = gm.decode_fp8(0x7C, E5M2)
        rows = [0x40, 0xB8] + [0] * 14
        entries = [gm.accumulate(0, [(gm.decode_fp8(code, E4M3), infinity)], 16) for code in rows]
        self.assertEqual(entries[:3], [0x7F800000, 0xFF800000, NAN32])
        checksum = gm.row_checksum(rows, E4M3)
        self.assertEqual(checksum, 0x3F80)
        expected = gm.accumulate(0, [(gm.decode_bf16(checksum), infinity)], 12)
        self.assertEqual(expected, 0x7F800000)
        self.assertEqual(gm.compare(NAN32, expected, 0), (False, True))

    def test_checksum_rounds_away_small_row(self):
        self.assertEqual(gm.row_checksum([0x78, 0x38] + [0] * 14, E4M3), 0x4380)
        self.assertEqual(gm.row_checksum([0x78, 0x40] + [0] * 14, E4M3), 0x4381)
        self.assertEqual(gm.row_checksum([0x7F] + [0] * 15, E4M3), 0x7FC0)
        self.assertEqual(gm.row_checksum([0x7C, 0xFC] + [0] * 14, E5M2), 0x7FC0)
        self.assertEqual(gm.row_checksum([0xFC] + [0] * 15, E5M2), 0xFF80)
        self.assertEqual(gm.row_checksum([0x80] * 16, E4M3), 0x8000)

    def test_comparator_table(self):
        pos_inf, neg_inf, one = 0x7F800000, 0xFF800000, 0x3F800000
        self.assertEqual(gm.compare(one, NAN32, 15), (True, False))
        self.assertEqual(gm.compare(one, pos_inf, 15), (True, False))
        self.assertEqual(gm.compare(NAN32, one, 15), (True, False))
        self.assertEqual(gm.compare(pos_inf, one, 15), (True, False))
        self.assertEqual(gm.compare(pos_inf, pos_inf, -16), (False, True))
        self.assertEqual(gm.compare(pos_inf, neg_inf, 15), (True, False))
        self.assertEqual(gm.compare(NAN32, 0x7FC00001, -16), (False, True))
        self.assertEqual(gm.compare(NAN32, neg_inf, -16), (False, True))
        self.assertEqual(gm.compare(neg_inf, NAN32, -16), (False, True))

    def test_comparator_bound(self):
        three, two = 0x40400000, 0x40000000
        self.assertEqual(gm.compare(three, two, -1), (False, False))
        self.assertEqual(gm.compare(three, two, -2), (True, False))
        self.assertEqual(gm.compare(0, 0x00800000, 0), (False, False))
        self.assertEqual(gm.compare(0, 0x00800000, -1), (True, False))
        self.assertEqual(gm.compare(0x80000000, 0, -16), (False, False))
        big = 0x7F400000
        self.assertEqual(gm.compare(three, big, 0), (True, False))
        self.assertEqual(gm.compare(three, big, 1), (False, False))
        self.assertEqual(gm.mismatch_shift(three, two), -2)
        self.assertEqual(gm.mismatch_shift(0, 0x00800000), -1)
        self.assertIsNone(gm.mismatch_shift(0x80000000, 0))

    def test_settings_decode(self):
        settings = gm.Settings()
        settings.load(gm.config_packet(load=True, row_format=1, swap=1, shift=-16, replay_limit=3))
        self.assertEqual((settings.row_format, settings.col_format, settings.swap,
                          settings.shift, settings.replay_limit), (1, 0, 1, -16, 3))


class RationalCrossCheck(unittest.TestCase):
    def test_add(self):
        rng = random.Random(11)
        for _ in range(20000):
            a = random_fp32(rng)
            b = random_fp32(rng)
            if rng.random() < 0.1:
                b = a ^ 0x80000000
            x, x_negative_zero = fp32_as_reference(a)
            y, y_negative_zero = fp32_as_reference(b)
            self.assertEqual(gm.add_bits(a, b), reference_add(x, y, x_negative_zero, y_negative_zero),
                             "%08x + %08x" % (a, b))

    def test_fp8_dot_and_accumulate(self):
        rng = random.Random(12)
        for _ in range(20000):
            row_format, col_format = rng.getrandbits(1), rng.getrandbits(1)
            length = rng.randint(1, 4)
            rows = [rng.getrandbits(8) for _ in range(length)]
            cols = [rng.getrandbits(8) for _ in range(length)]
            if rng.random() < 0.8:
                rows = [code if gm.decode_fp8(code, row_format)[0] == FINITE else 0 for code in rows]
                cols = [code if gm.decode_fp8(code, col_format)[0] == FINITE else 0 for code in cols]
            entry = random_fp32(rng) if rng.random() < 0.5 else rng.choice([0, 0x80000000])
            pairs = [(gm.decode_fp8(r, row_format), gm.decode_fp8(c, col_format))
                     for r, c in zip(rows, cols)]
            reference_pairs = [(fp8_rational(r, row_format), fp8_rational(c, col_format))
                               for r, c in zip(rows, cols)]
            s = reference_dot(reference_pairs)
            x, x_negative_zero = fp32_as_reference(entry)
            self.assertEqual(gm.accumulate(entry, pairs, gm.FP8_WINDOW), reference_add(x, s, x_negative_zero),
                             "%08x %s %s" % (entry, rows, cols))

    def test_bf16_dot(self):
        rng = random.Random(13)
        for _ in range(5000):
            col_format = rng.getrandbits(1)
            length = rng.randint(1, 8)
            checksums = [rng.getrandbits(16) for _ in range(length)]
            cols = [rng.getrandbits(8) for _ in range(length)]
            if rng.random() < 0.8:
                checksums = [bits & 0xBFFF if (bits >> 7) & 255 == 255 else bits for bits in checksums]
                cols = [code if gm.decode_fp8(code, col_format)[0] == FINITE else 0 for code in cols]
            entry = random_fp32(rng)
            pairs = [(gm.decode_bf16(b), gm.decode_fp8(c, col_format)) for b, c in zip(checksums, cols)]
            reference_pairs = [(bf16_rational(b), fp8_rational(c, col_format)) for b, c in zip(checksums, cols)]
            x, x_negative_zero = fp32_as_reference(entry)
            self.assertEqual(gm.accumulate(entry, pairs, gm.BF16_WINDOW),
                             reference_add(x, reference_dot(reference_pairs), x_negative_zero))

    def test_checksum(self):
        rng = random.Random(14)
        for _ in range(5000):
            fmt = rng.getrandbits(1)
            codes = [rng.getrandbits(8) for _ in range(16)]
            if rng.random() < 0.9:
                codes = [code if gm.decode_fp8(code, fmt)[0] == FINITE else 0 for code in codes]
            values = [fp8_rational(code, fmt) for code in codes]
            kinds = [kind for kind, _ in values]
            if "nan" in kinds or len({p for k, p in values if k == "inf"}) == 2:
                reference = 0x7FC0
            elif "inf" in kinds:
                reference = 0xFF80 if -1 in {p for k, p in values if k == "inf"} else 0x7F80
            else:
                total = sum(p[0] for _, p in values)
                if total == 0:
                    reference = 0x8000 if all(code & 128 for code in codes) else 0
                else:
                    sign, whole, exponent = reference_significand(total, 7)
                    reference = sign << 15 | (exponent + 127) << 7 | (whole - 128)
            self.assertEqual(gm.row_checksum(codes, fmt), reference, codes)

    def test_compare(self):
        rng = random.Random(15)
        for _ in range(20000):
            a = random_fp32(rng)
            if rng.random() < 0.5:
                b = (a + rng.randint(-(1 << 24), 1 << 24)) & 0xFFFFFFFF
                if (b >> 23) & 255 == 0 and b & 0x7FFFFF:
                    b = a
            else:
                b = random_fp32(rng)
            shift = rng.randint(-16, 15)
            self.assertEqual(gm.compare(a, b, shift), reference_compare(a, b, shift),
                             "%08x %08x %d" % (a, b, shift))
            limit = gm.mismatch_shift(a, b) if (a >> 23) & 255 != 255 and (b >> 23) & 255 != 255 else None
            if limit is not None and -16 <= limit <= 15:
                self.assertTrue(gm.compare(a, b, limit)[0])
                if limit < 15:
                    self.assertFalse(gm.compare(a, b, limit + 1)[0])


class TileAndBlock(unittest.TestCase):
    def test_tile_against_entry_rule(self):
        rng = random.Random(16)
        for _ in range(30):
            tile = gm.GemmTile()
            fmt = (rng.getrandbits(1), rng.getrandbits(1))
            beats = [(rng.getrandbits(32), rng.getrandbits(32)) for _ in range(rng.randint(1, 11))]
            for col_data, row_data in beats:
                tile.beat(fmt[0], fmt[1], col_data, row_data)
            sums = gm.split_lanes(tile.end(0))
            for r in range(4):
                for p in range(4):
                    entry = 0
                    for g in range(0, len(beats), 4):
                        pairs = [(gm.decode_fp8(row >> 8 * r, fmt[0]), gm.decode_fp8(col >> 8 * p, fmt[1]))
                                 for col, row in beats[g:g + 4]]
                        entry = gm.accumulate(entry, pairs, 16)
                    self.assertEqual(tile.entries[r][p], entry)
            for p in range(4):
                column = [tile.entries[r][p] for r in range(4)]
                local = gm.add_bits(gm.add_bits(column[0], column[1]), gm.add_bits(column[2], column[3]))
                self.assertEqual(sums[p], gm.add_bits(0, local))

    def test_data_caused_mismatch(self):
        cols = [0x38] + [0] * 15
        first = [0x78, 0x38] + [0] * 14
        second = [0xF8] + [0] * 15
        beats = [(gm.KIND_CONFIG, 0, gm.config_packet(load=True, shift=-4))]
        for _ in range(2):
            beats.append((0, 0, gm.operand_beat(first, cols, gm.row_checksum(first, E4M3))))
            beats.append((0, 1, gm.operand_beat(second, cols, gm.row_checksum(second, E4M3))))
            beats.append((gm.KIND_RESTORE, 0, 1))
        zeros = [0] * 16
        beats.append((0, 1, gm.operand_beat(zeros, zeros, 0)))
        drain, status = gm.run(beats)
        self.assertEqual(drain, [])
        self.assertEqual([gm.status_fields(word) for word in status], [
            dict(fail=1, not_finite=0, microbatch=0, replay=0, forced=0, protocol_error=0, judged=15),
            dict(fail=1, not_finite=0, microbatch=0, replay=1, forced=1, protocol_error=0, judged=1),
            dict(fail=0, not_finite=0, microbatch=1, replay=0, forced=0, protocol_error=1, judged=15),
        ])


CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def read_hex(name):
    with open(os.path.join(CASES, name)) as handle:
        lines = [line.strip() for line in handle]
    assert lines[0] == "// generated by model/make_cases.py; do not edit"
    return [int(line, 16) for line in lines[1:] if line and not line.startswith("//")]


class CaseFiles(unittest.TestCase):
    """The committed cases must still be what the model gives."""

    def test_top_cases(self):
        names = sorted(name[:-7] for name in os.listdir(CASES)
                       if name.endswith(".op.hex") and not name.startswith("tile_"))
        self.assertTrue(names)
        for name in names:
            ops = read_hex(name + ".op.hex")
            lengths = read_hex(name + ".len.hex")
            self.assertTrue(all(op >> 275 == 0 for op in ops), name)
            beats = [(op >> 273 & 3, op >> 272 & 1, op & ((1 << 272) - 1)) for op in ops]
            drain, status = gm.run(beats)
            self.assertEqual(drain, read_hex(name + ".drain.hex"), name)
            self.assertEqual(status, read_hex(name + ".status.hex"), name)
            self.assertEqual(lengths, [len(ops), len(drain), len(status)], name)

    def test_tile_cases(self):
        names = sorted(name[5:-8] for name in os.listdir(CASES)
                       if name.startswith("tile_") and name.endswith(".cmd.hex"))
        self.assertTrue(names)
        for name in names:
            prefix = "tile_" + name
            commands = read_hex(prefix + ".cmd.hex")
            chain_in = iter(read_hex(prefix + ".chain_in.hex"))
            tile = gm.GemmTile()
            sums = []
            rows = []
            for command in commands:
                op = command >> 68
                if op == 0:
                    tile.beat(command >> 65 & 1, command >> 64 & 1, command >> 32 & 0xFFFFFFFF,
                              command & 0xFFFFFFFF)
                elif op == 1:
                    sums.append(tile.end(next(chain_in)))
                elif op == 2:
                    tile.commit()
                elif op == 3:
                    tile.restore()
                elif op == 4:
                    tile.clear()
                else:
                    self.assertEqual(op, 5, prefix)
                    rows.extend(tile.drain_row(r) for r in range(4))
            self.assertEqual(sums, read_hex(prefix + ".sums.hex"), prefix)
            self.assertEqual(rows, read_hex(prefix + ".rows.hex"), prefix)
            self.assertEqual(read_hex(prefix + ".len.hex"),
                             [len(commands), len(sums), len(sums), len(rows)], prefix)


if __name__ == "__main__":
    unittest.main()
