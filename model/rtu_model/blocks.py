"""Encoding of node blocks and primitive blocks, and outward box quantization."""

from fractions import Fraction

from .box import AXES, CHILDREN, anchor_value, floor_log2, round_significand
from .fp import decode, FINITE

EMPTY_PLANES = [(1, 0), (0, 0), (0, 0)]


def f32_fraction(bits):
    kind, sign, significand, exponent = decode(bits)
    if kind != FINITE:
        return Fraction(0)
    value = Fraction(significand) * Fraction(2) ** exponent
    return -value if sign else value


def anchor_below(value):
    """Largest 1-8-15 anchor at or below value, as (bits, exact value)."""
    if value == 0:
        return 0, Fraction(0)
    if 0 < value < Fraction(1, 2 ** 126):
        return 0, Fraction(0)
    if -Fraction(1, 2 ** 126) < value < 0:
        rounded = -Fraction(1, 2 ** 126)
    else:
        rounded = round_significand(value, 16, False)
    magnitude = abs(rounded)
    exponent = floor_log2(magnitude)
    fraction = int(magnitude * Fraction(2) ** (15 - exponent)) & 0x7FFF
    bits = ((1 if rounded < 0 else 0) << 23) | ((exponent + 127) << 15) | fraction
    assert anchor_value(bits) == rounded and 1 <= exponent + 127 <= 255
    return bits, rounded


def quantize_node(node_low, node_high, child_boxes):
    """Anchor, extent exponent and 8-bit planes per axis that cover every child box.

    node_low, node_high: exact per-axis bounds of the node; child_boxes: list of
    (low, high) per-axis exact bounds or None for an empty child. Planes round
    outward, so each quantized box contains its child.
    """
    anchors = []
    exponents = []
    for axis in range(AXES):
        bits, anchor = anchor_below(node_low[axis])
        exponent = 1
        while anchor + 255 * Fraction(2) ** (exponent - 127) < node_high[axis]:
            exponent += 1
        assert exponent <= 255
        anchors.append((bits, anchor))
        exponents.append(exponent)

    planes = []
    for box in child_boxes:
        if box is None:
            planes.append(EMPTY_PLANES)
            continue
        low, high = box
        child = []
        for axis in range(AXES):
            scale = Fraction(2) ** (exponents[axis] - 127)
            anchor = anchors[axis][1]
            q_low = (low[axis] - anchor) / scale
            q_high = (high[axis] - anchor) / scale
            q_low = q_low.numerator // q_low.denominator
            q_high = -((-q_high.numerator) // q_high.denominator)
            assert 0 <= q_low <= q_high <= 255
            child.append((q_low, q_high))
        planes.append(child)
    return [bits for bits, _ in anchors], exponents, planes


def encode_node(anchors, exponents, planes, leaf_mask, merged_mask, internal_base, leaf_base):
    node = 0
    for axis in range(AXES):
        node |= (anchors[axis] & 0xFFFFFF) << (24 * axis)
        node |= (exponents[axis] & 0xFF) << (72 + 8 * axis)
    for child in range(CHILDREN):
        bits = 0
        for axis in range(AXES):
            low, high = planes[child][axis]
            bits |= (low & 0xFF) << (16 * axis) | (high & 0xFF) << (16 * axis + 8)
        node |= bits << (96 + 48 * child)
    node |= (leaf_mask & 0x7F) << 432
    node |= (merged_mask & 0x7F) << 439
    node |= (internal_base & 0xFFFFFFFF) << 446
    node |= (leaf_base & 0xFFFFFFFF) << 478
    return node


def encode_primitive_block(base_id, vertices, triangles, vertex_count=None, triangle_count=None):
    """1024-bit block; vertices are (x, y, z) F32 triples, triangles corner index triples."""
    block = base_id & 0xFFFFFFFF
    block |= ((len(vertices) if vertex_count is None else vertex_count) & 0xF) << 32
    block |= ((len(triangles) if triangle_count is None else triangle_count) & 0xF) << 36
    for k, corners in enumerate(triangles):
        block |= (corners[0] | corners[1] << 4 | corners[2] << 8) << (40 + 12 * k)
    for j, vertex in enumerate(vertices):
        block |= (vertex[0] | vertex[1] << 32 | vertex[2] << 64) << (160 + 96 * j)
    return block


def decode_primitive_block(block):
    vertex_count = (block >> 32) & 0xF
    triangle_count = (block >> 36) & 0xF
    triangles = [[(block >> (40 + 12 * k + 4 * corner)) & 0xF for corner in range(3)] for k in range(8)]
    vertices = [[(block >> (160 + 96 * j + 32 * axis)) & 0xFFFFFFFF for axis in range(AXES)] for j in range(9)]
    return {
        "base_id": block & 0xFFFFFFFF,
        "vertex_count": vertex_count,
        "triangle_count": triangle_count,
        "triangles": triangles,
        "vertices": vertices,
    }
