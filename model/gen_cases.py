#!/usr/bin/env python3
"""Generate the top-level bench scenes and their expected results from the model."""

import argparse
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rtu_model.blocks import f32_fraction
from rtu_model.bvh import build_tree, layout
from rtu_model.fp import NAN, NEG_INF, ONE, POS_INF, fp32_div, fp32_from_fraction, fp32_sub
from rtu_model.traverse import FORMAT, HIT, MISS, OVERFLOW, new_ray, traverse

STATUS_NAMES = {MISS: "miss", HIT: "hit", OVERFLOW: "overflow", FORMAT: "format"}
NODE_BASE = 0x0100
PRIM_BASE = 0x1000
MEMORY_LIMIT = 0x4000


def f32(value):
    return fp32_from_fraction(Fraction(value))


def point(*values):
    return tuple(f32(value) for value in values)


def ray(origin, direction, root=0, tmin=0, tmax=POS_INF):
    """A ray from exact values; the reciprocal is the rounded 1 / direction."""
    origin = [f32(value) for value in origin]
    direction = [f32(value) for value in direction]
    return {"origin": origin, "dir": direction, "rcp": [fp32_div(ONE, component) for component in direction],
            "tmin": tmin, "tmax": tmax, "root": root}


def f32_ray(origin_bits, target_bits, root=0, tmax=POS_INF):
    """A ray from origin towards target, both given as F32 bits."""
    direction = [fp32_sub(target_bits[axis], origin_bits[axis]) for axis in range(3)]
    return {"origin": list(origin_bits), "dir": direction,
            "rcp": [fp32_div(ONE, component) for component in direction],
            "tmin": 0, "tmax": tmax, "root": root}


# Geometry

def pebble(corner, size):
    """Two triangles sharing an edge, four vertices."""
    x, y, z = corner
    origin = point(x, y, z)
    along_x = point(x + size, y, z)
    along_y = point(x, y + size, z)
    along_z = point(x, y, z + size)
    return [(origin, along_x, along_y), (origin, along_y, along_z)]


def pebble_grid(rng, count, spacing, size):
    triangles = []
    for i in range(count):
        for j in range(count):
            for k in range(count):
                jitter = [Fraction(rng.randint(0, 16), 64) * spacing for _ in range(3)]
                corner = (i * spacing + jitter[0], j * spacing + jitter[1], k * spacing + jitter[2])
                triangles += pebble(corner, size)
    return triangles


def height_field(rng, cells, step, height):
    """A bumpy surface over x, z of cells x cells quads, two triangles each."""
    heights = [[Fraction(rng.randint(0, 64), 64) * height for _ in range(cells + 1)] for _ in range(cells + 1)]
    triangles = []
    for i in range(cells):
        for k in range(cells):
            corners = [point(x * step, heights[x][z], z * step) for x, z in ((i, k), (i + 1, k), (i + 1, k + 1), (i, k + 1))]
            triangles.append((corners[0], corners[1], corners[2]))
            triangles.append((corners[0], corners[2], corners[3]))
    return triangles


def ground_plane(cells, step):
    triangles = []
    for i in range(cells):
        for k in range(cells):
            corners = [point(x * step, 0, z * step) for x, z in ((i, k), (i + 1, k), (i + 1, k + 1), (i, k + 1))]
            triangles.append((corners[0], corners[1], corners[2]))
            triangles.append((corners[0], corners[2], corners[3]))
    return triangles


# Hand-built trees: every box is ([x, y, z] low, [x, y, z] high) in exact values

def box(low, high):
    return [Fraction(value) for value in low], [Fraction(value) for value in high]


def leaf(triangle_indices, child_box):
    return {"box": child_box, "kind": "prim", "target": {"triangles": list(triangle_indices)}}


def inner(children, child_box):
    return {"box": child_box, "kind": "node", "target": {"children": children}}


def chain(triangles, widths, level=0, lane=(0, 1)):
    """Nested combs: the node at each level holds the next level nearest, then leaves."""
    low, high = lane
    leaves = []
    count = widths[level] - (1 if level < len(widths) - 1 else 0)
    for slot in range(count):
        place = Fraction(level * 4 + 2) + Fraction(slot, 8)
        index = len(triangles)
        triangles.append((point(place, high - Fraction(1, 8), low), point(place, high, low),
                          point(place, high, low + Fraction(1, 8))))
        leaves.append(leaf([index], box((place - Fraction(1, 2), low, low), (200, high, high))))
    if level == len(widths) - 1:
        return leaves
    below = chain(triangles, widths, level + 1, lane)
    nearest = inner(below, box((level * 4 + 1, low, low), (200, high, high)))
    return [nearest] + leaves


def random_tree(rng, triangles, depth, lane=(0, 1), start=Fraction(0), end=Fraction(64), hit_rate=0.0):
    """Nodes of 2..7 children whose x ranges start one after another, all crossing the lane."""
    low, high = lane
    count = rng.randint(2, 7)
    children = []
    step = (end - start) / (count + 1)
    for slot in range(count):
        child_start = start + step * slot + Fraction(rng.randint(0, 8), 64)
        child_box = box((child_start, low, low), (end, high, high))
        if depth > 1 and rng.random() < 0.6:
            children.append(inner(random_tree(rng, triangles, depth - 1, lane, child_start, end, hit_rate), child_box))
        else:
            index = len(triangles)
            place = child_start + Fraction(1, 4)
            if rng.random() < hit_rate:
                corners = (point(place, low, low), point(place, high + 1, low), point(place, low, high + 1))
            else:
                corners = (point(place, high - Fraction(1, 16), low), point(place, high, low),
                           point(place, high, low + Fraction(1, 16)))
            triangles.append(corners)
            children.append(leaf([index], child_box))
    return children


# Case writer

def hex_words(words, width=32):
    return "".join("%0*X" % (width // 4, word & ((1 << width) - 1)) for word in words)


def write_case(out, name, about, memory, rays, node_base=NODE_BASE, prim_base=PRIM_BASE):
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    assert max(memory) < MEMORY_LIMIT

    results = []
    for number, fields in enumerate(rays):
        tag = (sum(map(ord, name)) << 16 | number) & 0xFFFFFFFF
        model_ray = new_ray(fields["origin"], fields["dir"], fields["rcp"], fields["tmin"], fields["tmax"],
                            fields["root"], tag)
        trace = []
        result = traverse(memory, node_base, prim_base, model_ray, trace)
        result["ray"] = model_ray
        result["trace"] = trace
        results.append(result)

    with open(os.path.join(folder, "cfg.hex"), "w") as handle:
        handle.write("%08X\n%08X\n%08X\n" % (node_base, prim_base, len(rays)))

    with open(os.path.join(folder, "mem.hex"), "w") as handle:
        previous = None
        for address in sorted(memory):
            if previous is None or address != previous + 1:
                handle.write("@%X\n" % address)
            handle.write("%0128X\n" % memory[address])
            previous = address

    with open(os.path.join(folder, "rays.hex"), "w") as handle:
        for result in results:
            fields = result["ray"]
            words = ([fields["tag"], fields["root"], fields["tmax"], fields["tmin"]]
                     + fields["rcp"][::-1] + fields["dir"][::-1] + fields["origin"][::-1])
            handle.write(hex_words(words) + "\n")

    with open(os.path.join(folder, "expect.hex"), "w") as handle:
        for result in results:
            handle.write("%04X%04X%08X%02X%s\n" % (
                result["node_visits"], result["prim_visits"], result["tag"], result["status"],
                hex_words([result["t"], result["prim_id"], result["u"], result["v"]])))

    offsets = [0, 0, 0, 0]
    for result in results:
        for kind, index, before, after in result["trace"]:
            if kind == "node" and after - (before - 1) >= 2:
                offsets[(before - 1) % 4] += 1

    statuses = {}
    for result in results:
        statuses[STATUS_NAMES[result["status"]]] = statuses.get(STATUS_NAMES[result["status"]], 0) + 1
    summary = {
        "rays": len(rays),
        "node_blocks": sum(1 for address in memory if node_base <= address < prim_base),
        "memory_lines": len(memory),
        "max_depth": max(result["max_depth"] for result in results),
        "node_visits": sum(result["node_visits"] for result in results),
        "prim_visits": sum(result["prim_visits"] for result in results),
        "statuses": statuses,
        "offsets": offsets,
    }
    with open(os.path.join(folder, "about.txt"), "w") as handle:
        handle.write(about.strip() + "\n\n")
        handle.write("Generated by model/gen_cases.py; do not edit. %d rays, %d node blocks, "
                     "%d node visits, %d primitive visits, deepest stack %d entries, statuses %s.\n"
                     % (summary["rays"], summary["node_blocks"], summary["node_visits"],
                        summary["prim_visits"], summary["max_depth"],
                        ", ".join("%s %d" % item for item in sorted(statuses.items()))))
        handle.write("Visits that push two or more entries, by stack pointer offset within a word after "
                     "the pop (0, 1, 2, 3): %s.\n" % ", ".join(map(str, offsets)))
    return summary, results


# Scenes with several trees in one memory image

def new_scene():
    return {"memory": {}, "triangles": [], "next_node": 0, "next_prim": 0, "next_id": 0}


def add_tree(scene, root):
    """Lay out one tree after the blocks already placed; returns its root index."""
    memory, stats = layout(root, scene["triangles"], NODE_BASE, PRIM_BASE,
                           scene["next_node"], scene["next_prim"], scene["next_id"])
    assert not set(memory) & set(scene["memory"])
    scene["memory"].update(memory)
    index = root["index"]
    scene["next_node"] = stats["next_node"]
    scene["next_prim"] = stats["next_prim"]
    scene["next_id"] = stats["next_id"]
    return index


def patch_node(scene, block, internal_base=None, leaf_base=None):
    address = NODE_BASE + block["index"]
    node = scene["memory"][address]
    if internal_base is not None:
        node = (node & ~(0xFFFFFFFF << 446)) | internal_base << 446
    if leaf_base is not None:
        node = (node & ~(0xFFFFFFFF << 478)) | leaf_base << 478
    scene["memory"][address] = node


def patch_primitive_block(scene, target, vertex_count=None, triangle_count=None, corner=None):
    """Break a primitive block: set a count field, or one corner index as (triangle, corner, value)."""
    address = PRIM_BASE + 2 * target["index"]
    beat = scene["memory"][address]
    if vertex_count is not None:
        beat = (beat & ~(0xF << 32)) | vertex_count << 32
    if triangle_count is not None:
        beat = (beat & ~(0xF << 36)) | triangle_count << 36
    if corner is not None:
        triangle, position, value = corner
        shift = 40 + 12 * triangle + 4 * position
        beat = (beat & ~(0xF << shift)) | value << shift
    scene["memory"][address] = beat


def lane_ray(rng, root, tmax=POS_INF):
    """A ray along +x inside the unit lane of the hand-built trees."""
    return ray((-1, Fraction(rng.randint(8, 56), 64), Fraction(rng.randint(8, 56), 64)),
               (1, Fraction(rng.randint(-4, 4), 1024), Fraction(rng.randint(-4, 4), 1024)), root=root, tmax=tmax)


def special_ray(origin, direction, rcp, root=0, tmin=0, tmax=POS_INF):
    """A ray from raw F32 bits, for values that the rounded reciprocal cannot give."""
    return {"origin": list(origin), "dir": list(direction), "rcp": list(rcp), "tmin": tmin, "tmax": tmax, "root": root}


# Cases

def workload_case(out):
    rng = random.Random(101)
    triangles = pebble_grid(rng, 8, Fraction(4), Fraction(1, 8))
    scene = new_scene()
    scene["triangles"] = triangles
    add_tree(scene, build_tree(triangles, leaf_size=2, merge_leaves=False))
    size = 32
    rays = []
    for number in range(320):
        origin = [Fraction(rng.randint(0, size * 64), 64) for _ in range(3)]
        target = [Fraction(rng.randint(0, size * 64), 64) for _ in range(3)]
        axis = number % 3
        origin[axis] = Fraction(-20) if rng.random() < 0.5 else Fraction(size + 20)
        target[axis] = Fraction(size + 20) if origin[axis] < 0 else Fraction(-20)
        rays.append(f32_ray(point(*origin), point(*target)))
    about = """
Sustained workload: 320 rays cross a 8 x 8 x 8 grid of small two-triangle pebbles from face to
face. They visit many node blocks and few leaves, and the 76 node blocks fit the node cache
(at most two per set), so after warm-up every lookup hits. Leaves are not merged here, so a leaf
visit tests two triangles at most."""
    return write_case(out, "workload", about, scene["memory"], rays)


def visit_case(out):
    rng = random.Random(102)
    triangles = pebble_grid(rng, 5, Fraction(4), Fraction(1, 8))
    scene = new_scene()
    scene["triangles"] = triangles
    add_tree(scene, build_tree(triangles, leaf_size=2, merge_leaves=False))

    # Keep rays that reach no leaf, two per node-visit count
    candidates = []
    for _ in range(600):
        origin = [Fraction(rng.randint(-20 * 64, 40 * 64), 64) for _ in range(3)]
        target = [Fraction(rng.randint(0, 20 * 64), 64) for _ in range(3)]
        candidates.append(f32_ray(point(*origin), point(*target)))
    chosen = {}
    for candidate in candidates:
        model_ray = new_ray(candidate["origin"], candidate["dir"], candidate["rcp"], 0, POS_INF, 0, 0)
        result = traverse(scene["memory"], NODE_BASE, PRIM_BASE, model_ray)
        if result["prim_visits"] == 0 and len(chosen.get(result["node_visits"], [])) < 2:
            chosen.setdefault(result["node_visits"], []).append(candidate)
    rays = [candidate for visits in sorted(chosen) for candidate in chosen[visits]]
    about = """
Pop-to-pop timing: a three-level tree of 125 pebbles and single rays that visit node blocks
only (no leaf), two rays for each node-visit count, in increasing order of visits. Nodes push one
or more entries, and each visit is one pass through the node loop from a pop to the next pop, so
on a warm cache the latency grows by one loop time per visit. Send the rays one at a time and
compare latencies against the node-visit counts."""
    return write_case(out, "visit", about, scene["memory"], rays)


def misses_case(out):
    rng = random.Random(103)
    cells = 36
    triangles = height_field(rng, cells, Fraction(1), Fraction(3))
    scene = new_scene()
    scene["triangles"] = triangles
    add_tree(scene, build_tree(triangles, leaf_size=2, width=3))
    rays = []
    for number in range(160):
        origin = [Fraction(rng.randint(0, cells * 64), 64), Fraction(rng.randint(5 * 64, 20 * 64), 64),
                  Fraction(rng.randint(0, cells * 64), 64)]
        target = [Fraction(rng.randint(0, cells * 64), 64), Fraction(rng.randint(0, 3 * 64), 64),
                  Fraction(rng.randint(0, cells * 64), 64)]
        tmax = POS_INF if number % 8 else f32(Fraction(rng.randint(4, 40)))
        rays.append(f32_ray(point(*origin), point(*target), tmax=tmax))
    about = """
Cache misses and leaves: a 36 x 36 height field (2,592 triangles) in a tree of node blocks three
wide before merging, so that it has more node blocks than the node cache holds, with many merged
node blocks and merged primitive blocks. 160 rays from above, most of them hitting the surface,
one in eight with a finite tmax."""
    return write_case(out, "misses", about, scene["memory"], rays)


def r1_case(out):
    rng = random.Random(104)
    scene = new_scene()
    rays = []
    for tree in range(12):
        root_index = add_tree(scene, {"children": random_tree(rng, scene["triangles"], rng.randint(2, 4),
                                                              hit_rate=0.05)})
        for _ in range(3):
            rays.append(lane_ray(rng, root_index))
    about = """
Stack word crossings (design review R1): twelve hand-built trees whose children, two to seven per
node, all lie across one lane, with three rays each along the lane. Nearly every visit pushes
several entries, with the stack pointer at every offset within a word, and each ray drains its
stack to the end."""
    return write_case(out, "r1", about, scene["memory"], rays)


def flat_case(out):
    triangles = ground_plane(8, Fraction(2))
    scene = new_scene()
    scene["triangles"] = triangles
    add_tree(scene, build_tree(triangles, leaf_size=2))
    rng = random.Random(105)

    # Straight down from y = 4 with direction y = -0.5 (rcp -2): t = 8 exactly
    down = [0x00000000, f32(Fraction(-1, 2)), 0x80000000]
    down_rcp = [POS_INF, f32(-2), NEG_INF]
    rays = [special_ray(point(x, 4, z), down, down_rcp)
            for x, z in ((1, 1), (5, 3), (7, 7), (Fraction(1, 3), 9), (15, 15), (2, 0), (0, 0), (16, 16), (6, 10))]

    # Slanted, from below, on the plane, beside it, and bounded by tmin and tmax
    for _ in range(8):
        origin = point(Fraction(rng.randint(0, 16 * 64), 64), Fraction(rng.randint(1, 16)),
                       Fraction(rng.randint(0, 16 * 64), 64))
        target = point(Fraction(rng.randint(0, 16 * 64), 64), 0, Fraction(rng.randint(0, 16 * 64), 64))
        rays.append(f32_ray(origin, target))
    rays.append(ray((3, -4, 3), (0, Fraction(1, 2), 0)))
    rays.append(ray((3, 0, 3), (0, Fraction(-1, 2), 0)))
    rays.append(ray((-2, 0, 5), (1, 0, 0)))
    rays.append(ray((20, 4, 5), (0, Fraction(-1, 2), 0)))
    rays.append(special_ray(point(5, 4, 5), down, down_rcp, tmax=f32(8)))
    rays.append(special_ray(point(5, 4, 5), down, down_rcp, tmax=f32(Fraction(2 ** 23 + 1, 2 ** 20))))
    rays.append(special_ray(point(5, 4, 5), down, down_rcp, tmin=f32(8)))
    rays.append(special_ray(point(5, 4, 5), down, down_rcp, tmin=f32(Fraction(2 ** 23 + 1, 2 ** 20))))
    about = """
Flat nodes: a ground plane of 128 triangles at y = 0, so every node block has a zero y anchor,
zero y planes and extent exponent 1 (scale 2^-126). Rays fall from y = 4 with direction y = -0.5
and reciprocal -2 and must hit at t = 8. Also slanted rays, a ray from below, rays starting on the
plane and lying in it, one beside the plane, and tmax or tmin exactly at or just past 8."""
    return write_case(out, "flat", about, scene["memory"], rays)


def stress_case(out):
    rng = random.Random(106)
    scene = new_scene()
    triangles = scene["triangles"]
    rays = []

    # Overflow: six nested nodes of seven children push 7, 13, 19, 25, 31 and then 37 entries
    root = {"children": chain(triangles, [7, 7, 7, 7, 7, 7])}
    overflow_root = add_tree(scene, root)
    rays.append(lane_ray(rng, overflow_root))

    # Exactly 32 entries, then drained: the last level has two children
    deep_root = add_tree(scene, {"children": chain(triangles, [7, 7, 7, 7, 7, 2])})
    rays.append(lane_ray(rng, deep_root))
    rays.append(lane_ray(rng, deep_root, tmax=f32(9)))

    # Base index with bit 31 set: internal base on one node, leaf base on another
    bad = {"children": [inner(random_tree(rng, triangles, 1), box((0, 0, 0), (8, 1, 1))),
                        leaf([len(triangles)], box((0, 2, 0), (8, 3, 1)))]}
    triangles.append((point(4, 2, 0), point(4, 3, 0), point(4, 2, 1)))
    bad_root = add_tree(scene, bad)
    patch_node(scene, bad, internal_base=0x80000000)
    rays.append(ray((-1, Fraction(1, 2), Fraction(1, 2)), (1, 0, 0), root=bad_root))
    rays.append(ray((-1, Fraction(5, 2), Fraction(1, 4)), (1, 0, 0), root=bad_root))
    rays.append(ray((-1, 5, Fraction(1, 4)), (1, 0, 0), root=bad_root))

    bad_leaf = {"children": [leaf([len(triangles)], box((0, 0, 0), (8, 1, 1)))]}
    triangles.append((point(4, 0, 0), point(4, 2, 0), point(4, 0, 2)))
    bad_leaf_root = add_tree(scene, bad_leaf)
    patch_node(scene, bad_leaf, leaf_base=0x80001234)
    rays.append(ray((-1, Fraction(1, 2), Fraction(1, 2)), (1, 0, 0), root=bad_leaf_root))

    # Root with bit 31 set
    rays.append(ray((-1, Fraction(1, 2), Fraction(1, 2)), (1, 0, 0), root=0x80000000 | deep_root))

    # Malformed primitive blocks, the last one behind a valid block that the ray hits first
    blocks = []
    for slot in range(4):
        base = len(triangles)
        for k in range(3):
            place = Fraction(2 + 2 * slot) + Fraction(k, 4)
            triangles.append((point(place, 0, 0), point(place, 2, 0), point(place, 0, 2)))
        blocks.append(leaf(range(base, base + 3), box((1 + 2 * slot, 0, 0), (3 + 2 * slot, 2, 2))))
    malformed = {"children": blocks}
    malformed_root = add_tree(scene, malformed)
    patch_primitive_block(scene, blocks[1]["target"], vertex_count=10)
    patch_primitive_block(scene, blocks[2]["target"], triangle_count=9)
    patch_primitive_block(scene, blocks[3]["target"], corner=(2, 1, 9))
    for start in (Fraction(5, 2), Fraction(9, 2), Fraction(13, 2), Fraction(15, 2)):
        rays.append(ray((start, Fraction(1, 4), Fraction(1, 4)), (1, 0, 0), root=malformed_root))
    rays.append(ray((Fraction(1, 2), Fraction(1, 4), Fraction(1, 4)), (1, 0, 0), root=malformed_root))
    rays.append(ray((Fraction(1, 2), Fraction(1, 4), Fraction(1, 4)), (1, 0, 0), root=malformed_root, tmax=f32(3)))

    # Height field with degenerate triangles, for axis-parallel and grazing rays
    field = height_field(rng, 8, Fraction(1), Fraction(2))
    field += [(point(1, 3, 1), point(2, 3, 2), point(3, 3, 3)),
              (point(4, 3, 4), point(4, 3, 4), point(5, 3, 4)),
              (point(6, 3, 6), point(6, 3, 6), point(6, 3, 6)),
              (point(2, 3, 5), point(2, 3, 6), point(2, 3, 7))]
    field_base = len(triangles)
    triangles.extend(field)
    field_tree = build_tree(field, leaf_size=2)
    field_root = shift_tree(field_tree, field_base)
    field_root_index = add_tree(scene, field_root)
    zero, negative_zero = 0x00000000, 0x80000000
    for x, z in ((Fraction(1, 2), Fraction(1, 2)), (3, 3), (Fraction(3, 2), 4), (2, Fraction(11, 2)), (6, 6), (4, 4), (8, 8)):
        rays.append(special_ray(point(x, 10, z), [zero, f32(-1), negative_zero], [POS_INF, f32(-1), NEG_INF],
                                root=field_root_index))
    for y in (Fraction(1, 2), 1, 3, Fraction(3, 2)):
        rays.append(special_ray(point(-1, y, Fraction(7, 2)), [f32(1), zero, zero], [f32(1), POS_INF, POS_INF],
                                root=field_root_index))
        rays.append(special_ray(point(9, y, Fraction(9, 4)), [f32(-1), negative_zero, zero],
                                [f32(-1), NEG_INF, POS_INF], root=field_root_index))
    for number in range(16):
        origin = point(Fraction(rng.randint(-2 * 64, 10 * 64), 64), Fraction(rng.randint(3, 12)),
                       Fraction(rng.randint(-2 * 64, 10 * 64), 64))
        target = point(Fraction(rng.randint(0, 8 * 64), 64), Fraction(rng.randint(0, 3 * 64), 64),
                       Fraction(rng.randint(0, 8 * 64), 64))
        rays.append(f32_ray(origin, target, root=field_root_index))
    for node_box in node_boxes(field_root)[:6]:
        low, high = node_box
        rays.append(ray((low[0], high[1], low[2] - 1), (0, 0, 1), root=field_root_index))
        rays.append(ray((high[0], low[1] + Fraction(1, 8), low[2] - 1), (0, 0, 1), root=field_root_index))
    rays.append(special_ray(point(1, 5, 1), [zero, f32(-1), zero], [POS_INF, f32(-1), POS_INF],
                            root=field_root_index, tmin=NAN))
    rays.append(special_ray(point(1, 5, 1), [zero, f32(-1), zero], [POS_INF, f32(-1), POS_INF],
                            root=field_root_index, tmax=NAN))
    rays.append(special_ray([NAN, f32(5), f32(1)], [zero, f32(-1), zero], [POS_INF, f32(-1), POS_INF],
                            root=field_root_index))
    rays.append(special_ray(point(1, 5, 1), [zero, f32(-1), zero], [POS_INF, f32(-1), NAN],
                            root=field_root_index))

    # The same surface shrunk by 2^-100 and grown by 2^100, for extent exponents far from 127
    for scale in (Fraction(1, 2 ** 100), Fraction(2 ** 100)):
        scaled = [tuple(point(*(f32_fraction(vertex[axis]) * scale for axis in range(3))) for vertex in triangle)
                  for triangle in height_field(rng, 6, Fraction(1), Fraction(2))]
        base = len(triangles)
        triangles.extend(scaled)
        scaled_root = add_tree(scene, shift_tree(build_tree(scaled, leaf_size=2), base))
        for _ in range(4):
            origin = point(*(value * scale for value in (Fraction(rng.randint(0, 6 * 64), 64), 8,
                                                          Fraction(rng.randint(0, 6 * 64), 64))))
            target = point(*(value * scale for value in (Fraction(rng.randint(0, 6 * 64), 64), 0,
                                                          Fraction(rng.randint(0, 6 * 64), 64))))
            rays.append(f32_ray(origin, target, root=scaled_root))

    about = """
Errors and corner cases: a push past 32 entries (OVERFLOW), a stack filled to exactly 32 and
drained, internal and leaf base indices with bit 31 set (FORMAT only for the ray that hits such a
child), a root with bit 31 set, primitive blocks with vertex count 10, triangle count 9 and a
corner index past the vertex count (one of them reached after a valid hit, which the result
keeps), a height field with degenerate triangles under axis-parallel rays (signed zero
directions, infinite reciprocals), rays along box planes, NaN tmin, tmax, origin and reciprocal,
and the same surface scaled by 2^-100 and 2^100."""
    return write_case(out, "stress", about, scene["memory"], rays)


def shift_tree(block, offset):
    """Renumber the triangle indices of a built tree after its triangles were appended to a scene."""
    seen = set()

    def visit(node):
        for child in node["children"]:
            target = child["target"]
            if id(target) in seen:
                continue
            seen.add(id(target))
            if child["kind"] == "node":
                visit(target)
            else:
                target["triangles"] = [index + offset for index in target["triangles"]]

    visit(block)
    return block


def node_boxes(block):
    boxes = [child["box"] for child in block["children"] if child["kind"] == "node"]
    for child in block["children"]:
        if child["kind"] == "node":
            boxes += node_boxes(child["target"])
    return boxes


CASES = {
    "workload": workload_case,
    "visit": visit_case,
    "misses": misses_case,
    "stress": stress_case,
    "r1": r1_case,
    "flat": flat_case,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases", help="folder that receives one folder per case")
    parser.add_argument("--case", action="append", choices=sorted(CASES), help="only these cases")
    args = parser.parse_args()

    print("%-9s %5s %6s %6s %6s %6s  %s" % ("case", "rays", "nodes", "nvisit", "pvisit", "depth", "statuses"))
    for name in args.case or list(CASES):
        summary, _ = CASES[name](args.out)
        print("%-9s %5d %6d %6d %6d %6d  %s" % (
            name, summary["rays"], summary["node_blocks"], summary["node_visits"], summary["prim_visits"],
            summary["max_depth"], ", ".join("%s %d" % item for item in sorted(summary["statuses"].items()))))


if __name__ == "__main__":
    main()
