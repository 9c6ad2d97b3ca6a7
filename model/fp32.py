# Binary32 fused multiply-add

CANONICAL_NAN = 0x7FC00000
POSITIVE_INF = 0x7F800000
NEGATIVE_ZERO = 0x80000000
SMALLEST_NORMAL = 0x00800000


def is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x007FFFFF) != 0


def is_inf(bits):
    return (bits & 0x7FFFFFFF) == 0x7F800000


def is_subnormal(bits):
    return (bits & 0x7F800000) == 0 and (bits & 0x007FFFFF) != 0


def flush_input(bits):
    # Subnormal inputs become zero of their sign before anything else
    bits &= 0xFFFFFFFF
    if is_subnormal(bits):
        return bits & 0x80000000
    return bits


def decode(bits):
    # Return (sign, significand, exponent) with value = significand * 2**exponent
    sign = bits >> 31
    field = (bits >> 23) & 0xFF
    fraction = bits & 0x007FFFFF
    if field == 0:
        return sign, 0, 0
    return sign, fraction | 0x00800000, field - 150


def round_to_binary32(sign, magnitude, exponent):
    # Round magnitude * 2**exponent to 24 bits, nearest even, unbounded exponent
    length = magnitude.bit_length()
    if length <= 24:
        significand = magnitude << (24 - length)
        exponent -= 24 - length
    else:
        shift = length - 24
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
        exponent += shift
        if significand == 1 << 24:
            significand >>= 1
            exponent += 1

    # Apply the range after rounding: below 2**-126 flushes, above the largest finite is inf
    field = exponent + 150
    if field < 1:
        return sign << 31
    if field > 254:
        return (sign << 31) | POSITIVE_INF
    return (sign << 31) | (field << 23) | (significand & 0x007FFFFF)


def fma(a, b, c):
    a = flush_input(a)
    b = flush_input(b)
    c = flush_input(c)

    # Handle NaN and infinity operands
    if is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN
    product_sign = (a ^ b) >> 31
    a_zero = (a & 0x7FFFFFFF) == 0
    b_zero = (b & 0x7FFFFFFF) == 0
    if (is_inf(a) and b_zero) or (is_inf(b) and a_zero):
        return CANONICAL_NAN
    if is_inf(a) or is_inf(b):
        if is_inf(c) and (c >> 31) != product_sign:
            return CANONICAL_NAN
        return (product_sign << 31) | POSITIVE_INF
    if is_inf(c):
        return c

    # Form the exact sum as a signed integer times a power of two
    sign_a, significand_a, exponent_a = decode(a)
    sign_b, significand_b, exponent_b = decode(b)
    sign_c, significand_c, exponent_c = decode(c)
    product = significand_a * significand_b
    product_exponent = exponent_a + exponent_b
    if product == 0 and significand_c == 0:
        # Exact zero from zero operands: -0 only for -0 + -0
        return NEGATIVE_ZERO if product_sign and sign_c else 0
    if product == 0:
        return c
    if significand_c == 0:
        return round_to_binary32(product_sign, product, product_exponent)
    exponent = min(product_exponent, exponent_c)
    total = (-product if product_sign else product) << (product_exponent - exponent)
    total += (-significand_c if sign_c else significand_c) << (exponent_c - exponent)

    # Cancel to +0 in round to nearest even
    if total == 0:
        return 0
    return round_to_binary32(1 if total < 0 else 0, abs(total), exponent)


def from_float(value):
    import struct
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(bits):
    import struct
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]
