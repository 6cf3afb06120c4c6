#!/usr/bin/env python3
"""Write rtu_tri_isect job vectors from the model.

tri_job.hex, one job per line, 2056 bits as 514 hex digits:
  {block[1023:0], ray A[255:0], ray B[255:0], 7'b0, format_error,
   result ray A[255:0], result ray B[255:0]}
The ray words are those of the ray record: A holds origin, rcp, tmin and the
running tmax, B holds direction, tag, root, primitive ID, u and v. A malformed
block leaves both words unchanged.
"""

import argparse
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rtu_model.blocks import encode_primitive_block
from rtu_model.box import f32_value
from rtu_model.fp import NAN, ONE, POS_INF, fp32_div, fp32_from_fraction, fp32_sub
from rtu_model.traverse import NO_PRIMITIVE, primitive_visit


def pack_ray_a(ray):
    words = ray["origin"] + ray["rcp"] + [ray["tmin"], ray["tmax"]]
    return sum(word << (32 * position) for position, word in enumerate(words))


def pack_ray_b(ray):
    words = ray["dir"] + [ray["tag"], ray["root"], ray["prim_id"], ray["u"], ray["v"]]
    return sum(word << (32 * position) for position, word in enumerate(words))


def coordinate(rng):
    return fp32_from_fraction(Fraction(rng.randint(-4096, 4096), rng.choice([64, 1024, 1])))


def random_vertex(rng):
    return tuple(coordinate(rng) for _ in range(3))


def random_block(rng):
    vertex_count = rng.randint(3, 9)
    vertices = [random_vertex(rng) for _ in range(vertex_count)]
    kind = rng.random()
    if kind < 0.1:
        # collinear and repeated vertices give a zero determinant
        vertices[1] = vertices[0]
        middle = tuple(fp32_from_fraction(Fraction(rng.randint(-64, 64), 8)) for _ in range(3))
        vertices[2] = middle
    triangle_count = rng.randint(0, 8)
    triangles = [[rng.randrange(vertex_count) for _ in range(3)] for _ in range(triangle_count)]
    if triangle_count >= 2 and rng.random() < 0.2:
        triangles[1] = list(triangles[0])
    return vertices, triangles


def ray_at(rng, vertices, triangles):
    """A ray from a random point towards a point inside one of the triangles."""
    origin = random_vertex(rng)
    if triangles and rng.random() < 0.85:
        corners = [vertices[min(index, len(vertices) - 1)] for index in rng.choice(triangles)]
        weights = [rng.randint(0, 16) for _ in range(3)]
        total = sum(weights) or 1
        target = []
        for axis in range(3):
            value = sum(Fraction(weight, total) * f32_value(corner[axis]) for weight, corner in zip(weights, corners))
            target.append(fp32_from_fraction(value))
    else:
        target = random_vertex(rng)
    direction = [fp32_sub(target[axis], origin[axis]) for axis in range(3)]
    if rng.random() < 0.1:
        direction[rng.randrange(3)] = rng.choice([0, 0x80000000])
    return list(origin), direction


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("out", help="folder for tri_job.hex")
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=9)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)

    hits = 0
    errors = 0
    with open(os.path.join(args.out, "tri_job.hex"), "w") as handle:
        for number in range(args.count):
            vertices, triangles = random_block(rng)
            vertex_count = triangle_count = None
            if rng.random() < 0.05:
                vertex_count = rng.choice([0, 10, 15])
            elif rng.random() < 0.05:
                triangle_count = rng.choice([9, 15])
            elif triangles and rng.random() < 0.05:
                triangles[-1][rng.randrange(3)] = rng.randint(len(vertices), 15)
            block = encode_primitive_block(rng.getrandbits(32), vertices, triangles, vertex_count, triangle_count)

            origin, direction = ray_at(rng, vertices, triangles)
            ray = {"origin": origin, "dir": direction, "rcp": [fp32_div(ONE, value) for value in direction],
                   "tmin": rng.choice([0, 0, 0x80000000, fp32_from_fraction(Fraction(rng.randint(0, 64), 64))]),
                   "tmax": rng.choice([POS_INF, POS_INF, fp32_from_fraction(Fraction(rng.randint(1, 256), 64)), NAN]),
                   "tag": rng.getrandbits(32), "root": rng.getrandbits(31),
                   "prim_id": NO_PRIMITIVE, "u": 0, "v": 0, "hit": False}
            if rng.random() < 0.2:
                ray.update(prim_id=rng.getrandbits(32), u=coordinate(rng), v=coordinate(rng))

            before_a = pack_ray_a(ray)
            before_b = pack_ray_b(ray)
            result = dict(ray)
            well_formed = primitive_visit(block, result)
            hits += result["hit"]
            errors += not well_formed
            handle.write("%0256X%064X%064X%02X%064X%064X\n" % (
                block, before_a, before_b, 0 if well_formed else 1, pack_ray_a(result), pack_ray_b(result)))

    print("%d jobs in %s: %d with a hit, %d malformed blocks" % (args.count, args.out, hits, errors))


if __name__ == "__main__":
    main()
