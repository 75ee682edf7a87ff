BF16_NAN = 0x7FC0
FP32_NAN = 0x7FC00000
BF16_FRACTION = 7
FP32_FRACTION = 23
EXPONENT_MAX = 254
GROUP = 8
CHUNKS = 16


# decoding

def bf16_fields(x):
    return (x >> 15) & 1, (x >> 7) & 0xFF, x & 0x7F


def fp32_fields(x):
    return (x >> 31) & 1, (x >> 23) & 0xFF, x & 0x7FFFFF


def bf16_is_nonfinite(x):
    return (x >> 7) & 0xFF == 0xFF


def fp32_is_nonfinite(x):
    return (x >> 23) & 0xFF == 0xFF


def bf16_is_zero(x):
    return (x >> 7) & 0xFF == 0


def fp32_is_zero(x):
    return (x >> 23) & 0xFF == 0


def bf16_significand(x):
    return 0x80 | (x & 0x7F)


def bf16_term(x):
    # (sign, significand, power of two) of a finite nonzero bf16, value = M * 2^(E-134)
    sign, exponent, fraction = bf16_fields(x)
    return sign, 0x80 | fraction, exponent - 134


def fp32_term(x):
    sign, exponent, fraction = fp32_fields(x)
    return sign, (1 << 23) | fraction, exponent - 150


# rounding

def round_magnitude(magnitude, fraction_bits):
    """Round a positive integer to fraction_bits + 1 significant bits, ties to even.

    Returns (significand, shift) with value = significand * 2^shift.
    """
    precision = fraction_bits + 1
    length = magnitude.bit_length()
    if length <= precision:
        return magnitude << (precision - length), length - precision
    shift = length - precision
    kept = magnitude >> shift
    rest = magnitude & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and kept & 1):
        kept += 1
    if kept >> precision:
        kept >>= 1
        shift += 1
    return kept, shift


def pack(sign, magnitude, power, fraction_bits):
    """Round sign * magnitude * 2^power once to a format with an 8-bit exponent."""
    if magnitude == 0:
        return 0
    significand, shift = round_magnitude(magnitude, fraction_bits)
    biased = power + shift + fraction_bits + 127
    if biased > EXPONENT_MAX:
        return (sign << (fraction_bits + 8)) | (0xFF << fraction_bits)
    if biased < 1:
        return 0
    fraction = significand & ((1 << fraction_bits) - 1)
    return (sign << (fraction_bits + 8)) | (biased << fraction_bits) | fraction


def pack_bf16(sign, magnitude, power):
    return pack(sign, magnitude, power, BF16_FRACTION)


def pack_fp32(sign, magnitude, power):
    return pack(sign, magnitude, power, FP32_FRACTION)


def exact_sum(terms):
    """Sum (sign, magnitude, power) terms exactly; returns (sign, magnitude, power)."""
    terms = [term for term in terms if term[1]]
    if not terms:
        return 0, 0, 0
    low = min(power for _, _, power in terms)
    total = 0
    for sign, magnitude, power in terms:
        aligned = magnitude << (power - low)
        total += -aligned if sign else aligned
    if total < 0:
        return 1, -total, low
    return 0, total, low


# group dot product

def bf16_dot_group(a, b):
    if any(bf16_is_nonfinite(x) for x in a) or any(bf16_is_nonfinite(x) for x in b):
        return FP32_NAN

    products = []
    for x, y in zip(a, b):
        if bf16_is_zero(x) or bf16_is_zero(y):
            continue
        sign_x, exponent_x, _ = bf16_fields(x)
        sign_y, exponent_y, _ = bf16_fields(y)
        product = bf16_significand(x) * bf16_significand(y)
        products.append((sign_x ^ sign_y, product, exponent_x + exponent_y))
    if not products:
        return 0

    emax = max(exponent for _, _, exponent in products)
    total = 0
    for sign, product, exponent in products:
        aligned = (product << 8) >> (emax - exponent)
        total += -aligned if sign else aligned

    if total == 0:
        return 0
    return pack_fp32(1 if total < 0 else 0, abs(total), emax - 276)


# fp32 add

def fp32_add(a, b):
    if fp32_is_nonfinite(a) or fp32_is_nonfinite(b):
        return FP32_NAN
    terms = [fp32_term(x) for x in (a, b) if not fp32_is_zero(x)]
    sign, magnitude, power = exact_sum(terms)
    return pack_fp32(sign, magnitude, power)


def pairwise_sum(values):
    while len(values) > 1:
        values = [fp32_add(values[i], values[i + 1]) for i in range(0, len(values), 2)]
    return values[0]


# reciprocal square root

def isqrt(n):
    if n < 2:
        return n
    x = 1 << ((n.bit_length() + 1) // 2)
    while True:
        y = (x + n // x) // 2
        if y >= x:
            return x
        x = y


def rsqrt_seed(i, odd):
    c = 516 + 8 * i if odd else 258 + 4 * i
    return (isqrt((1 << 30) // c) + 1) >> 1


def rsqrt(ms):
    """Return (special, re, R) with r = R * 2^(re - 15); re and R are 0 when special."""
    sign, exponent, fraction = fp32_fields(ms)
    if sign or exponent == 0 or exponent == 0xFF:
        return True, 0, 0

    u = exponent - 127
    odd = u % 2
    k = u // 2
    a = ((1 << 23) + fraction) << odd
    y0 = rsqrt_seed(fraction >> 17, odd)
    t = (a * y0 * y0) >> 13
    p = y0 * (3 * (1 << 30) - t)
    if p >= 1 << 41:
        return False, -k, p >> 26
    return False, -1 - k, p >> 25


# element operations

def scale(x, r):
    special, re, big_r = r
    if special or bf16_is_nonfinite(x):
        return BF16_NAN
    if bf16_is_zero(x):
        return 0
    sign, significand, power = bf16_term(x)
    return pack_bf16(sign, significand * big_r, power + re - 15)


def bf16_product_term(a, b):
    if bf16_is_zero(a) or bf16_is_zero(b):
        return 0, 0, 0
    sign_a, significand_a, power_a = bf16_term(a)
    sign_b, significand_b, power_b = bf16_term(b)
    return sign_a ^ sign_b, significand_a * significand_b, power_a + power_b


def bf16_mul(a, b):
    if bf16_is_nonfinite(a) or bf16_is_nonfinite(b):
        return BF16_NAN
    return pack_bf16(*bf16_product_term(a, b))


def negate_term(term):
    sign, magnitude, power = term
    return sign ^ 1, magnitude, power


def rotate(a, b, c, s):
    if any(bf16_is_nonfinite(x) for x in (a, b, c, s)):
        return BF16_NAN, BF16_NAN
    first = exact_sum([bf16_product_term(a, c), negate_term(bf16_product_term(b, s))])
    second = exact_sum([bf16_product_term(a, s), bf16_product_term(b, c)])
    return pack_bf16(*first), pack_bf16(*second)


# rows

def sum_squares(row):
    groups = [bf16_dot_group(row[GROUP * c:GROUP * c + GROUP], row[GROUP * c:GROUP * c + GROUP])
              for c in range(CHUNKS)]
    return pairwise_sum(groups)


def scale_down_7(x):
    if fp32_is_nonfinite(x):
        return FP32_NAN
    sign, exponent, fraction = fp32_fields(x)
    if exponent - 7 < 1:
        return 0
    return (sign << 31) | ((exponent - 7) << 23) | fraction


def mean_square(row, eps):
    return fp32_add(scale_down_7(sum_squares(row)), eps)


def row_r(row, eps):
    return rsqrt(mean_square(row, eps))


def scale_gain_rotate(chunk, r, gains, pairs):
    """One chunk of eight elements with its eight gains and four (cos, sin) pairs."""
    scaled = [scale(x, r) for x in chunk]
    gained = [bf16_mul(y, g) for y, g in zip(scaled, gains)]
    out = []
    for j, (cos, sin) in enumerate(pairs):
        out.extend(rotate(gained[2 * j], gained[2 * j + 1], cos, sin))
    return out


def normalize_row(row, eps, gains, rot_pairs):
    r = row_r(row, eps)
    out = []
    for c in range(CHUNKS):
        out.extend(scale_gain_rotate(row[GROUP * c:GROUP * c + GROUP], r,
                                     gains[GROUP * c:GROUP * c + GROUP],
                                     rot_pairs[4 * c:4 * c + 4]))
    return out


def score(q_row, k_row):
    groups = [bf16_dot_group(q_row[GROUP * c:GROUP * c + GROUP], k_row[GROUP * c:GROUP * c + GROUP])
              for c in range(CHUNKS)]
    return pairwise_sum(groups)
