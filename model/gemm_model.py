"""Bit-exact reference model of Blairmore-GEMM, from the arithmetic up to the ports."""

import bisect
import math

E4M3 = 0
E5M2 = 1

FINITE = 0
INF = 1
NAN = 2

NAN32 = 0x7FC00000
NAN16 = 0x7FC0
INF32 = 0x7F800000
SIGN32 = 0x80000000

TILE_ROWS = 4
TILE_COLUMNS = 4
SIZE = 16

KIND_OPERAND = 0
KIND_CONFIG = 1
KIND_RESTORE = 2
KIND_RESERVED = 3

FP8_WINDOW = 16
BF16_WINDOW = 12


# operand decode
# An operand is (kind, sign, M, E) with value M / 8 * 2^E for FP8 and
# M / 128 * 2^E for BF16.

def _decode_fp8(code, fmt):
    sign = code >> 7
    if fmt == E4M3:
        exponent = (code >> 3) & 15
        fraction = code & 7
        if exponent == 15 and fraction == 7:
            return (NAN, sign, 0, 0)
        if exponent == 0:
            return (FINITE, sign, fraction, -6)
        return (FINITE, sign, 8 + fraction, exponent - 7)
    exponent = (code >> 2) & 31
    fraction = code & 3
    if exponent == 31:
        return (INF if fraction == 0 else NAN, sign, 0, 0)
    if exponent == 0:
        return (FINITE, sign, 2 * fraction, -14)
    return (FINITE, sign, 8 + 2 * fraction, exponent - 15)


FP8_TABLE = (
    tuple(_decode_fp8(code, E4M3) for code in range(256)),
    tuple(_decode_fp8(code, E5M2) for code in range(256)),
)


def decode_fp8(code, fmt):
    return FP8_TABLE[fmt][code & 255]


def _fp8_magnitude(code, fmt):
    _, _, significand, exponent = decode_fp8(code, fmt)
    return significand * 2.0 ** (exponent - 3)


def _positive_codes(fmt):
    codes = [code for code in range(128) if decode_fp8(code, fmt)[0] == FINITE]
    return sorted(codes, key=lambda code: _fp8_magnitude(code, fmt))


POSITIVE_CODES = (_positive_codes(E4M3), _positive_codes(E5M2))
MIDPOINTS = tuple(
    tuple((_fp8_magnitude(low, fmt) + _fp8_magnitude(high, fmt)) / 2
          for low, high in zip(codes, codes[1:]))
    for fmt, codes in enumerate(POSITIVE_CODES))


def encode_fp8(value, fmt):
    """Nearest FP8 code to a float, ties to even, saturating at the largest finite value."""
    sign = 128 if math.copysign(1.0, value) < 0 else 0
    magnitude = abs(value)
    midpoints = MIDPOINTS[fmt]
    index = bisect.bisect_left(midpoints, magnitude)
    codes = POSITIVE_CODES[fmt]
    if index < len(midpoints) and midpoints[index] == magnitude and codes[index] & 1 == 0:
        return sign | codes[index]
    if index < len(midpoints) and midpoints[index] == magnitude:
        return sign | codes[index + 1]
    return sign | codes[index]


def decode_bf16(bits):
    sign = (bits >> 15) & 1
    exponent = (bits >> 7) & 255
    fraction = bits & 127
    if exponent == 255:
        return (INF if fraction == 0 else NAN, sign, 0, 0)
    if exponent == 0:
        return (FINITE, sign, 0, -126)
    return (FINITE, sign, 128 + fraction, exponent - 127)


# exact values
# An exact value is (kind, sign, magnitude, exponent), worth
# (-1)^sign * magnitude * 2^exponent when finite.

def fp32_value(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 255
    fraction = bits & 0x7FFFFF
    if exponent == 255:
        return (INF if fraction == 0 else NAN, sign, 0, 0)
    if exponent == 0:
        if fraction:
            raise ValueError("FP32 subnormal %08x reached an adder" % bits)
        return (FINITE, sign, 0, 0)
    return (FINITE, sign, (1 << 23) | fraction, exponent - 150)


def _round_significand(magnitude, exponent, width):
    # round to nearest even with an unbounded exponent; returns (m, e) with
    # m in [2^(width-1), 2^width)
    length = magnitude.bit_length()
    if length <= width:
        return magnitude << (width - length), exponent - (width - length)
    drop = length - width
    kept = magnitude >> drop
    rest = magnitude & ((1 << drop) - 1)
    half = 1 << (drop - 1)
    if rest > half or (rest == half and kept & 1):
        kept += 1
        if kept >> width:
            kept >>= 1
            drop += 1
    return kept, exponent + drop


def round_fp32(sign, magnitude, exponent):
    significand, exponent = _round_significand(magnitude, exponent, 24)
    unbiased = exponent + 23
    if unbiased < -126:
        return sign << 31
    if unbiased > 127:
        return (sign << 31) | INF32
    return (sign << 31) | ((unbiased + 127) << 23) | (significand & 0x7FFFFF)


def add(x, y):
    """FP32 addition of two exact values under the block's rules; returns bits."""
    if x[0] == NAN or y[0] == NAN:
        return NAN32
    if x[0] == INF or y[0] == INF:
        if x[0] == INF and y[0] == INF and x[1] != y[1]:
            return NAN32
        sign = x[1] if x[0] == INF else y[1]
        return (sign << 31) | INF32

    base = min(x[3], y[3])
    left = x[2] << (x[3] - base)
    right = y[2] << (y[3] - base)
    total = (-left if x[1] else left) + (-right if y[1] else right)
    if total == 0:
        both_negative_zero = x[1] and y[1] and x[2] == 0 and y[2] == 0
        return SIGN32 if both_negative_zero else 0
    if total < 0:
        return round_fp32(1, -total, base)
    return round_fp32(0, total, base)


def add_bits(a, b):
    return add(fp32_value(a), fp32_value(b))


# dot products

def dot_product(pairs, window):
    """Dot product of (operand, operand) pairs; window is FP8_WINDOW or BF16_WINDOW."""
    nan = False
    positive_infinity = False
    negative_infinity = False
    products = []
    for a, b in pairs:
        sign = a[1] ^ b[1]
        if a[0] == NAN or b[0] == NAN:
            nan = True
        elif a[0] == INF or b[0] == INF:
            if (a[0] == FINITE and a[2] == 0) or (b[0] == FINITE and b[2] == 0):
                nan = True
            elif sign:
                negative_infinity = True
            else:
                positive_infinity = True
        else:
            significand = a[2] * b[2]
            if significand:
                products.append((sign, significand, a[3] + b[3]))

    if nan or (positive_infinity and negative_infinity):
        return (NAN, 0, 0, 0)
    if positive_infinity or negative_infinity:
        return (INF, 1 if negative_infinity else 0, 0, 0)
    if not products:
        return (FINITE, 0, 0, 0)

    emax = max(product[2] for product in products)
    total = 0
    for sign, significand, exponent in products:
        position = exponent - emax + window
        term = significand << position if position >= 0 else significand >> -position
        total += -term if sign else term

    # a sum of terms that cancels is +0, like an empty dot product
    if total < 0:
        return (FINITE, 1, -total, emax - 22)
    return (FINITE, 0, total, emax - 22)


def accumulate(entry_bits, pairs, window):
    return add(fp32_value(entry_bits), dot_product(pairs, window))


# core checksum

def row_checksum(codes, fmt):
    """BF16 checksum of a beat's row values, as the core computes it."""
    values = [decode_fp8(code, fmt) for code in codes]
    if any(value[0] == NAN for value in values):
        return NAN16
    infinite_signs = {value[1] for value in values if value[0] == INF}
    if len(infinite_signs) == 2:
        return NAN16
    if infinite_signs:
        return 0xFF80 if 1 in infinite_signs else 0x7F80

    total = 0
    for _, sign, significand, exponent in values:
        term = significand << (exponent + 14)
        total += -term if sign else term
    if total == 0:
        every_negative_zero = all(value[1] for value in values)
        return 0x8000 if every_negative_zero else 0
    sign = 1 if total < 0 else 0
    significand, exponent = _round_significand(abs(total), -17, 8)
    unbiased = exponent + 7
    if unbiased > 127:
        return (sign << 15) | 0x7F80
    return (sign << 15) | ((unbiased + 127) << 7) | (significand & 0x7F)


# comparator

def _exponent_field(bits):
    return (bits >> 23) & 255


def compare(actual, expected, shift):
    """Judge one output column; returns (fail, not_finite)."""
    a = fp32_value(actual)
    x = fp32_value(expected)
    if a[0] == FINITE and x[0] == FINITE:
        base = min(a[3], x[3])
        left = a[2] << (a[3] - base)
        right = x[2] << (x[3] - base)
        difference = abs((-left if a[1] else left) - (-right if x[1] else right))
        power = max(_exponent_field(actual), _exponent_field(expected)) - 127 + shift - base
        if power >= 0:
            return difference > (1 << power), False
        return (difference << -power) > 1, False
    if a[0] == FINITE or x[0] == FINITE:
        return True, False
    if a[0] == INF and x[0] == INF and a[1] != x[1]:
        return True, False
    return False, True


def mismatch_shift(actual, expected):
    """Largest shift at which a finite pair mismatches, or None if it never does."""
    a = fp32_value(actual)
    x = fp32_value(expected)
    base = min(a[3], x[3])
    left = a[2] << (a[3] - base)
    right = x[2] << (x[3] - base)
    difference = abs((-left if a[1] else left) - (-right if x[1] else right))
    if difference == 0:
        return None
    exponent = max(_exponent_field(actual), _exponent_field(expected))
    top = difference.bit_length() - 1 + base
    exact_power = difference & (difference - 1) == 0
    return top - exponent + 127 - (1 if exact_power else 0)


# tile

def split_lanes(word):
    return [(word >> (32 * lane)) & 0xFFFFFFFF for lane in range(4)]


def join_lanes(lanes):
    value = 0
    for lane, bits in enumerate(lanes):
        value |= bits << (32 * lane)
    return value


def column_sum(entries):
    """L = (e0 + e1) + (e2 + e3) for one lane."""
    upper = add_bits(entries[0], entries[1])
    lower = add_bits(entries[2], entries[3])
    return add_bits(upper, lower)


class GemmTile:
    def __init__(self):
        self.entries = [[0] * 4 for _ in range(4)]
        self.checkpoint = [[0] * 4 for _ in range(4)]
        self.group = []

    def beat(self, row_format, col_format, col_data, row_data):
        rows = [decode_fp8(row_data >> (8 * r), row_format) for r in range(4)]
        cols = [decode_fp8(col_data >> (8 * p), col_format) for p in range(4)]
        self.group.append((rows, cols))
        if len(self.group) == 4:
            self._finish_group()

    def _finish_group(self):
        # padded beats are zero in rows and columns, so leaving them out is exact
        for r in range(4):
            for p in range(4):
                pairs = [(rows[r], cols[p]) for rows, cols in self.group]
                self.entries[r][p] = accumulate(self.entries[r][p], pairs, FP8_WINDOW)
        self.group = []

    def end(self, chain_in):
        if self.group:
            self._finish_group()
        upstream = split_lanes(chain_in)
        sums = []
        for p in range(4):
            local = column_sum([self.entries[r][p] for r in range(4)])
            sums.append(add_bits(upstream[p], local))
        return join_lanes(sums)

    def commit(self):
        self.checkpoint = [row[:] for row in self.entries]

    def restore(self):
        self.entries = [row[:] for row in self.checkpoint]

    def clear(self):
        self.entries = [[0] * 4 for _ in range(4)]
        self.checkpoint = [[0] * 4 for _ in range(4)]
        self.group = []

    def drain_row(self, row):
        return join_lanes(self.entries[row])


# block

def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


class Settings:
    def __init__(self):
        self.row_format = E4M3
        self.col_format = E4M3
        self.swap = 0
        self.shift = 0
        self.replay_limit = 1

    def load(self, data):
        self.row_format = field(data, 1, 1)
        self.col_format = field(data, 2, 1)
        self.swap = field(data, 3, 1)
        shift = field(data, 4, 5)
        self.shift = shift - 32 if shift & 16 else shift
        self.replay_limit = field(data, 9, 2)


IDLE = "idle"
INSIDE = "inside"
RECOVERY = "recovery"


class GemmBlock:
    """The block as seen at its ports, one offered beat at a time."""

    def __init__(self):
        self.settings = Settings()
        self.tiles = [[GemmTile() for _ in range(TILE_COLUMNS)] for _ in range(TILE_ROWS)]
        self.expected = [0] * SIZE
        self.expected_copy = [0] * SIZE
        self.microbatch = 0
        self.state = IDLE
        self.kept_mask = 0
        self.replay = 0
        self.protocol_error = 0
        self.checksum_group = []
        self.log = []

    # packets

    def clear(self):
        for tile_row in self.tiles:
            for tile in tile_row:
                tile.clear()
        self.expected = [0] * SIZE
        self.expected_copy = [0] * SIZE
        self.microbatch = 0
        self.kept_mask = 0
        self.replay = 0

    def drain(self):
        beats = []
        for n in range(64):
            row = n // 4
            tile = self.tiles[row // 4][n % 4]
            beats.append(tile.drain_row(row % 4))
        return beats

    def entry(self, row, column):
        return self.tiles[row // 4][column // 4].entries[row % 4][column % 4]

    # operand beats

    def _mask(self):
        return self.kept_mask if self.kept_mask else (1 << TILE_COLUMNS) - 1

    def _take_beat(self, data):
        settings = self.settings
        half0 = field(data, 0, 128)
        half1 = field(data, 128, 128)
        rows = half1 if settings.swap else half0
        cols = half0 if settings.swap else half1
        checksum = field(data, 256, 16)
        mask = self._mask()

        for c in range(TILE_COLUMNS):
            if not mask >> c & 1:
                continue
            col_data = field(cols, 32 * c, 32)
            for r in range(TILE_ROWS):
                row_data = field(rows, 32 * r, 32)
                self.tiles[r][c].beat(settings.row_format, settings.col_format, col_data, row_data)

        column_values = [decode_fp8(field(cols, 8 * j, 8), settings.col_format) for j in range(SIZE)]
        self.checksum_group.append((decode_bf16(checksum), column_values))
        if len(self.checksum_group) == 8:
            self._finish_checksum_group()

    def _finish_checksum_group(self):
        mask = self._mask()
        for j in range(SIZE):
            if mask >> (j // 4) & 1:
                pairs = [(checksum, columns[j]) for checksum, columns in self.checksum_group]
                self.expected[j] = accumulate(self.expected[j], pairs, BF16_WINDOW)
        self.checksum_group = []

    def actual_sums(self):
        sums = []
        for c in range(TILE_COLUMNS):
            chain = 0
            for r in range(TILE_ROWS):
                chain = self.tiles[r][c].end(chain)
            sums.extend(split_lanes(chain))
        return sums

    def _check(self):
        if self.checksum_group:
            self._finish_checksum_group()
        judged = self._mask()
        actual = self.actual_sums()

        fail_columns = []
        fail = 0
        not_finite = 0
        for j in range(SIZE):
            c = j // 4
            if not judged >> c & 1:
                continue
            mismatch, special = compare(actual[j], self.expected[j], self.settings.shift)
            if mismatch:
                fail |= 1 << c
                fail_columns.append(j)
            elif special:
                not_finite |= 1 << c

        forced = 1 if fail and self.replay >= self.settings.replay_limit else 0
        word = (fail | not_finite << 4 | (self.microbatch & 255) << 8 | self.replay << 16
                | forced << 18 | self.protocol_error << 19 | judged << 20)
        self.protocol_error = 0
        self.log.append(dict(actual=actual, expected=list(self.expected), word=word))

        committed = judged if forced else judged & ~fail
        self._commit(committed)
        if forced:
            for j in fail_columns:
                self.expected[j] = actual[j]
                self.expected_copy[j] = actual[j]

        if fail and not forced:
            self.kept_mask = fail
            self.replay += 1
            self.state = RECOVERY
        else:
            self.kept_mask = 0
            self.replay = 0
            self.microbatch = (self.microbatch + 1) & 255
            self.state = IDLE
        return word

    def _commit(self, mask):
        for c in range(TILE_COLUMNS):
            if mask >> c & 1:
                for r in range(TILE_ROWS):
                    self.tiles[r][c].commit()
                for j in range(4 * c, 4 * c + 4):
                    self.expected_copy[j] = self.expected[j]

    def _restore(self, mask):
        for c in range(TILE_COLUMNS):
            if mask >> c & 1:
                for r in range(TILE_ROWS):
                    self.tiles[r][c].restore()
                for j in range(4 * c, 4 * c + 4):
                    self.expected[j] = self.expected_copy[j]

    # port

    def offer(self, kind, last, data):
        """Take one beat; returns (drain beats, status words) that it causes."""
        drain = []
        status = []
        if self.state == RECOVERY:
            if kind == KIND_RESTORE:
                if field(data, 0, 4) != self.kept_mask:
                    self.protocol_error = 1
                self._restore(self.kept_mask)
                self.state = IDLE
        elif kind == KIND_RESERVED:
            self.protocol_error = 1
        elif kind == KIND_OPERAND:
            self.state = INSIDE
            self._take_beat(data)
            if last:
                status.append(self._check())
        elif self.state == INSIDE:
            self.protocol_error = 1
        elif kind == KIND_RESTORE:
            self.protocol_error = 1
        elif self.kept_mask:
            # A packet between a restore and its replay would mix committed
            # and restored columns, so it is dropped.
            self.protocol_error = 1
        else:
            if data & 1:
                self.settings.load(data)
            if data >> 16 & 1:
                drain = self.drain()
            if data >> 17 & 1:
                self.clear()
        return drain, status


def run(beats):
    """Offer (kind, last, data) beats from reset; returns (drain beats, status words)."""
    block = GemmBlock()
    drain = []
    status = []
    for kind, last, data in beats:
        beat_drain, beat_status = block.offer(kind, last, data)
        drain.extend(beat_drain)
        status.extend(beat_status)
    return drain, status


# beat builders

def operand_beat(rows, cols, checksum, swap=0):
    row_half = 0
    col_half = 0
    for n in range(SIZE):
        row_half |= (rows[n] & 255) << (8 * n)
        col_half |= (cols[n] & 255) << (8 * n)
    half0, half1 = (col_half, row_half) if swap else (row_half, col_half)
    return half0 | half1 << 128 | (checksum & 0xFFFF) << 256


def config_packet(load=False, row_format=E4M3, col_format=E4M3, swap=0, shift=0,
                  replay_limit=1, drain=False, clear=False):
    data = 0
    if load:
        data |= 1 | row_format << 1 | col_format << 2 | swap << 3
        data |= (shift & 31) << 4 | (replay_limit & 3) << 9
    if drain:
        data |= 1 << 16
    if clear:
        data |= 1 << 17
    return data


def status_fields(word):
    return dict(fail=word & 15, not_finite=word >> 4 & 15, microbatch=word >> 8 & 255,
                replay=word >> 16 & 3, forced=word >> 18 & 1, protocol_error=word >> 19 & 1,
                judged=word >> 20 & 15)
