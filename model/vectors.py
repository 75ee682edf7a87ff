#!/usr/bin/env python3
import math
import random
import struct
import sys

import malva_arith as arith

SPECIAL_BF16 = [0x0000, 0x8000, 0x0001, 0x807F, 0x0040, 0x7F80, 0xFF80, 0x7FC0, 0xFFC0, 0x7F81,
                0x7F7F, 0xFF7F, 0x0080, 0x8080]
SPECIAL_FP32 = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F800000, 0xFF800000,
                0x7FC00000, 0xFFFFFFFF, 0x7F800001, 0x7F7FFFFF, 0xFF7FFFFF, 0x00800000, 0x80800000]


# value sources

def bf16_from_real(value):
    bits = struct.unpack('<I', struct.pack('<f', value))[0]
    if arith.fp32_is_zero(bits):
        return 0
    return arith.pack_bf16(*arith.fp32_term(bits))


def fp32_from_real(value):
    return struct.unpack('<I', struct.pack('<f', value))[0]


def bf16_normal(rng, low=1, high=254):
    return (rng.getrandbits(1) << 15) | (rng.randint(low, high) << 7) | rng.getrandbits(7)


def fp32_normal(rng, low=1, high=254):
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def bf16_activation(rng):
    return bf16_from_real(rng.gauss(0.0, 1.0))


def bf16_gain(rng):
    return bf16_from_real(rng.gauss(1.0, 0.1))


def bf16_angle_pair(rng):
    angle = rng.uniform(-math.pi, math.pi)
    return bf16_from_real(math.cos(angle)), bf16_from_real(math.sin(angle))


def bf16_any(rng):
    choice = rng.random()
    if choice < 0.15:
        return rng.choice(SPECIAL_BF16)
    if choice < 0.55:
        return bf16_activation(rng)
    return bf16_normal(rng)


def bf16_sprinkle(rng, values, rate=0.15):
    return [rng.choice(SPECIAL_BF16) if rng.random() < rate else x for x in values]


def bf16_with_exponent(rng, exponent):
    return (rng.getrandbits(1) << 15) | (exponent << 7) | rng.getrandbits(7)


def is_tie(magnitude, fraction_bits):
    shift = magnitude.bit_length() - fraction_bits - 1
    return shift > 0 and magnitude & ((1 << shift) - 1) == 1 << (shift - 1)


def search(rng, make, accept, tries=200000):
    for _ in range(tries):
        candidate = make(rng)
        if accept(candidate):
            return candidate
    return candidate


def r_random(rng):
    # the seed table gives R = 0x7FFF for odd exponents with fractions from 0x7FFF41 up
    big_r = 0x7FFF if rng.random() < 0.05 else 0x8000 | rng.getrandbits(15)
    return False, rng.randint(-64, 62), big_r


def r_realistic(rng):
    return arith.rsqrt(fp32_from_real(math.exp(rng.uniform(-6.0, 6.0))))


# field packing

def word(fields):
    text = ''
    for value, bits in fields:
        digits = (bits + 3) // 4
        text += format(value & ((1 << (4 * digits)) - 1), '0{}x'.format(digits))
    return text


def lanes(values, bits=16):
    total = 0
    for i, value in enumerate(values):
        total |= value << (bits * i)
    return total


def r_fields(r):
    special, re, big_r = r
    return [(int(special), 4), (re, 8), (big_r, 16)]


def rot_word(pairs):
    return lanes([cos | (sin << 16) for cos, sin in pairs], 32)


# dot8

def dot8_spread(rng):
    base = rng.randint(100, 150)
    a = [bf16_with_exponent(rng, base + rng.randint(-20, 20)) for _ in range(8)]
    b = [bf16_with_exponent(rng, 127 + rng.randint(-20, 20)) for _ in range(8)]
    return a, b


def dot8_tie(rng):
    def make(rng):
        a = [bf16_with_exponent(rng, 127 + rng.randint(-6, 6)) for _ in range(8)]
        b = [bf16_with_exponent(rng, 127 + rng.randint(-6, 6)) for _ in range(8)]
        return a, b
    return search(rng, make, lambda pair: is_tie(dot8_sum_magnitude(*pair), 23))


def dot8_sum_magnitude(a, b):
    products = [arith.bf16_product_term(x, y) for x, y in zip(a, b)]
    products = [p for p in products if p[1]]
    if not products:
        return 0
    emax = max(power for _, _, power in products)
    total = sum((-1 if sign else 1) * ((magnitude << 8) >> (emax - power))
                for sign, magnitude, power in products)
    return abs(total)


def dot8_cancel(rng):
    a = [bf16_activation(rng) for _ in range(4)]
    b = [bf16_activation(rng) for _ in range(4)]
    a = a + [x ^ 0x8000 for x in a]
    b = b + b
    order = list(range(8))
    rng.shuffle(order)
    return [a[i] for i in order], [b[i] for i in order]


def dot8_edge(rng, total):
    a, b = [], []
    for _ in range(8):
        e_a = rng.randint(max(1, total - 254), min(254, total - 1))
        a.append(bf16_with_exponent(rng, e_a))
        e_b = min(254, max(1, total - e_a + rng.randint(-2, 0)))
        b.append(bf16_with_exponent(rng, e_b))
    return a, b


def dot8_case(rng):
    choice = rng.randrange(10)
    if choice == 0:
        a = [bf16_normal(rng) for _ in range(8)]
        b = [bf16_normal(rng) for _ in range(8)]
    elif choice == 1:
        a = bf16_sprinkle(rng, [bf16_activation(rng) for _ in range(8)], 0.2)
        b = bf16_sprinkle(rng, [bf16_activation(rng) for _ in range(8)], 0.2)
    elif choice == 2:
        a, b = dot8_spread(rng)
    elif choice == 3:
        a, b = dot8_tie(rng)
    elif choice == 4:
        a, b = dot8_cancel(rng)
    elif choice == 5:
        a, b = dot8_edge(rng, rng.randint(380, 384))
    elif choice == 6:
        a, b = dot8_edge(rng, rng.randint(126, 131))
    elif choice == 7:
        zero_lanes = [rng.getrandbits(1) for _ in range(8)]
        a = [rng.choice([0x0000, 0x8000, 0x0005]) if z else bf16_activation(rng) for z in zero_lanes]
        b = [bf16_activation(rng) if z else rng.choice([0x0000, 0x8000, 0x8042]) for z in zero_lanes]
    else:
        a = [bf16_activation(rng) for _ in range(8)]
        b = [bf16_activation(rng) for _ in range(8)]
    return [(lanes(a), 128), (lanes(b), 128), (arith.bf16_dot_group(a, b), 32)]


# fp32 add

def fp32_add_magnitude(a, b):
    terms = [arith.fp32_term(x) for x in (a, b) if not arith.fp32_is_zero(x)]
    return arith.exact_sum(terms)[1]


def fp32_add_case(rng):
    choice = rng.randrange(9)
    if choice == 0:
        a, b = fp32_normal(rng), fp32_normal(rng)
    elif choice == 1:
        a = rng.choice(SPECIAL_FP32)
        b = rng.choice(SPECIAL_FP32 + [fp32_normal(rng, 120, 135)])
        if rng.getrandbits(1):
            a, b = b, a
    elif choice == 2:
        a = fp32_normal(rng, 100, 150)
        b = a ^ 0x80000000
        if rng.getrandbits(1):
            b ^= rng.getrandbits(3)
    elif choice == 3:
        a = fp32_normal(rng, 100, 150)
        b = ((a ^ 0x80000000) & ~(0xFF << 23)) | ((((a >> 23) & 0xFF) + rng.randint(-1, 1)) << 23)
    elif choice == 4:
        def make(rng):
            x = fp32_normal(rng, 100, 150)
            distance = rng.randint(1, 23)
            fraction = (rng.getrandbits(23) & ~((1 << distance) - 1)) | (1 << (distance - 1))
            exponent = ((x >> 23) & 0xFF) - distance
            y = (rng.getrandbits(1) << 31) | (exponent << 23) | (fraction & 0x7FFFFF)
            return x, y
        a, b = search(rng, make, lambda pair: is_tie(fp32_add_magnitude(*pair), 23))
    elif choice == 5:
        a = fp32_normal(rng, 252, 254) & 0x7FFFFFFF
        b = fp32_normal(rng, 250, 254) & 0x7FFFFFFF
        if rng.getrandbits(1):
            a |= 0x80000000
            b |= 0x80000000
    elif choice == 6:
        a = fp32_normal(rng, 1, 2)
        b = (a ^ 0x80000000) + rng.randint(-40, 40)
    elif choice == 7:
        a = fp32_normal(rng, 100, 160)
        b = fp32_normal(rng, 1, 254)
    else:
        a = fp32_from_real(rng.gauss(0.0, 4.0))
        b = fp32_from_real(rng.gauss(0.0, 4.0))
    return [(a, 32), (b, 32), (arith.fp32_add(a, b), 32)]


# rsqrt

def rsqrt_case(rng):
    choice = rng.randrange(6)
    if choice == 0:
        ms = rng.choice(SPECIAL_FP32 + [fp32_normal(rng) | 0x80000000])
    elif choice in (1, 2):
        i = rng.randrange(64)
        fraction = (i << 17) | (0x1FFFF if choice == 2 else 0)
        ms = (rng.randint(1, 254) << 23) | fraction
    elif choice == 3:
        ms = (rng.choice([1, 2, 126, 127, 128, 253, 254]) << 23) | rng.choice(
            [0, 0x7FFFFF, rng.getrandbits(23), rng.randint(0x7FFF00, 0x7FFFFF)])
    elif choice == 4:
        ms = fp32_normal(rng) & 0x7FFFFFFF
    else:
        ms = fp32_from_real(math.exp(rng.uniform(-12.0, 12.0)))
    return [(ms, 32)] + r_fields(arith.rsqrt(ms))


# scale

def scale_tie(rng):
    while True:
        x = bf16_normal(rng, 100, 150)
        significand = arith.bf16_significand(x)
        twos = (significand & -significand).bit_length() - 1
        odd = significand >> twos
        length = rng.choice([23, 24])
        shift = length - 8
        modulus = 1 << (shift - twos)
        base = ((1 << (shift - 1 - twos)) * pow(odd, -1, modulus)) % modulus
        big_r = base + modulus * rng.randrange((1 << 16) // modulus)
        if big_r >> 15 == 1 and (significand * big_r).bit_length() == length:
            return x, (False, rng.randint(-5, 5), big_r)


def scale_case(rng):
    choice = rng.randrange(7)
    r = r_realistic(rng) if rng.getrandbits(1) else r_random(rng)
    if choice == 0:
        x = rng.choice(SPECIAL_BF16)
    elif choice == 1:
        x = bf16_activation(rng)
        r = (True, rng.randint(-64, 62), rng.getrandbits(16))
    elif choice == 2:
        x, r = scale_tie(rng)
    elif choice == 3:
        x = bf16_normal(rng, 200, 254)
        r = (False, rng.randint(40, 62), 0x8000 | rng.getrandbits(15))
    elif choice == 4:
        x = bf16_normal(rng, 1, 60)
        r = (False, rng.randint(-64, -40), 0x8000 | rng.getrandbits(15))
    elif choice == 5:
        x = bf16_normal(rng)
    else:
        x = bf16_activation(rng)
    return [(x, 16)] + r_fields(r) + [(arith.scale(x, r), 16)]


# bf16 multiply

def bf16_mul_case(rng):
    choice = rng.randrange(7)
    if choice == 0:
        a, b = rng.choice(SPECIAL_BF16), bf16_any(rng)
        if rng.getrandbits(1):
            a, b = b, a
    elif choice == 1:
        a, b = search(rng, lambda rng: (bf16_normal(rng, 100, 150), bf16_normal(rng, 100, 150)),
                      lambda pair: is_tie(arith.bf16_product_term(*pair)[1], 7))
    elif choice == 2:
        total = rng.randint(380, 383)
        e_a = rng.randint(total - 254, 254)
        a, b = bf16_with_exponent(rng, e_a), bf16_with_exponent(rng, total - e_a)
    elif choice == 3:
        total = rng.randint(126, 129)
        e_a = rng.randint(1, total - 1)
        a, b = bf16_with_exponent(rng, e_a), bf16_with_exponent(rng, total - e_a)
    elif choice == 4:
        a, b = bf16_normal(rng), bf16_normal(rng)
    elif choice == 5:
        a, b = bf16_activation(rng), bf16_gain(rng)
    else:
        a, b = bf16_activation(rng), bf16_activation(rng)
    return [(a, 16), (b, 16), (arith.bf16_mul(a, b), 16)]


# rotate

def rotate_magnitudes(a, b, c, s):
    first = arith.exact_sum([arith.bf16_product_term(a, c),
                             arith.negate_term(arith.bf16_product_term(b, s))])
    second = arith.exact_sum([arith.bf16_product_term(a, s), arith.bf16_product_term(b, c)])
    return first[1], second[1]


def rotate_case(rng):
    choice = rng.randrange(7)
    c, s = bf16_angle_pair(rng)
    if choice == 0:
        a, b, c, s = bf16_sprinkle(rng, [bf16_activation(rng), bf16_activation(rng), c, s], 0.4)
    elif choice == 1:
        a = bf16_activation(rng)
        if rng.getrandbits(1):
            b, s = a, c
        else:
            b, s = a ^ 0x8000, c
            a, b = b, a
    elif choice == 2:
        def make(rng):
            c, s = bf16_angle_pair(rng)
            return bf16_activation(rng), bf16_activation(rng), c, s
        a, b, c, s = search(rng, make, lambda quad: any(is_tie(m, 7) for m in rotate_magnitudes(*quad)))
    elif choice == 3:
        a, b, c, s = [bf16_normal(rng) for _ in range(4)]
    elif choice == 4:
        a, b = bf16_normal(rng, 240, 254), bf16_normal(rng, 240, 254)
        c, s = bf16_normal(rng, 125, 135), bf16_normal(rng, 125, 135)
    elif choice == 5:
        a = bf16_with_exponent(rng, 127 + rng.randint(-30, 30))
        b = bf16_with_exponent(rng, 127 + rng.randint(-30, 30))
    else:
        a, b = bf16_activation(rng), bf16_activation(rng)
    out0, out1 = arith.rotate(a, b, c, s)
    return [(a, 16), (b, 16), (c, 16), (s, 16), (out0, 16), (out1, 16)]


# chunk

def chunk_case(rng):
    choice = rng.randrange(6)
    x = [bf16_activation(rng) for _ in range(8)]
    r = r_realistic(rng)
    gains = [bf16_gain(rng) for _ in range(8)]
    pairs = [bf16_angle_pair(rng) for _ in range(4)]
    if choice == 0:
        x = bf16_sprinkle(rng, x)
        gains = bf16_sprinkle(rng, gains, 0.1)
        pairs = [tuple(bf16_sprinkle(rng, list(pair), 0.1)) for pair in pairs]
    elif choice == 1:
        r = (True, rng.randint(-64, 62), rng.getrandbits(16))
    elif choice == 2:
        x = [bf16_normal(rng) for _ in range(8)]
        r = r_random(rng)
        gains = [bf16_normal(rng) for _ in range(8)]
    elif choice == 3:
        gains = [gains[0]] * 8
        for j in range(4):
            x[2 * j + 1] = x[2 * j]
            pairs[j] = (pairs[j][0], pairs[j][0])
    out = arith.scale_gain_rotate(x, r, gains, pairs)
    return [(lanes(x), 128)] + r_fields(r) + [(lanes(gains), 128), (rot_word(pairs), 128),
                                              (lanes(out), 128)]


# row statistics

EPSILONS = [fp32_from_real(value) for value in (1e-6, 1e-5, 1e-12, 0.0)]


def row_case(rng):
    choice = rng.randrange(10)
    row = [bf16_activation(rng) for _ in range(128)]
    eps = rng.choice(EPSILONS)
    if choice == 0:
        row = [rng.choice([0x0000, 0x8000, 0x0001]) for _ in range(128)]
        eps = rng.choice([0x00000000, 0x80000000, 0x00000010])
    elif choice == 1:
        row = [0] * 128
        eps = fp32_normal(rng, 100, 130) & 0x7FFFFFFF
    elif choice == 2:
        eps = fp32_normal(rng, 100, 140) | 0x80000000
    elif choice == 3:
        eps = rng.choice(SPECIAL_FP32)
    elif choice == 4:
        row = bf16_sprinkle(rng, row, 0.02)
    elif choice == 5:
        row = [bf16_with_exponent(rng, rng.randint(180, 254)) for _ in range(128)]
    elif choice == 6:
        row = [bf16_with_exponent(rng, rng.randint(1, 70)) for _ in range(128)]
    elif choice == 7:
        base = rng.randint(20, 230)
        row = [bf16_with_exponent(rng, base + rng.randint(-20, 20)) for _ in range(128)]
    elif choice == 8:
        scale = math.exp(rng.uniform(-8.0, 8.0))
        row = [bf16_from_real(rng.gauss(0.0, scale)) for _ in range(128)]
    ms = arith.mean_square(row, eps)
    return [(eps, 32), (lanes(row), 2048), (ms, 32)] + r_fields(arith.rsqrt(ms))


# score

def score_case(rng):
    choice = rng.randrange(6)
    q = [bf16_activation(rng) for _ in range(128)]
    k = [bf16_activation(rng) for _ in range(128)]
    if choice == 0:
        q = bf16_sprinkle(rng, q, 0.01)
        k = bf16_sprinkle(rng, k, 0.01)
    elif choice == 1:
        q = q[:64] + q[:64]
        k = k[:64] + [x ^ 0x8000 for x in k[:64]]
    elif choice == 2:
        q = [bf16_with_exponent(rng, rng.randint(150, 254)) for _ in range(128)]
        k = [bf16_with_exponent(rng, rng.randint(150, 254)) for _ in range(128)]
    elif choice == 3:
        q = [bf16_with_exponent(rng, 127 + rng.randint(-40, 40)) for _ in range(128)]
    return [(lanes(q), 2048), (lanes(k), 2048), (arith.score(q, k), 32)]


UNITS = {
    'dot8': dot8_case,
    'fp32_add': fp32_add_case,
    'rsqrt': rsqrt_case,
    'scale': scale_case,
    'bf16_mul': bf16_mul_case,
    'rotate': rotate_case,
    'chunk': chunk_case,
    'row': row_case,
    'score': score_case,
}


def main(argv):
    if len(argv) != 4 or argv[1] not in UNITS:
        sys.stderr.write('usage: vectors.py {} COUNT SEED\n'.format('|'.join(UNITS)))
        return 2
    make = UNITS[argv[1]]
    rng = random.Random(int(argv[3]))
    lines = [word(make(rng)) for _ in range(int(argv[2]))]
    sys.stdout.write('\n'.join(lines) + '\n')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
