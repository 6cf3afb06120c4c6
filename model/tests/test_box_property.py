#!/usr/bin/env python3
"""The box test never misses a box that the exact slab test hits.

Its [tnear, tfar] must also enclose the exact interval of every non-empty child,
which catches a one-sided rounding error that the hit check alone can absorb.
Run it as a plain script; it exits nonzero on a failure.
"""

import argparse
import math
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from rtu_model.box import (AXES, CHILDREN, anchor_value, child_is_empty, f32_value,
                           node_fields, node_test)
from rtu_model.fp import NEG_INF, ONE, POS_INF, fp32_div

INF = math.inf


def exact_slab(fields, child, origin, rcp, tmin, tmax):
    """Real-number slab test on the F32 inputs (denormals as zero, as the hardware reads them)."""
    near = f32_value(tmin)
    far = f32_value(tmax)
    if near is None or far is None or child_is_empty(fields, child):
        return False, None, None
    for axis in range(AXES):
        o = f32_value(origin[axis])
        r = f32_value(rcp[axis])
        if o is None or math.isinf(o) or r is None:
            continue
        anchor = anchor_value(fields["anchor"][axis])
        scale = Fraction(2) ** (fields["exponent"][axis] - 127)
        low, high = fields["planes"][child][axis]
        times = []
        for plane in (low, high):
            distance = anchor + plane * scale - o
            if math.isinf(r):
                times.append(None if distance == 0 else (r if distance > 0 else -r))
            else:
                times.append(distance * r)
        if rcp[axis] >> 31:
            times.reverse()
        entry, exit_ = times
        near = max(near, -INF if entry is None else entry)
        far = min(far, INF if exit_ is None else exit_)
    return near <= far, near, far


# Random scenes

def f32_bits(value):
    """F32 of a fraction, truncated toward zero."""
    if value == 0:
        return 0
    negative = value < 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if magnitude < Fraction(2) ** exponent:
        exponent -= 1
    if exponent < -126:
        return 0
    if exponent > 127:
        return NEG_INF if negative else POS_INF
    significand = int(magnitude * Fraction(2) ** (23 - exponent))
    return (negative << 31) | ((exponent + 127) << 23) | (significand & 0x7FFFFF)


def random_anchor(rng, exponent_range):
    exponent = rng.choice([0, rng.randint(*exponent_range)])
    return (rng.getrandbits(1) << 23) | (exponent << 15) | rng.getrandbits(15)


def random_node(rng, style):
    node = 0
    for axis in range(AXES):
        if style == "small":
            extent = rng.choice([1, 1, 2, rng.randint(1, 20)])
            anchor = random_anchor(rng, (1, 30))
        elif style == "large":
            extent = rng.choice([254, 254, 253, rng.randint(230, 254)])
            anchor = random_anchor(rng, (200, 255))
        else:
            extent = rng.randint(110, 135)
            anchor = random_anchor(rng, (115, 140))
        node |= anchor << (24 * axis)
        node |= extent << (72 + 8 * axis)
    for child in range(CHILDREN):
        planes = 0
        for axis in range(AXES):
            low = rng.randint(0, 255)
            high = rng.choice([low, rng.randint(low, 255), min(255, low + rng.randint(0, 3))])
            planes |= low << (16 * axis) | high << (16 * axis + 8)
        if rng.random() < 0.1:
            planes = (planes & ~0xFFFF) | 0x0005
        node |= planes << (96 + 48 * child)
    node |= rng.getrandbits(7) << 432
    node |= rng.getrandbits(7) << 439
    node |= rng.getrandbits(30) << 446
    node |= rng.getrandbits(30) << 478
    return node


def plane_world(fields, child, axis, side):
    scale = Fraction(2) ** (fields["exponent"][axis] - 127)
    return anchor_value(fields["anchor"][axis]) + fields["planes"][child][axis][side] * scale


def random_ray(rng, fields):
    child = rng.randrange(CHILDREN)
    origin = []
    target = []
    inside = rng.random() < 0.15
    for axis in range(AXES):
        low = plane_world(fields, child, axis, 0)
        high = plane_world(fields, child, axis, 1)
        span = max(high - low, abs(low) / 8, Fraction(1, 2 ** 100))
        placement = 0.3 if inside else rng.random()
        if placement < 0.25:
            point = rng.choice([low, high])
        elif placement < 0.5:
            point = low + (high - low) * Fraction(rng.randint(0, 1000), 1000)
        else:
            point = low + span * Fraction(rng.randint(-4000, 4000), 1000)
        origin.append(f32_bits(point))
        target.append(low + (high - low) * Fraction(rng.randint(0, 1000), 1000))

    rcp = []
    for axis in range(AXES):
        o = f32_value(origin[axis])
        choice = rng.random()
        if choice < 0.2:
            direction = rng.choice([0x00000000, 0x80000000])
        elif choice < 0.3:
            direction = (rng.getrandbits(1) << 31) | (rng.randint(1, 10) << 23) | rng.getrandbits(23)
        elif math.isinf(o):
            direction = ONE
        else:
            direction = f32_bits(target[axis] - o)
            if rng.random() < 0.3:
                direction = f32_bits(rng.choice([1, -1]) * Fraction(rng.randint(1, 100), 7))
        rcp.append(fp32_div(ONE, direction))

    tmin = rng.choice([0, 0, 0x80000000, f32_bits(Fraction(rng.randint(0, 100), 10)), NEG_INF])
    tmax = rng.choice([POS_INF, POS_INF, f32_bits(Fraction(rng.randint(1, 1000), 10)),
                       0x7F7FFFFF, 0x00800000])
    return origin, rcp, tmin, tmax


def grazing_ray(rng, fields):
    """A ray through an edge or corner of one child, so that exact tnear equals tfar.

    Axis a gets the reciprocal r * m_a and the origin offset K / m_a from the touch
    point (m_a in 1, 3, 5, 7), so every plane time at that point is exactly K * r
    while the reciprocals round differently in W.
    """
    child = rng.randrange(CHILDREN)
    exponent = rng.choice([127, 127, rng.randint(60, 200)])
    base = (exponent << 23) | (rng.getrandbits(20) << 3)
    reciprocal = f32_value(base)
    signs = [rng.choice([1, -1]) for _ in range(AXES)]
    multipliers = [rng.choice([1, 3, 5, 7]) for _ in range(AXES)]
    touching = rng.sample(range(AXES), rng.choice([2, 2, 3]))
    point_scale = max(abs(plane_world(fields, child, axis, side)) for axis in range(AXES) for side in (0, 1))
    for _ in range(8):
        unit = f32_value(f32_bits(max(point_scale, Fraction(1, 2 ** 60)) * Fraction(rng.randint(1, 4096), 2 ** 20)))
        if math.isinf(unit) or unit == 0:
            return None
        origin = []
        rcp = []
        for axis in range(AXES):
            low = plane_world(fields, child, axis, 0)
            high = plane_world(fields, child, axis, 1)
            if axis in touching:
                point = rng.choice([low, high])
            else:
                point = low + (high - low) * Fraction(rng.randint(1, 7), 8)
            value = point - signs[axis] * unit * 105 / multipliers[axis]
            origin.append(f32_bits(value))
            rcp.append(f32_bits(reciprocal * multipliers[axis] * signs[axis]))
            if f32_value(origin[-1]) != value or f32_value(rcp[-1]) != reciprocal * multipliers[axis] * signs[axis]:
                break
        else:
            t = unit * 105 * reciprocal
            tmax = rng.choice([POS_INF, POS_INF, f32_bits(t)])
            if f32_value(tmax) != t:
                tmax = POS_INF
            return origin, rcp, 0, tmax
    return None


HARD_CASES = ["grazing an edge", "zero direction", "origin on a plane", "on a plane, zero direction",
              "large reciprocal", "extent exponent 1", "extent exponent 254", "origin inside"]


def case_kinds(fields, child, origin, rcp):
    kinds = set()
    for axis in range(AXES):
        o = f32_value(origin[axis])
        r = f32_value(rcp[axis])
        on_plane = any(o == plane_world(fields, child, axis, side) for side in (0, 1))
        if r is not None and math.isinf(r):
            kinds.add("zero direction")
            if on_plane:
                kinds.add("on a plane, zero direction")
        elif r is not None and abs(r) >= 2 ** 100:
            kinds.add("large reciprocal")
        if on_plane:
            kinds.add("origin on a plane")
        if fields["exponent"][axis] == 1:
            kinds.add("extent exponent 1")
        if fields["exponent"][axis] == 254:
            kinds.add("extent exponent 254")
    inside = all(o is not None and plane_world(fields, child, axis, 0) < o < plane_world(fields, child, axis, 1)
                 for axis, o in enumerate(f32_value(bits) for bits in origin))
    if inside:
        kinds.add("origin inside")
    return kinds


def flat_node_case():
    """Plane y = 0 with extent exponent stored 1; the ray from y = 4 meets it at t = 8."""
    node = (127 << 72) | (1 << 80) | (127 << 88)
    node |= (10 << 8 | 0 << 16 | 0 << 24 | 0 << 32 | 10 << 40) << 96
    for child in range(1, CHILDREN):
        node |= 1 << (96 + 48 * child)
    origin = [0x40A00000, 0x40800000, 0x40A00000]
    rcp = [POS_INF, 0xC0000000, POS_INF]
    return node, origin, rcp, 0, POS_INF


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=3000, help="random node and ray pairs")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    failures = []

    # Flat node
    node, origin, rcp, tmin, tmax = flat_node_case()
    result = node_test(node, origin, rcp, tmin, tmax)
    if not result["children"][0]["hit"] or not exact_slab(node_fields(node), 0, origin, rcp, tmin, tmax)[0]:
        failures.append("flat node missed")

    # Random nodes and rays
    rng = random.Random(args.seed)
    exact_hits = 0
    extra_hits = 0
    kinds = {}
    tested = 0
    for index in range(args.count):
        style = ("small", "large", "medium")[index % 3]
        node = random_node(rng, style)
        fields = node_fields(node)
        ray = grazing_ray(rng, fields) if index % 2 else None
        if ray is None:
            ray = random_ray(rng, fields)
        origin, rcp, tmin, tmax = ray
        result = node_test(node, origin, rcp, tmin, tmax)
        for child in range(CHILDREN):
            tested += 1
            exact, near, far = exact_slab(fields, child, origin, rcp, tmin, tmax)
            if exact and near == far and not math.isinf(near):
                kinds["grazing an edge"] = kinds.get("grazing an edge", 0) + 1
            hit = result["children"][child]["hit"]
            exact_hits += exact
            extra_hits += hit and not exact
            if exact:
                for name in case_kinds(fields, child, origin, rcp):
                    kinds[name] = kinds.get(name, 0) + 1
            box_near = result["children"][child]["tnear"]
            box_far = result["children"][child]["tfar"]
            problem = None
            if exact and not hit:
                problem = "missed"
            elif near is not None and (box_near > near or box_far < far):
                problem = "interval not enclosing the exact one"
            if problem:
                failures.append("%s, child %d: node %0128X origin %s rcp %s tmin %08X tmax %08X"
                                % (problem, child, node, " ".join("%08X" % o for o in origin),
                                   " ".join("%08X" % r for r in rcp), tmin, tmax))

    print("%d boxes tested, %d hit by the exact slab test, %d more hit only by the outward test"
          % (tested, exact_hits, extra_hits))
    for name in HARD_CASES:
        print("  %-28s %6d exact hits" % (name, kinds.get(name, 0)))
        if kinds.get(name, 0) < 10:
            failures.append("too few exact hits with %s" % name)
    for failure in failures[:10]:
        print("FAIL", failure)
    print("%d missed boxes, %d intervals not enclosing the exact one"
          % (sum(f.startswith("missed") for f in failures), sum(f.startswith("interval") for f in failures)))
    if failures or exact_hits < tested // 20:
        print("FAILED (%d failures)" % len(failures))
        return 1
    print("PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
