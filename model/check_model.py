#!/usr/bin/env python3
import argparse
import math
import random
import sys
from fractions import Fraction

import vectors

NAN = 'nan'
FORMATS = {16: 7, 32: 23}


# exact values

def decode(bits, width):
    fraction_bits = FORMATS[width]
    exponent = (bits >> fraction_bits) & 0xFF
    if exponent == 0xFF:
        return NAN
    if exponent == 0:
        return Fraction(0)
    significand = Fraction((1 << fraction_bits) | (bits & ((1 << fraction_bits) - 1)), 1 << fraction_bits)
    value = significand * Fraction(2) ** (exponent - 127)
    return -value if bits >> (width - 1) else value


def encode(value, width):
    if value is NAN:
        return 0x7FC0 if width == 16 else 0x7FC00000
    if value == 0:
        return 0
    fraction_bits = FORMATS[width]
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude / Fraction(2) ** (exponent - fraction_bits)
    whole = math.floor(scaled)
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 1 << (fraction_bits + 1):
        whole >>= 1
        exponent += 1
    biased = exponent + 127
    if biased > 254:
        return (sign << (width - 1)) | (0xFF << fraction_bits)
    if biased < 1:
        return 0
    return (sign << (width - 1)) | (biased << fraction_bits) | (whole - (1 << fraction_bits))


def unbiased(bits, width):
    return ((bits >> FORMATS[width]) & 0xFF) - 127


# reference operations

def ref_dot8(a, b):
    values_a = [decode(x, 16) for x in a]
    values_b = [decode(x, 16) for x in b]
    if NAN in values_a or NAN in values_b:
        return encode(NAN, 32)
    live = [(x, y, unbiased(p, 16) + unbiased(q, 16)) for x, y, p, q in zip(values_a, values_b, a, b)
            if x != 0 and y != 0]
    if not live:
        return 0
    unit = Fraction(2) ** (max(e for _, _, e in live) - 22)
    total = 0
    for x, y, _ in live:
        steps = abs(x * y) / unit
        total += math.floor(steps) * (1 if x * y > 0 else -1)
    return encode(total * unit, 32)


def ref_add(a, b):
    x, y = decode(a, 32), decode(b, 32)
    if x is NAN or y is NAN:
        return encode(NAN, 32)
    return encode(x + y, 32)


def ref_rsqrt(ms):
    value = decode(ms, 32)
    if value is NAN or value <= 0:
        return True, 0, 0
    exponent = unbiased(ms, 32)
    k, odd = divmod(exponent, 2)
    a = value / Fraction(4) ** k
    index = (ms >> 17) & 0x3F
    middle = Fraction(516 + 8 * index, 256) if odd else Fraction(258 + 4 * index, 256)
    y0 = (math.isqrt(math.floor(Fraction(1 << 22) / middle)) + 1) // 2
    t = math.floor(a * Fraction(y0 * y0, 1 << 20) * (1 << 30))
    y1 = Fraction(y0, 1024) * (3 - Fraction(t, 1 << 30)) / 2
    if y1 >= 1:
        return False, -k, math.floor(y1 * (1 << 15))
    return False, -1 - k, math.floor(y1 * (1 << 16))


def ref_scale(x, r):
    special, re, big_r = r
    value = decode(x, 16)
    if special or value is NAN:
        return encode(NAN, 16)
    return encode(value * big_r * Fraction(2) ** (re - 15), 16)


def ref_mul(a, b):
    x, y = decode(a, 16), decode(b, 16)
    if x is NAN or y is NAN:
        return encode(NAN, 16)
    return encode(x * y, 16)


def ref_rotate(a, b, c, s):
    values = [decode(x, 16) for x in (a, b, c, s)]
    if NAN in values:
        return encode(NAN, 16), encode(NAN, 16)
    x, y, cos, sin = values
    return encode(x * cos - y * sin, 16), encode(x * sin + y * cos, 16)


def ref_tree(sums):
    while len(sums) > 1:
        sums = [ref_add(sums[i], sums[i + 1]) for i in range(0, len(sums), 2)]
    return sums[0]


def ref_mean_square(row, eps):
    total = ref_tree([ref_dot8(row[8 * c:8 * c + 8], row[8 * c:8 * c + 8]) for c in range(16)])
    value = decode(total, 32)
    scaled = encode(NAN, 32) if value is NAN else encode(value / 128, 32)
    return ref_add(scaled, eps)


def ref_chunk(x, r, gains, pairs):
    gained = [ref_mul(ref_scale(value, r), gain) for value, gain in zip(x, gains)]
    out = []
    for j, (cos, sin) in enumerate(pairs):
        out.extend(ref_rotate(gained[2 * j], gained[2 * j + 1], cos, sin))
    return out


def ref_score(q, k):
    return ref_tree([ref_dot8(q[8 * c:8 * c + 8], k[8 * c:8 * c + 8]) for c in range(16)])


# vector lines

def split(line, widths):
    fields = []
    position = 0
    for bits in widths:
        digits = (bits + 3) // 4
        fields.append(int(line[position:position + digits], 16))
        position += digits
    return fields


def signed8(value):
    return value - 256 if value & 0x80 else value


def elements(word, count, bits=16):
    return [(word >> (bits * i)) & ((1 << bits) - 1) for i in range(count)]


def check_dot8(line):
    a, b, total = split(line, [128, 128, 32])
    return total, ref_dot8(elements(a, 8), elements(b, 8))


def check_fp32_add(line):
    a, b, total = split(line, [32, 32, 32])
    return total, ref_add(a, b)


def check_rsqrt(line):
    ms, special, re, big_r = split(line, [32, 4, 8, 16])
    return (bool(special), signed8(re), big_r), ref_rsqrt(ms)


def check_scale(line):
    x, special, re, big_r, y = split(line, [16, 4, 8, 16, 16])
    return y, ref_scale(x, (bool(special), signed8(re), big_r))


def check_bf16_mul(line):
    a, b, y = split(line, [16, 16, 16])
    return y, ref_mul(a, b)


def check_rotate(line):
    a, b, c, s, out0, out1 = split(line, [16] * 6)
    return (out0, out1), ref_rotate(a, b, c, s)


def check_chunk(line):
    x, special, re, big_r, gains, rot, out = split(line, [128, 4, 8, 16, 128, 128, 128])
    pairs = [(word & 0xFFFF, word >> 16) for word in elements(rot, 4, 32)]
    expected = ref_chunk(elements(x, 8), (bool(special), signed8(re), big_r), elements(gains, 8), pairs)
    return elements(out, 8), expected


def check_row(line):
    eps, row, ms, special, re, big_r = split(line, [32, 2048, 32, 4, 8, 16])
    expected_ms = ref_mean_square(elements(row, 128), eps)
    return (ms, bool(special), signed8(re), big_r), (expected_ms,) + ref_rsqrt(expected_ms)


def check_score(line):
    q, k, total = split(line, [2048, 2048, 32])
    return total, ref_score(elements(q, 128), elements(k, 128))


CHECKS = {
    'dot8': (check_dot8, 20000),
    'fp32_add': (check_fp32_add, 20000),
    'rsqrt': (check_rsqrt, 20000),
    'scale': (check_scale, 20000),
    'bf16_mul': (check_bf16_mul, 20000),
    'rotate': (check_rotate, 20000),
    'chunk': (check_chunk, 5000),
    'row': (check_row, 500),
    'score': (check_score, 500),
}


def flip_last_digit(line):
    return line[:-1] + format(int(line[-1], 16) ^ 1, 'x')


# sweeps beyond the vector mix

def rsqrt_sweep():
    for exponent in range(1, 255):
        for index in range(64):
            for low in (0, 1, 0xFFFF, 0x1FFFF):
                yield (exponent << 23) | (index << 17) | low


def numpy_add_check(rng, count):
    """float32 addition agrees with the rule wherever operands and result are normal."""
    try:
        import numpy
    except ImportError:
        return 0, 0
    import malva_arith as arith
    compared = failures = 0
    for _ in range(count):
        a = vectors.fp32_normal(rng, 60, 190)
        b = vectors.fp32_normal(rng, ((a >> 23) & 0xFF) - 30, ((a >> 23) & 0xFF) + 30)
        with numpy.errstate(all='ignore'):
            result = numpy.array([a], dtype=numpy.uint32).view(numpy.float32)[0] + \
                numpy.array([b], dtype=numpy.uint32).view(numpy.float32)[0]
        bits = int(numpy.array([result], dtype=numpy.float32).view(numpy.uint32)[0])
        exponent = (bits >> 23) & 0xFF
        if exponent in (0, 0xFF):
            continue
        compared += 1
        if bits != arith.fp32_add(a, b):
            failures += 1
    return compared, failures


def main():
    parser = argparse.ArgumentParser(description='Check malva_arith against exact fractions.')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--scale', type=float, default=1.0, help='multiplier on the vector counts')
    parser.add_argument('--self-test', action='store_true',
                        help='flip one result bit in each unit and expect the check to fail')
    arguments = parser.parse_args()

    failed = 0
    for unit, (check, count) in CHECKS.items():
        rng = random.Random(arguments.seed)
        count = max(1, int(count * arguments.scale))
        mismatches = 0
        for index in range(count):
            line = vectors.word(vectors.UNITS[unit](rng))
            if arguments.self_test and index == count // 2:
                line = flip_last_digit(line)
            got, expected = check(line)
            if got != expected:
                mismatches += 1
                if mismatches <= 3:
                    print('  {} mismatch: {}...  model {} reference {}'.format(
                        unit, line[:40], got, expected))
        print('{:9s} {:6d} vectors  {} mismatches'.format(unit, count, mismatches))
        failed += mismatches

    import malva_arith as arith
    mismatches = sum(1 for ms in rsqrt_sweep() if arith.rsqrt(ms) != ref_rsqrt(ms))
    print('rsqrt sweep  {} values  {} mismatches'.format(254 * 64 * 4, mismatches))
    failed += mismatches

    compared, mismatches = numpy_add_check(random.Random(arguments.seed), int(50000 * arguments.scale))
    print('numpy add  {} values  {} mismatches'.format(compared, mismatches))
    failed += mismatches

    print('FAIL' if failed else 'PASS')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
