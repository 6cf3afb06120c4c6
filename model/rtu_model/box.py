"""Node block decode and the outward-rounded box test, exact to the bit.

Finite values are held as exact fractions and infinities as float infinities,
so every directed rounding is done once on the exact value.
"""

import math
from fractions import Fraction

CHILDREN = 7
AXES = 3
INF = math.inf

W_BITS = 16
W_MIN = Fraction(1, 2 ** 510)
W_MAX = Fraction(2 ** 16 - 1, 2 ** 15) * 2 ** 512
Q_BITS = 16
Q_MIN = Fraction(1, 2 ** 126)
Q_MAX = Fraction(2 ** 16 - 1, 2 ** 15) * 2 ** 127

INTERNAL = 0
LEAF = 1


# Values

def f32_value(bits):
    """Exact value of an F32 (denormals as zero), float infinity, or None for NaN."""
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    negative = bits >> 31 & 1
    if exponent == 0xFF:
        if fraction:
            return None
        return -INF if negative else INF
    if exponent == 0:
        return Fraction(0)
    value = Fraction(fraction | 0x800000) * Fraction(2) ** (exponent - 150)
    return -value if negative else value


def anchor_value(bits):
    """Anchor in 1-8-15, exponent 255 ordinary, exponent 0 zero."""
    exponent = (bits >> 15) & 0xFF
    if exponent == 0:
        return Fraction(0)
    value = Fraction((bits & 0x7FFF) | 0x8000, 2 ** 15) * Fraction(2) ** (exponent - 127)
    return -value if bits >> 23 & 1 else value


def floor_log2(value):
    numerator = value.numerator
    denominator = value.denominator
    exponent = numerator.bit_length() - denominator.bit_length()
    if exponent >= 0:
        if numerator < denominator << exponent:
            exponent -= 1
    elif numerator << -exponent < denominator:
        exponent -= 1
    return exponent


def round_significand(value, bits, up):
    """Directed rounding of a nonzero fraction to a significand of the given width."""
    magnitude = abs(value)
    exponent = floor_log2(magnitude)
    shift = bits - 1 - exponent
    quotient, remainder = divmod(magnitude.numerator * 2 ** max(shift, 0),
                                 magnitude.denominator * 2 ** max(-shift, 0))
    if remainder and up == (value > 0):
        quotient += 1
    rounded = Fraction(quotient) * Fraction(2) ** -shift
    return rounded if value > 0 else -rounded


def round_w(value, up):
    """RD_W (up false) or RU_W (up true); the W range covers every operand of the test."""
    if value == 0 or math.isinf(value):
        return value
    rounded = round_significand(value, W_BITS, up)
    if not W_MIN <= abs(rounded) <= W_MAX:
        raise ArithmeticError("W range exceeded")
    return rounded


def round_q(value, up):
    """RD_Q (up false) or RU_Q (up true) with the saturation rules of the box test."""
    if value == 0 or math.isinf(value):
        return value
    if value > 0:
        if value < Q_MIN:
            return Q_MIN if up else Fraction(0)
        rounded = round_significand(value, Q_BITS, up)
        if rounded > Q_MAX:
            return INF if up else Q_MAX
        return rounded
    if value > -Q_MIN:
        return Fraction(0) if up else -Q_MIN
    rounded = round_significand(value, Q_BITS, up)
    if rounded < -Q_MAX:
        return -Q_MAX if up else -INF
    return rounded


def encode(value, exponent_bits, bias):
    """Sign, exponent, 15-bit fraction; zero is written as +0."""
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    top = (1 << exponent_bits) - 1
    if math.isinf(value):
        return (sign << (exponent_bits + 15)) | (top << 15)
    magnitude = abs(value)
    exponent = floor_log2(magnitude)
    significand = magnitude * Fraction(2) ** (15 - exponent)
    assert significand.denominator == 1 and 0 < exponent + bias < top
    return (sign << (exponent_bits + 15)) | ((exponent + bias) << 15) | (int(significand) & 0x7FFF)


def q_bits(value):
    return encode(value, 8, 127)


def w_bits(value):
    return encode(value, 10, 511)


# Node block fields

def node_fields(node):
    fields = {
        "anchor": [(node >> (24 * axis)) & 0xFFFFFF for axis in range(AXES)],
        "exponent": [(node >> (72 + 8 * axis)) & 0xFF for axis in range(AXES)],
        "planes": [],
        "leaf_mask": (node >> 432) & 0x7F,
        "merged_mask": (node >> 439) & 0x7F,
        "internal_base": (node >> 446) & 0xFFFFFFFF,
        "leaf_base": (node >> 478) & 0xFFFFFFFF,
    }
    for child in range(CHILDREN):
        bits = (node >> (96 + 48 * child)) & ((1 << 48) - 1)
        fields["planes"].append([((bits >> (16 * axis)) & 0xFF, (bits >> (16 * axis + 8)) & 0xFF)
                                 for axis in range(AXES)])
    return fields


def child_is_empty(fields, child):
    low_x, high_x = fields["planes"][child][0]
    return low_x > high_x


def child_entries(fields):
    """Stack entry and raw base of every non-empty child, None for empty ones."""
    entries = [None] * CHILDREN
    for kind in (INTERNAL, LEAF):
        base = fields["leaf_base"] if kind == LEAF else fields["internal_base"]
        offset = None
        for child in range(CHILDREN):
            if child_is_empty(fields, child) or (fields["leaf_mask"] >> child & 1) != kind:
                continue
            if offset is None:
                offset = 0
            elif not fields["merged_mask"] >> child & 1:
                offset += 1
            index = ((base & 0x7FFFFFFF) + offset) & 0x7FFFFFFF
            entries[child] = ((kind << 31) | index, base)
    return entries


# Ray transform

def ray_transform(fields, origin, rcp, tmin, tmax):
    """Per-axis o'lo, o'hi, r'lo, r'hi and culling flag, plus RD_Q(tmin) and RU_Q(tmax)."""
    axes = []
    for axis in range(AXES):
        o = f32_value(origin[axis])
        r = f32_value(rcp[axis])
        scale = Fraction(2) ** (fields["exponent"][axis] - 127)
        entry = {"rcp_negative": rcp[axis] >> 31 & 1}
        if o is None or math.isinf(o) or r is None:
            entry["cull"] = False
        else:
            entry["cull"] = True
            offset = (o - anchor_value(fields["anchor"][axis])) / scale
            entry["o_lo"] = round_w(offset, False)
            entry["o_hi"] = round_w(offset, True)
            if math.isinf(r):
                entry["r_lo"] = entry["r_hi"] = r
            else:
                entry["r_lo"] = round_w(r * scale, False)
                entry["r_hi"] = round_w(r * scale, True)
        axes.append(entry)

    near = f32_value(tmin)
    far = f32_value(tmax)
    return {
        "axes": axes,
        "valid": near is not None and far is not None,
        "tmin_q": round_q(near, False) if near is not None else None,
        "tmax_q": round_q(far, True) if far is not None else None,
    }


# Box test

def product(distance, reciprocal):
    """distance * reciprocal, or None for 0 * inf."""
    if math.isinf(reciprocal):
        if distance == 0:
            return None
        return reciprocal if distance > 0 else -reciprocal
    return distance * reciprocal


def plane_times(axis, low, high):
    """(entry, exit) plane values of one axis of one child."""
    if not axis["cull"]:
        return -INF, INF
    d_low = round_w(low - axis["o_hi"], False)
    d_high = round_w(high - axis["o_lo"], True)
    if axis["rcp_negative"]:
        d_entry, d_exit = d_high, d_low
    else:
        d_entry, d_exit = d_low, d_high

    entry = product(d_entry, axis["r_lo"] if d_entry >= 0 else axis["r_hi"])
    exit_ = product(d_exit, axis["r_hi"] if d_exit >= 0 else axis["r_lo"])
    t_entry = -INF if entry is None else round_q(entry, False)
    t_exit = INF if exit_ is None else round_q(exit_, True)
    return t_entry, t_exit


def box_test(fields, transform, child):
    """(hit, tnear, tfar) of one child."""
    if not transform["valid"]:
        return False, None, None
    near = transform["tmin_q"]
    far = transform["tmax_q"]
    for axis in range(AXES):
        low, high = fields["planes"][child][axis]
        t_entry, t_exit = plane_times(transform["axes"][axis], low, high)
        near = max(near, t_entry)
        far = min(far, t_exit)
    hit = not child_is_empty(fields, child) and near <= far
    return hit, near, far


def node_test(node, origin, rcp, tmin, tmax):
    """The result of rtu_node_test for one node block and one ray.

    Returns a dict with per-child results, the surviving stack entries
    (nearest first) and the format-error flag.
    """
    fields = node_fields(node)
    transform = ray_transform(fields, origin, rcp, tmin, tmax)
    entries = child_entries(fields)

    children = []
    for child in range(CHILDREN):
        hit, near, far = box_test(fields, transform, child)
        children.append({"hit": hit, "tnear": near, "tfar": far,
                         "tnear_q": q_bits(near) if hit else 0})

    # Merged filter, then sort by tnear with ties to the smaller child
    hits = [child for child in range(CHILDREN) if children[child]["hit"]]
    nearest = {}
    for child in hits:
        entry = entries[child][0]
        if entry not in nearest or children[child]["tnear"] < children[nearest[entry]]["tnear"]:
            nearest[entry] = child
    survivors = sorted(nearest.values(), key=lambda child: (children[child]["tnear"], child))

    format_error = any(entries[child][1] >> 31 for child in hits)
    return {
        "children": children,
        "transform": transform,
        "entries": [entries[child][0] for child in survivors],
        "format_error": format_error,
    }
