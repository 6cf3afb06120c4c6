"""FP32 arithmetic of the triangle test, exact to the bit.

Denormal inputs are read as zero, every result is rounded once to nearest
even with an unbounded exponent and then flushed to zero below 2^-126,
and every NaN result is the canonical 0x7FC00000.
"""

NAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
SIGN = 0x80000000
ONE = 0x3F800000

ZERO = "zero"
FINITE = "finite"
INF = "inf"
NOT_A_NUMBER = "nan"


def decode(bits):
    """Split an F32 into (kind, sign, significand, exponent), value = significand * 2^exponent."""
    bits &= 0xFFFFFFFF
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return (NOT_A_NUMBER if fraction else INF), sign, 0, 0
    if exponent == 0:
        return ZERO, sign, 0, 0
    return FINITE, sign, fraction | 0x800000, exponent - 150


def zero(sign):
    return SIGN if sign else 0


def infinity(sign):
    return NEG_INF if sign else POS_INF


def round_ratio(sign, numerator, denominator):
    """Round sign * numerator / denominator (both positive) to F32."""
    # exponent of the leading bit
    exponent = numerator.bit_length() - denominator.bit_length()
    if exponent >= 0:
        if numerator < denominator << exponent:
            exponent -= 1
    elif numerator << -exponent < denominator:
        exponent -= 1

    # 24-bit significand, nearest even
    shift = 23 - exponent
    if shift >= 0:
        quotient, remainder = divmod(numerator << shift, denominator)
    else:
        quotient, remainder = divmod(numerator, denominator << -shift)
        denominator <<= -shift
    if 2 * remainder > denominator or (2 * remainder == denominator and quotient & 1):
        quotient += 1
    if quotient == 1 << 24:
        quotient >>= 1
        exponent += 1

    if exponent < -126:
        return zero(sign)
    if exponent > 127:
        return infinity(sign)
    return (sign << 31) | ((exponent + 127) << 23) | (quotient & 0x7FFFFF)


def round_scaled(value, exponent):
    """Round the nonzero exact value * 2^exponent (value a signed integer) to F32."""
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    if exponent >= 0:
        return round_ratio(sign, magnitude << exponent, 1)
    return round_ratio(sign, magnitude, 1 << -exponent)


def signed(kind, sign, significand):
    if kind != FINITE:
        return 0
    return -significand if sign else significand


def exact_sum(terms):
    """Sum of (signed significand, exponent) pairs as one (value, exponent) pair."""
    low = min(exponent for _, exponent in terms)
    return sum(value << (exponent - low) for value, exponent in terms), low


def fp32_add(a, b):
    kind_a, sign_a, sig_a, exp_a = decode(a)
    kind_b, sign_b, sig_b, exp_b = decode(b)
    if NOT_A_NUMBER in (kind_a, kind_b):
        return NAN
    if kind_a == INF and kind_b == INF:
        return infinity(sign_a) if sign_a == sign_b else NAN
    if kind_a == INF:
        return infinity(sign_a)
    if kind_b == INF:
        return infinity(sign_b)
    if kind_a == ZERO and kind_b == ZERO:
        return zero(sign_a & sign_b)

    value, exponent = exact_sum([(signed(kind_a, sign_a, sig_a), exp_a),
                                 (signed(kind_b, sign_b, sig_b), exp_b)])
    if value == 0:
        return 0
    return round_scaled(value, exponent)


def fp32_sub(a, b):
    return fp32_add(a, (b & 0xFFFFFFFF) ^ SIGN)


def fp32_mul(a, b):
    kind_a, sign_a, sig_a, exp_a = decode(a)
    kind_b, sign_b, sig_b, exp_b = decode(b)
    sign = sign_a ^ sign_b
    if NOT_A_NUMBER in (kind_a, kind_b):
        return NAN
    if INF in (kind_a, kind_b):
        return NAN if ZERO in (kind_a, kind_b) else infinity(sign)
    if ZERO in (kind_a, kind_b):
        return zero(sign)
    return round_ratio(sign, sig_a * sig_b << max(exp_a + exp_b, 0),
                       1 << max(-(exp_a + exp_b), 0))


def fp32_fma(a, b, c):
    """round(a * b + c) with one rounding."""
    kind_a, sign_a, sig_a, exp_a = decode(a)
    kind_b, sign_b, sig_b, exp_b = decode(b)
    kind_c, sign_c, sig_c, exp_c = decode(c)
    product_sign = sign_a ^ sign_b
    if NOT_A_NUMBER in (kind_a, kind_b, kind_c):
        return NAN

    # product class
    if INF in (kind_a, kind_b):
        if ZERO in (kind_a, kind_b):
            return NAN
        product_kind = INF
    elif ZERO in (kind_a, kind_b):
        product_kind = ZERO
    else:
        product_kind = FINITE

    if product_kind == INF:
        if kind_c == INF and sign_c != product_sign:
            return NAN
        return infinity(product_sign)
    if kind_c == INF:
        return infinity(sign_c)
    if product_kind == ZERO and kind_c == ZERO:
        return zero(product_sign & sign_c)

    terms = [(signed(kind_c, sign_c, sig_c), exp_c)]
    if product_kind == FINITE:
        product = sig_a * sig_b
        terms.append((-product if product_sign else product, exp_a + exp_b))
    value, exponent = exact_sum(terms)
    if value == 0:
        return 0
    return round_scaled(value, exponent)


def fp32_div(a, b):
    kind_a, sign_a, sig_a, exp_a = decode(a)
    kind_b, sign_b, sig_b, exp_b = decode(b)
    sign = sign_a ^ sign_b
    if NOT_A_NUMBER in (kind_a, kind_b):
        return NAN
    if kind_a == INF:
        return NAN if kind_b == INF else infinity(sign)
    if kind_b == INF:
        return zero(sign)
    if kind_b == ZERO:
        return NAN if kind_a == ZERO else infinity(sign)
    if kind_a == ZERO:
        return zero(sign)

    shift = exp_a - exp_b
    numerator = sig_a << max(shift, 0)
    denominator = sig_b << max(-shift, 0)
    return round_ratio(sign, numerator, denominator)


def fp32_neg(a):
    return (a & 0xFFFFFFFF) ^ SIGN


def is_nan(a):
    return decode(a)[0] == NOT_A_NUMBER


def is_zero(a):
    return decode(a)[0] == ZERO


def compare_key(a):
    """Ordered key with -0 = +0 and denormals as zero; None for NaN."""
    kind, sign, significand, exponent = decode(a)
    if kind == NOT_A_NUMBER:
        return None
    if kind == ZERO:
        return 0
    if kind == INF:
        magnitude = 1 << 300
    else:
        magnitude = significand << (exponent + 160)
    return -magnitude if sign else magnitude


def fp32_lt(a, b):
    key_a = compare_key(a)
    key_b = compare_key(b)
    if key_a is None or key_b is None:
        return False
    return key_a < key_b


def fp32_le(a, b):
    key_a = compare_key(a)
    key_b = compare_key(b)
    if key_a is None or key_b is None:
        return False
    return key_a <= key_b


def fp32_from_fraction(value):
    """Nearest F32 of an exact fraction, with the same flush and overflow rules."""
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    return round_ratio(sign, magnitude.numerator, magnitude.denominator)
