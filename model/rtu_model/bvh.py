"""BVH builder: triangles to a binary BVH, collapsed to seven-wide merged node blocks."""

from .blocks import encode_node, encode_primitive_block, f32_fraction, quantize_node
from .box import AXES, CHILDREN

BLOCK_TRIANGLES = 8
BLOCK_VERTICES = 9


# Triangles are ((x, y, z) F32 bits) * 3; boxes are exact (low, high) per axis

def triangle_box(triangle):
    coordinates = [[f32_fraction(vertex[axis]) for vertex in triangle] for axis in range(AXES)]
    return [min(values) for values in coordinates], [max(values) for values in coordinates]


def union(boxes):
    boxes = list(boxes)
    return ([min(box[0][axis] for box in boxes) for axis in range(AXES)],
            [max(box[1][axis] for box in boxes) for axis in range(AXES)])


def surface_area(box):
    size = [box[1][axis] - box[0][axis] for axis in range(AXES)]
    return size[0] * size[1] + size[1] * size[2] + size[2] * size[0]


def vertex_count(triangles):
    return len({vertex for triangle in triangles for vertex in triangle})


def fits_block(triangles):
    return len(triangles) <= BLOCK_TRIANGLES and vertex_count(triangles) <= BLOCK_VERTICES


# Binary BVH

def build_binary(triangles, indices, leaf_size):
    """Median split on the longest centroid axis, down to leaf_size triangles that fit a block."""
    box = union(triangle_box(triangles[index]) for index in indices)
    node = {"box": box, "triangles": indices, "children": None}
    chosen = [triangles[index] for index in indices]
    if len(indices) <= leaf_size and fits_block(chosen):
        return node

    centroids = {index: [sum(f32_fraction(vertex[axis]) for vertex in triangles[index]) for axis in range(AXES)]
                 for index in indices}
    spread = [max(c[axis] for c in centroids.values()) - min(c[axis] for c in centroids.values())
              for axis in range(AXES)]
    axis = spread.index(max(spread))
    ordered = sorted(indices, key=lambda index: (centroids[index][axis], index))
    half = len(ordered) // 2
    node["children"] = [build_binary(triangles, ordered[:half], leaf_size),
                        build_binary(triangles, ordered[half:], leaf_size)]
    return node


# Collapse to seven-wide items

def collapse(node, triangles, width=CHILDREN):
    """Binary subtrees that become the children of one node block."""
    items = [node] if node["children"] is None else list(node["children"])
    while len(items) < width:
        open_items = [item for item in items if item["children"] is not None]
        if not open_items:
            break
        largest = max(open_items, key=lambda item: surface_area(item["box"]))
        position = items.index(largest)
        items[position:position + 1] = largest["children"]
    return items


def is_leaf_item(item, triangles):
    return item["children"] is None or fits_block([triangles[index] for index in item["triangles"]])


def build_tree(triangles, leaf_size=2, merge_leaves=True, merge_nodes=True, width=CHILDREN):
    """Wide tree of block dicts; every child names its target block object."""
    root = build_binary(triangles, list(range(len(triangles))), leaf_size)
    return make_block(collapse(root, triangles, width), triangles, merge_leaves, merge_nodes, width)


def make_block(items, triangles, merge_leaves, merge_nodes, width):
    leaves = [item for item in items if is_leaf_item(item, triangles)]
    internals = [item for item in items if not is_leaf_item(item, triangles)]

    # Leaf merging: consecutive leaves share a primitive block while it fits
    leaf_groups = []
    for item in leaves:
        if merge_leaves and leaf_groups:
            joined = [triangles[index] for member in leaf_groups[-1] + [item] for index in member["triangles"]]
            if fits_block(joined):
                leaf_groups[-1].append(item)
                continue
        leaf_groups.append([item])

    # Node merging: two internal children share a node block when their children fit one
    internal_groups = []
    expanded = {id(item): collapse(item, triangles, width) for item in internals}
    for item in sorted(internals, key=lambda item: len(expanded[id(item)])):
        if merge_nodes and internal_groups and len(internal_groups[-1]) == 1:
            held = internal_groups[-1][0]
            if len(expanded[id(held)]) + len(expanded[id(item)]) <= CHILDREN:
                internal_groups[-1].append(item)
                continue
        internal_groups.append([item])

    children = []
    for group in internal_groups:
        target = make_block([child for member in group for child in expanded[id(member)]],
                            triangles, merge_leaves, merge_nodes, width)
        for member in group:
            children.append({"box": member["box"], "kind": "node", "target": target})
    for group in leaf_groups:
        target = {"triangles": [index for member in group for index in member["triangles"]]}
        for member in group:
            children.append({"box": member["box"], "kind": "prim", "target": target})
    assert 1 <= len(children) <= CHILDREN
    return {"children": children}


# Layout and encoding

def layout(root, triangles, node_base, prim_base, root_index=0, prim_start=0, first_id=0):
    """Give every block its index, encode it, and return the memory image and statistics.

    Children of one block take consecutive indices in child order; a child whose
    target equals the previous child's target of the same kind is merged. The
    statistics also give the next free node and primitive block indices and ID.
    """
    memory = {}
    node_order = [root]
    root["index"] = root_index
    next_node = root_index + 1
    next_prim = prim_start
    primitive_id = first_id
    stats = {"node_blocks": 0, "prim_blocks": 0, "merged_nodes": 0, "merged_leaves": 0, "triangles": 0}

    position = 0
    while position < len(node_order):
        block = node_order[position]
        position += 1
        bases = {"node": None, "prim": None}
        previous = {"node": None, "prim": None}
        merged_mask = 0
        leaf_mask = 0
        for slot, child in enumerate(block["children"]):
            kind = child["kind"]
            target = child["target"]
            if kind == "prim":
                leaf_mask |= 1 << slot
            if previous[kind] is target:
                merged_mask |= 1 << slot
                stats["merged_nodes" if kind == "node" else "merged_leaves"] += 1
            elif kind == "node":
                target["index"] = next_node
                next_node += 1
                node_order.append(target)
            else:
                target["index"] = next_prim
                next_prim += 1
                target["base_id"] = primitive_id
                primitive_id += len(target["triangles"])
                memory.update(primitive_lines(target, triangles, prim_base))
                stats["prim_blocks"] += 1
                stats["triangles"] += len(target["triangles"])
            if bases[kind] is None:
                bases[kind] = target["index"]
            previous[kind] = target

        boxes = [child["box"] for child in block["children"]]
        boxes += [None] * (CHILDREN - len(boxes))
        node_box = union(box for box in boxes if box is not None)
        anchors, exponents, planes = quantize_node(node_box[0], node_box[1], boxes)
        block["node_box"] = node_box
        memory[(node_base + block["index"]) & 0xFFFFFFFF] = encode_node(
            anchors, exponents, planes, leaf_mask, merged_mask,
            bases["node"] or 0, bases["prim"] or 0)
        stats["node_blocks"] += 1
    stats.update(next_node=next_node, next_prim=next_prim, next_id=primitive_id)
    return memory, stats


def primitive_lines(target, triangles, prim_base):
    vertices = []
    corners = []
    for index in target["triangles"]:
        triangle_corners = []
        for vertex in triangles[index]:
            if vertex not in vertices:
                vertices.append(vertex)
            triangle_corners.append(vertices.index(vertex))
        corners.append(triangle_corners)
    assert len(vertices) <= BLOCK_VERTICES and len(corners) <= BLOCK_TRIANGLES
    bits = encode_primitive_block(target["base_id"], vertices, corners)
    address = (prim_base + 2 * target["index"]) & 0xFFFFFFFF
    return {address: bits & ((1 << 512) - 1), (address + 1) & 0xFFFFFFFF: bits >> 512}
