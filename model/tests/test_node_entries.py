#!/usr/bin/env python3
"""Child indices, merged filter, sort order and format errors of one node visit.

Plain script; exits nonzero on a failure.
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from rtu_model.blocks import EMPTY_PLANES, encode_node
from rtu_model.box import node_test
from rtu_model.fp import ONE, POS_INF

LEAF = 0x80000000
ORIGIN = [0xBF800000, 0x3F000000, 0x3F000000]
RCP = [ONE, POS_INF, POS_INF]


def lane_node(starts, leaf_mask=0, merged_mask=0, internal_base=100, leaf_base=200):
    """Children crossing the lane y, z in [0, 1] from x = start to 200; None is an empty child."""
    planes = [EMPTY_PLANES if start is None else [(start, 200), (0, 1), (0, 1)] for start in starts]
    return encode_node([0, 0, 0], [127, 127, 127], planes, leaf_mask, merged_mask, internal_base, leaf_base)


def check(name, node, want_entries, want_error=False, origin=ORIGIN):
    result = node_test(node, origin, RCP, 0, POS_INF)
    if result["entries"] != want_entries or result["format_error"] != want_error:
        print("FAIL %s: entries %s error %s, expected %s error %s"
              % (name, [hex(entry) for entry in result["entries"]], result["format_error"],
                 [hex(entry) for entry in want_entries], want_error))
        return 1
    return 0


def main():
    failures = 0

    # Offsets per type, merged children sharing one block, the nearer one kept
    node = lane_node([10, 11, 5, None, 12, 3, 13], leaf_mask=0b1100010, merged_mask=0b0100100)
    failures += check("merged filter", node, [LEAF | 200, 100, 101, LEAF | 201])

    # Sort by tnear, then by child number for equal tnear
    node = lane_node([40, 30, 30, 20, 10, 30, 50])
    failures += check("sort and ties", node, [104, 103, 101, 102, 105, 100, 106])

    # A merged bit on the first child of a type is ignored, empty children take no index
    node = lane_node([None, 7, None, 6, 5, None, 4], merged_mask=0b0000010)
    failures += check("first merged bit", node, [103, 102, 101, 100])

    # Index wraps within 31 bits
    node = lane_node([1, 2, None, None, None, None, None], internal_base=0x7FFFFFFF)
    failures += check("index wrap", node, [0x7FFFFFFF, 0])

    # Base with bit 31 set: an error only when a child of that type is hit
    node = lane_node([1, 2, None, None, None, None, None], leaf_mask=0b10, internal_base=0x80000005)
    failures += check("internal base bit 31", node, [5, LEAF | 200], True)
    node = lane_node([1, None, None, None, None, None, None], leaf_base=0x80000000)
    failures += check("leaf base unused", node, [100])
    offside = [0xBF800000, 0x40A00000, 0x3F000000]
    node = lane_node([1, 2, None, None, None, None, None], leaf_mask=0b10, internal_base=0x80000005)
    failures += check("missed child with bad base", node, [], False, offside)

    # Eight-bit planes: lo x > hi x is empty even if the other axes are wide
    node = encode_node([0, 0, 0], [127, 127, 127], [[(9, 8), (0, 255), (0, 255)]] + [EMPTY_PLANES] * 6, 0, 0, 1, 2)
    failures += check("empty child", node, [])

    if failures:
        print("FAILED (%d checks)" % failures)
        return 1
    print("PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
