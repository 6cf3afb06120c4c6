"""Per-ray traversal: stack, node visits, primitive visits and the triangle test."""

from .blocks import decode_primitive_block
from .box import node_test
from .fp import (ONE, fp32_add, fp32_div, fp32_fma, fp32_le, fp32_lt, fp32_mul, fp32_neg,
                 fp32_sub, is_nan, is_zero)

MISS = 0
HIT = 1
OVERFLOW = 2
FORMAT = 3

STACK_ENTRIES = 32
NO_PRIMITIVE = 0xFFFFFFFF
MASK32 = 0xFFFFFFFF


# Addresses

def node_address(node_base, index):
    return (node_base + index) & MASK32


def primitive_address(prim_base, index):
    return (prim_base + 2 * index) & MASK32


# Triangle test

def triangle_test(origin, direction, v0, v1, v2):
    """det, t, u, v, w of one triangle in the fixed operation order."""
    e1 = [fp32_sub(v1[axis], v0[axis]) for axis in range(3)]
    e2 = [fp32_sub(v2[axis], v0[axis]) for axis in range(3)]
    s = [fp32_sub(origin[axis], v0[axis]) for axis in range(3)]

    def cross(a, b):
        return [fp32_fma(a[1], b[2], fp32_neg(fp32_mul(a[2], b[1]))),
                fp32_fma(a[2], b[0], fp32_neg(fp32_mul(a[0], b[2]))),
                fp32_fma(a[0], b[1], fp32_neg(fp32_mul(a[1], b[0])))]

    def dot(a, b):
        return fp32_fma(a[2], b[2], fp32_fma(a[1], b[1], fp32_mul(a[0], b[0])))

    p = cross(direction, e2)
    q = cross(s, e1)
    det = dot(e1, p)
    u_numerator = dot(s, p)
    v_numerator = dot(direction, q)
    t_numerator = dot(e2, q)

    inverse = fp32_div(ONE, det)
    t = fp32_mul(t_numerator, inverse)
    u = fp32_mul(u_numerator, inverse)
    v = fp32_mul(v_numerator, inverse)
    w = fp32_add(u, v)
    return det, t, u, v, w


def triangle_hit(values, tmin, tmax):
    det, t, u, v, w = values
    if is_zero(det) or any(is_nan(value) for value in values):
        return False
    return (fp32_le(0, u) and fp32_le(0, v) and fp32_le(w, ONE)
            and fp32_le(tmin, t) and fp32_lt(t, tmax))


def block_is_malformed(block):
    if block["vertex_count"] > 9 or block["triangle_count"] > 8:
        return True
    return any(corner >= block["vertex_count"]
               for triangle in block["triangles"][:block["triangle_count"]] for corner in triangle)


def primitive_visit(bits, ray):
    """Test a 1024-bit primitive block against the ray, updating its hit fields.

    Returns False when the block is malformed (the ray is left unchanged).
    """
    block = decode_primitive_block(bits)
    if block_is_malformed(block):
        return False
    for k in range(block["triangle_count"]):
        v0, v1, v2 = (block["vertices"][corner] for corner in block["triangles"][k])
        values = triangle_test(ray["origin"], ray["dir"], v0, v1, v2)
        if triangle_hit(values, ray["tmin"], ray["tmax"]):
            ray["tmax"] = values[1]
            ray["prim_id"] = (block["base_id"] + k) & MASK32
            ray["u"] = values[2]
            ray["v"] = values[3]
            ray["hit"] = True
    return True


# Traversal

def new_ray(origin, direction, rcp, tmin, tmax, root, tag):
    return {"origin": list(origin), "dir": list(direction), "rcp": list(rcp),
            "tmin": tmin, "tmax": tmax, "root": root, "tag": tag,
            "prim_id": NO_PRIMITIVE, "u": 0, "v": 0, "hit": False}


def read_block(memory, address):
    if address not in memory:
        raise KeyError("block 0x%X is not in the scene memory" % address)
    return memory[address]


def traverse(memory, node_base, prim_base, ray, trace=None):
    """Run one ray to completion. memory maps a 64-byte block address to a 512-bit int.

    Returns the result fields, the visit counts and the deepest stack. With a
    list as trace, every visit is appended as (kind, index, stack pointer
    before the pop, stack pointer after the visit).
    """
    ray = dict(ray)
    result = {"node_visits": 0, "prim_visits": 0, "max_depth": 0}

    def finish(status):
        if status is None:
            status = HIT if ray["hit"] else MISS
        result.update(status=status, tag=ray["tag"], t=ray["tmax"], prim_id=ray["prim_id"],
                      u=ray["u"], v=ray["v"])
        return result

    if ray["root"] >> 31:
        return finish(FORMAT)
    stack = [ray["root"] & 0x7FFFFFFF]
    result["max_depth"] = 1

    while True:
        depth = len(stack)
        entry = stack.pop()
        index = entry & 0x7FFFFFFF
        if entry >> 31 == 0:
            result["node_visits"] += 1
            node = read_block(memory, node_address(node_base, index))
            outcome = node_test(node, ray["origin"], ray["rcp"], ray["tmin"], ray["tmax"])
            if outcome["format_error"]:
                return finish(FORMAT)
            if len(stack) + len(outcome["entries"]) > STACK_ENTRIES:
                return finish(OVERFLOW)
            stack.extend(reversed(outcome["entries"]))
            kind = "node"
        else:
            result["prim_visits"] += 1
            address = primitive_address(prim_base, index)
            block = read_block(memory, address) | read_block(memory, (address + 1) & MASK32) << 512
            if not primitive_visit(block, ray):
                return finish(FORMAT)
            kind = "primitive"

        result["max_depth"] = max(result["max_depth"], len(stack))
        if trace is not None:
            trace.append((kind, index, depth, len(stack)))
        if not stack:
            return finish(None)
