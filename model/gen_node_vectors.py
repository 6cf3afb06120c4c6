#!/usr/bin/env python3
"""Write rtu_node_test unit-test vectors from the model.

node_test.hex, one vector per line, 1000 bits as 250 hex digits:
  {node[511:0], tmax, tmin, rcp z, y, x, origin z, y, x,
   3'b0, format_error, count[3:0], entry 6 .. entry 0}
Entry k is the k-th nearest surviving stack entry; unused entries are 0.

node_detail.hex, the same vectors, 39 words of 32 bits per line for debugging:
  {valid, RD_Q(tmin), RU_Q(tmax),
   per axis z, y, x: {flags, o'lo, o'hi, r'lo, r'hi},
   per child 6 .. 0: {hit, tnear, tfar}}
flags bit 0 is set when the axis culls, bit 1 is the sign of rcp. W and Q values
sit in the low 26 or 24 bits, every zero is written as +0 and a value that does
not apply (an axis that does not cull, an invalid ray) is written as 0.
"""

import argparse
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rtu_model.blocks import EMPTY_PLANES, encode_node, quantize_node
from rtu_model.box import AXES, CHILDREN, anchor_value, node_fields, node_test, q_bits, w_bits
from rtu_model.fp import NAN, NEG_INF, ONE, POS_INF, fp32_div, fp32_sub
from rtu_model.fp import fp32_from_fraction as f32_from_fraction


def random_box(rng, low, high):
    box_low = []
    box_high = []
    for axis in range(AXES):
        span = high[axis] - low[axis]
        first = low[axis] + span * Fraction(rng.randint(0, 900), 1000)
        size = span * Fraction(rng.choice([0, rng.randint(1, 100), rng.randint(100, 600), rng.randint(300, 1000)]), 1000)
        box_low.append(first)
        box_high.append(min(high[axis], first + size))
    return box_low, box_high


def slice_boxes(rng, low, high):
    """Seven slabs along one axis, slightly overlapping and shrunk on the other axes."""
    split = rng.randrange(AXES)
    boxes = []
    for child in range(CHILDREN):
        box_low = []
        box_high = []
        for axis in range(AXES):
            span = high[axis] - low[axis]
            if axis == split:
                start = low[axis] + span * Fraction(child * 140 - rng.randint(0, 20), 1000)
                end = start + span * Fraction(rng.randint(100, 170), 1000)
            else:
                start = low[axis] + span * Fraction(rng.randint(0, 150), 1000)
                end = high[axis] - span * Fraction(rng.randint(0, 150), 1000)
            box_low.append(max(low[axis], start))
            box_high.append(min(high[axis], end))
        boxes.append((box_low, box_high))
    return boxes


def scene_node(rng):
    """A node block quantized from random child boxes in a random frame."""
    center = [Fraction(rng.randint(-2000, 2000), rng.choice([1, 16, 1024])) for _ in range(AXES)]
    size = [Fraction(rng.randint(1, 4000), rng.choice([1, 64, 4096])) for _ in range(AXES)]
    if rng.random() < 0.1:
        size[rng.randrange(AXES)] = Fraction(0)
    low = [center[axis] - size[axis] for axis in range(AXES)]
    high = [center[axis] + size[axis] for axis in range(AXES)]
    if rng.random() < 0.6:
        boxes = slice_boxes(rng, low, high)
    else:
        boxes = [random_box(rng, low, high) for _ in range(CHILDREN)]
    boxes = [None if rng.random() < 0.1 else box for box in boxes]
    anchors, exponents, planes = quantize_node(low, high, boxes)
    if rng.random() < 0.1:
        planes[rng.randrange(CHILDREN)] = [(rng.randint(1, 255), 0), (rng.randint(0, 255), rng.randint(0, 255)),
                                            (rng.randint(0, 255), rng.randint(0, 255))]

    base_choices = [rng.getrandbits(20), rng.getrandbits(31), 0x7FFFFFFE, 0x7FFFFFFF]
    internal_base = rng.choice(base_choices)
    leaf_base = rng.choice(base_choices)
    if rng.random() < 0.06:
        internal_base |= 0x80000000
    if rng.random() < 0.06:
        leaf_base |= 0x80000000
    node = encode_node(anchors, exponents, planes, rng.getrandbits(7),
                       rng.getrandbits(7) if rng.random() < 0.6 else 0, internal_base, leaf_base)
    return node, low, high


def exponent_node(rng):
    """Random anchors and extents over the whole range, including 1 and 254."""
    anchors = []
    exponents = []
    for axis in range(AXES):
        exponents.append(rng.choice([1, 2, 254, 253, rng.randint(0, 255), rng.randint(100, 150)]))
        exponent = rng.choice([0, rng.randint(1, 255), rng.randint(110, 145)])
        anchors.append((rng.getrandbits(1) << 23) | (exponent << 15) | rng.getrandbits(15))
    planes = []
    for child in range(CHILDREN):
        child_planes = []
        for axis in range(AXES):
            low = rng.randint(0, 255)
            child_planes.append((low, rng.randint(low, 255)))
        planes.append(child_planes if rng.random() > 0.1 else EMPTY_PLANES)
    node = encode_node(anchors, exponents, planes, rng.getrandbits(7), rng.getrandbits(7),
                       rng.getrandbits(31), rng.getrandbits(31))
    return node, None, None


def direction_to(rng, origin, target):
    direction = []
    for axis in range(AXES):
        choice = rng.random()
        if choice < 0.15:
            direction.append(rng.choice([0x00000000, 0x80000000]))
        elif choice < 0.2:
            direction.append((rng.getrandbits(1) << 31) | (rng.randint(1, 20) << 23) | rng.getrandbits(23))
        else:
            direction.append(fp32_sub(target[axis], origin[axis]))
    return direction


def plane_point(fields, child, axis, side):
    scale = Fraction(2) ** (fields["exponent"][axis] - 127)
    return anchor_value(fields["anchor"][axis]) + fields["planes"][child][axis][side] * scale


def crossing_ray(rng, low, high):
    """A ray from outside the node through its middle, so that it crosses several children."""
    origin = []
    target = []
    for axis in range(AXES):
        span = max(high[axis] - low[axis], Fraction(1, 64))
        middle = (low[axis] + high[axis]) / 2
        origin.append(f32_from_fraction(middle + span * Fraction(rng.randint(-3000, 3000), 1000)))
        target.append(f32_from_fraction(middle + span * Fraction(rng.randint(-300, 300), 1000)))
    direction = direction_to(rng, origin, target)
    return origin, [fp32_div(ONE, component) for component in direction], 0, POS_INF


def random_ray(rng, node, low, high):
    fields = node_fields(node)
    if low is not None and rng.random() < 0.5:
        return crossing_ray(rng, low, high)
    child = rng.randrange(CHILDREN)
    origin = []
    target = []
    for axis in range(AXES):
        plane_low = plane_point(fields, child, axis, 0)
        plane_high = plane_point(fields, child, axis, 1)
        span = max(abs(plane_high - plane_low), abs(plane_low) / 4, Fraction(1, 2 ** 20))
        choice = rng.random()
        if choice < 0.2:
            point = rng.choice([plane_low, plane_high])
        elif choice < 0.4:
            point = plane_low + (plane_high - plane_low) * Fraction(rng.randint(0, 64), 64)
        else:
            point = plane_low + span * Fraction(rng.randint(-8000, 8000), 1000)
        origin.append(f32_from_fraction(point))
        target.append(f32_from_fraction(plane_low + (plane_high - plane_low) * Fraction(rng.randint(0, 64), 64)))
    direction = direction_to(rng, origin, target)
    rcp = [fp32_div(ONE, component) for component in direction]
    if rng.random() < 0.02:
        origin[rng.randrange(AXES)] = rng.choice([POS_INF, NEG_INF, NAN])
    if rng.random() < 0.02:
        rcp[rng.randrange(AXES)] = NAN
    tmin = rng.choice([0, 0, 0, 0x80000000, f32_from_fraction(Fraction(rng.randint(0, 1000), 64)), NEG_INF, 0x00000001])
    tmax = rng.choice([POS_INF, POS_INF, f32_from_fraction(Fraction(rng.randint(1, 100000), 64)), 0x7F7FFFFF, 0])
    if rng.random() < 0.01:
        tmin = NAN
    if rng.random() < 0.01:
        tmax = NAN
    return origin, rcp, tmin, tmax


def flat_node_vector():
    """Plane y = 0 with extent exponent stored 1; the ray from y = 4 meets it at t = 8."""
    planes = [[(0, 10), (0, 0), (0, 10)]] + [EMPTY_PLANES] * (CHILDREN - 1)
    node = encode_node([0, 0, 0], [127, 1, 127], planes, 0, 0, 5, 9)
    return node, [0x40A00000, 0x40800000, 0x40A00000], [POS_INF, 0xC0000000, POS_INF], 0, POS_INF


def pack(words, width):
    return "".join("%0*X" % (width // 4, word) for word in words)


def vector_lines(node, origin, rcp, tmin, tmax):
    result = node_test(node, origin, rcp, tmin, tmax)
    entries = result["entries"] + [0] * (CHILDREN - len(result["entries"]))
    status = (int(result["format_error"]) << 4) | len(result["entries"])
    line = "%0128X" % node + pack([tmax, tmin] + rcp[::-1] + origin[::-1], 32)
    line += "%02X" % status + pack(entries[::-1], 32)

    transform = result["transform"]
    words = [int(transform["valid"])]
    if transform["valid"]:
        words += [q_bits(transform["tmin_q"]), q_bits(transform["tmax_q"])]
    else:
        words += [0, 0]
    for axis in reversed(range(AXES)):
        values = transform["axes"][axis]
        flags = int(values["cull"]) | values["rcp_negative"] << 1
        if values["cull"]:
            words += [flags] + [w_bits(values[name]) for name in ("o_lo", "o_hi", "r_lo", "r_hi")]
        else:
            words += [flags, 0, 0, 0, 0]
    for child in reversed(range(CHILDREN)):
        values = result["children"][child]
        if transform["valid"]:
            words += [int(values["hit"]), q_bits(values["tnear"]), q_bits(values["tfar"])]
        else:
            words += [0, 0, 0]
    return line, pack(words, 32), result


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("out", help="folder for node_test.hex and node_detail.hex")
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=3)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    rng = random.Random(args.seed)
    vectors = [flat_node_vector()]
    while len(vectors) < args.count:
        node, low, high = scene_node(rng) if rng.random() < 0.8 else exponent_node(rng)
        for _ in range(rng.randint(1, 4)):
            vectors.append((node,) + random_ray(rng, node, low, high))

    counts = [0] * 8
    errors = 0
    with open(os.path.join(args.out, "node_test.hex"), "w") as test_file, \
            open(os.path.join(args.out, "node_detail.hex"), "w") as detail_file:
        for vector in vectors[:args.count]:
            line, detail, result = vector_lines(*vector)
            test_file.write(line + "\n")
            detail_file.write(detail + "\n")
            counts[len(result["entries"])] += 1
            errors += result["format_error"]
    print("%d vectors in %s; entry counts 0..7: %s; format errors: %d"
          % (min(len(vectors), args.count), args.out, " ".join(map(str, counts)), errors))


if __name__ == "__main__":
    main()
