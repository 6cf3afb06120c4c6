#!/usr/bin/env python3
"""Traversal finds the same nearest hit as testing every triangle of the scene.

Runs over the generated scenes in tests/cases that carry no error cases, and
exits nonzero on a failure.
"""

import argparse
import math
import os
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from rtu_model.blocks import decode_primitive_block
from rtu_model.fp import fp32_lt
from rtu_model.traverse import HIT, MISS, new_ray, traverse, triangle_hit, triangle_test


def read_case(folder):
    with open(os.path.join(folder, "cfg.hex")) as handle:
        node_base, prim_base, count = (int(line, 16) for line in handle.read().split())
    memory = {}
    address = 0
    with open(os.path.join(folder, "mem.hex")) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("@"):
                address = int(line[1:], 16)
            elif line:
                memory[address] = int(line, 16)
                address += 1
    rays = []
    with open(os.path.join(folder, "rays.hex")) as handle:
        for line in handle:
            words = [int(line[8 * position:8 * position + 8], 16) for position in range(13)]
            tag, root, tmax, tmin = words[:4]
            rcp, direction, origin = words[4:7][::-1], words[7:10][::-1], words[10:13][::-1]
            rays.append(new_ray(origin, direction, rcp, tmin, tmax, root, tag))
    expected = []
    with open(os.path.join(folder, "expect.hex")) as handle:
        for line in handle:
            expected.append({"node_visits": int(line[0:4], 16), "prim_visits": int(line[4:8], 16),
                             "tag": int(line[8:16], 16), "status": int(line[16:18], 16),
                             "t": int(line[18:26], 16), "prim_id": int(line[26:34], 16),
                             "u": int(line[34:42], 16), "v": int(line[42:50], 16)})
    assert len(rays) == count == len(expected)
    return node_base, prim_base, memory, rays, expected


def all_triangles(memory, prim_base):
    triangles = []
    for address in sorted(memory):
        if address < prim_base or (address - prim_base) % 2:
            continue
        block = decode_primitive_block(memory[address] | memory[address + 1] << 512)
        for k in range(block["triangle_count"]):
            corners = [block["vertices"][corner] for corner in block["triangles"][k]]
            triangles.append(((block["base_id"] + k) & 0xFFFFFFFF, corners))
    return triangles


def as_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def clearly_missed(origin, direction, corners):
    """A double-precision screen that skips only triangles missed by a wide margin."""
    v0, v1, v2 = ([as_float(value) for value in corner] for corner in corners)
    e1 = [v1[axis] - v0[axis] for axis in range(3)]
    e2 = [v2[axis] - v0[axis] for axis in range(3)]
    s = [origin[axis] - v0[axis] for axis in range(3)]
    p = [direction[1] * e2[2] - direction[2] * e2[1], direction[2] * e2[0] - direction[0] * e2[2],
         direction[0] * e2[1] - direction[1] * e2[0]]
    det = sum(e1[axis] * p[axis] for axis in range(3))
    scale = max(map(abs, e1 + e2)) ** 2 * max(map(abs, direction))
    if not math.isfinite(det) or not math.isfinite(scale) or abs(det) <= 1e-3 * scale:
        return False
    u = sum(s[axis] * p[axis] for axis in range(3)) / det
    return u < -0.01 or u > 1.01


def brute_force(triangles, ray):
    nearest = ray["tmax"]
    hits = []
    origin = [as_float(value) for value in ray["origin"]]
    direction = [as_float(value) for value in ray["dir"]]
    screen = all(map(math.isfinite, origin + direction))
    for prim_id, corners in triangles:
        if screen and clearly_missed(origin, direction, corners):
            continue
        values = triangle_test(ray["origin"], ray["dir"], *corners)
        if triangle_hit(values, ray["tmin"], ray["tmax"]):
            hits.append((values[1], prim_id))
            if fp32_lt(values[1], nearest):
                nearest = values[1]
    return nearest, [prim_id for t, prim_id in hits if t == nearest]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                       "..", "..", "tests", "cases"))
    parser.add_argument("names", nargs="*", default=["workload", "visit", "misses", "flat"])
    args = parser.parse_args()

    failures = 0
    for name in args.names:
        node_base, prim_base, memory, rays, expected = read_case(os.path.join(args.cases, name))
        triangles = all_triangles(memory, prim_base)
        hits = 0
        for ray, want in zip(rays, expected):
            result = traverse(memory, node_base, prim_base, ray)
            fields = ("node_visits", "prim_visits", "tag", "status", "t", "prim_id", "u", "v")
            if any(result[field] != want[field] for field in fields):
                failures += 1
                print("FAIL %s tag %08X: model differs from expect.hex" % (name, want["tag"]))
                continue
            nearest, prim_ids = brute_force(triangles, ray)
            found = result["status"] == HIT
            hits += found
            if result["status"] not in (HIT, MISS) or result["t"] != nearest or (found and result["prim_id"] not in prim_ids):
                failures += 1
                print("FAIL %s tag %08X: traversal t %08X prim %08X, every triangle gives t %08X prims %s"
                      % (name, want["tag"], result["t"], result["prim_id"], nearest,
                         " ".join("%08X" % prim_id for prim_id in prim_ids)))
        print("%s: %d rays, %d hits, %d triangles checked against traversal" % (name, len(rays), hits, len(triangles)))
    if failures:
        print("FAILED (%d rays)" % failures)
        return 1
    print("PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
