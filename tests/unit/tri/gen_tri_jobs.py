#!/usr/bin/env python3
"""Write intersector jobs and their expected results from the model's primitive visit."""

import argparse
import os
import random
import struct
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from rtu_model.blocks import encode_primitive_block  # noqa: E402
from rtu_model.fp import NAN, NEG_INF, POS_INF, SIGN, fp32_div  # noqa: E402
from rtu_model.traverse import new_ray, primitive_visit, triangle_test  # noqa: E402

NO_PRIMITIVE = 0xFFFFFFFF


def f32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def vector(values):
    return [f32(value) for value in values]


def ray_words(ray):
    """Ray A and B words as the intersector's job ports carry them."""
    ray_a = 0
    for index, word in enumerate(ray["origin"] + ray["rcp"] + [ray["tmin"], ray["tmax"]]):
        ray_a |= (word & 0xFFFFFFFF) << (32 * index)
    ray_b = 0
    for index, word in enumerate(ray["dir"] + [ray["tag"], ray["root"], ray["prim_id"], ray["u"], ray["v"]]):
        ray_b |= (word & 0xFFFFFFFF) << (32 * index)
    return ray_a, ray_b


def random_ray(rng):
    origin = [rng.uniform(-4.0, 4.0) for _ in range(3)]
    direction = [rng.uniform(-1.0, 1.0) for _ in range(3)]
    if rng.random() < 0.15:
        direction[rng.randrange(3)] = 0.0
    if rng.random() < 0.05:
        direction[rng.randrange(3)] = -0.0
    direction = vector(direction)
    rcp = [fp32_div(f32(1.0), component) for component in direction]
    tmin = f32(rng.choice([0.0, 0.0, 0.001, 0.5]))
    tmax = f32(rng.choice([1e30, 100.0, 8.0, 3.0]))
    if rng.random() < 0.03:
        tmax = POS_INF
    ray = new_ray(vector(origin), direction, rcp, tmin, tmax, rng.getrandbits(31), rng.getrandbits(32))
    if rng.random() < 0.2:
        ray["prim_id"] = rng.getrandbits(32)
        ray["u"] = f32(rng.random())
        ray["v"] = f32(rng.random())
        ray["hit"] = True
    return ray


def point_on_ray(ray, distance):
    origin = struct.unpack("<3f", struct.pack("<3I", *ray["origin"]))
    direction = struct.unpack("<3f", struct.pack("<3I", *ray["dir"]))
    return [origin[axis] + distance * direction[axis] for axis in range(3)]


def triangle_near(rng, centre, size):
    return [vector([centre[axis] + rng.uniform(-size, size) for axis in range(3)]) for _ in range(3)]


def random_block(rng, ray, count=None):
    """Up to 8 triangles over up to 9 vertices, most of them crossing the ray."""
    count = count or rng.randint(1, 8)
    vertices = []
    triangles = []
    for _ in range(count):
        if len(vertices) + 3 <= 9 or not vertices:
            centre = point_on_ray(ray, rng.uniform(-1.0, 12.0))
            corners = triangle_near(rng, centre, rng.choice([0.3, 1.0, 3.0]))
            base = len(vertices)
            vertices.extend(corners)
            triangles.append((base, base + 1, base + 2))
        else:
            triangles.append(tuple(rng.randrange(len(vertices)) for _ in range(3)))
    return vertices, triangles


def degenerate_block(rng, ray):
    """Shared, repeated, collinear and non-finite vertices; equal distances."""
    centre = point_on_ray(ray, rng.uniform(0.5, 6.0))
    a, b, c = triangle_near(rng, centre, 1.0)
    special = rng.choice([NAN, POS_INF, NEG_INF, 0x00000001, SIGN])
    far = vector([centre[0] + 2.0, centre[1] + 2.0, centre[2] + 2.0])
    vertices = [a, b, c, a, [special, a[1], a[2]], far, [b[0], special, b[2]], c, b]
    triangles = [
        (0, 1, 2),   # ordinary
        (3, 1, 2),   # the same triangle from a copied vertex: equal t, earlier kept
        (0, 0, 2),   # repeated corner, det = 0
        (0, 1, 1),
        (4, 1, 2),   # non-finite or tiny corner
        (0, 5, 8),
        (6, 7, 0),
        (2, 1, 0),   # reversed winding
    ]
    rng.shuffle(triangles)
    return vertices, triangles[:rng.randint(1, 8)]


def job(rng, kind, count=None):
    ray = random_ray(rng)
    vertex_count = None
    triangle_count = None
    if kind == "degenerate":
        vertices, triangles = degenerate_block(rng, ray)
    else:
        vertices, triangles = random_block(rng, ray, count)
    if kind == "malformed":
        fault = rng.randrange(3)
        if fault == 0:
            vertex_count = rng.randint(10, 15)
        elif fault == 1:
            triangle_count = rng.randint(9, 15)
            triangles = triangles + [(0, 0, 0)] * (8 - len(triangles))
        else:
            bad = rng.randrange(len(triangles))
            corners = list(triangles[bad])
            corners[rng.randrange(3)] = rng.randint(len(vertices), 15)
            triangles[bad] = tuple(corners)
    if kind == "empty":
        triangles = []
    if kind == "bounds":
        # the first triangle's t set as tmin (kept) or as tmax (not kept)
        values = triangle_test(ray["origin"], ray["dir"], *(vertices[corner] for corner in triangles[0]))
        if rng.random() < 0.5:
            ray["tmin"] = values[1]
        else:
            ray["tmax"] = values[1]
    if kind == "tie":
        # the same triangle twice: equal t, the earlier one stays
        triangles = [triangles[0], triangles[0]] + triangles[1:6]
    block = encode_primitive_block(rng.getrandbits(32), vertices, triangles, vertex_count, triangle_count)
    # spare and unused fields carry noise, which the intersector must ignore
    block |= rng.getrandbits(24) << 136
    used = 160 + 96 * len(vertices)
    if used < 1024:
        block |= rng.getrandbits(1024 - used) << used

    ray_a, ray_b = ray_words(ray)
    slot = rng.getrandbits(6)
    ok = primitive_visit(block, ray)
    result_a, result_b = ray_words(ray)
    if not ok:
        result_a, result_b = ray_a, ray_b
    return "%03X %064X %064X %064X %064X %0256X" % ((0 if ok else 1) << 8 | slot, result_b, result_a, ray_b, ray_a, block)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="file to write, one job per line")
    parser.add_argument("--count", type=int, default=600)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--triangles", type=int, help="well-formed blocks of exactly this many triangles")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    kinds = ["random"] * 6 + ["degenerate"] * 2 + ["malformed", "empty", "tie", "bounds"]
    with open(args.out, "w") as handle:
        for _ in range(args.count):
            if args.triangles:
                handle.write(job(rng, "random", args.triangles) + "\n")
            else:
                handle.write(job(rng, rng.choice(kinds)) + "\n")


if __name__ == "__main__":
    main()
