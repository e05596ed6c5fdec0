#!/usr/bin/env python3
"""Sequential reference model of the BVH engine: keys and boxes in, node set out.

The node set of a batch is fixed by its keys, so we build it with a plain
work list of climbers and pending slots in whatever order is convenient.
Boxes are IEEE 754 binary32 bit patterns and are never converted to floats.
"""

import argparse
import random
import struct
import sys
import traceback
from dataclasses import dataclass

KEY_BITS = 32
INDEX_BITS = 11
LEAVES = 256
SEGMENTS = 8
LEAF_FLAG = 0x8000
NULL_REF = 0xFFFF
QUIET_NAN = 0x7FC00000
SIGN = 0x80000000

# Inverted only to show that the self-test catches a wrong tie rule
tie_to_left = True


# Batch geometry

def index_bits(count):
    return max(INDEX_BITS, (count - 1).bit_length())


def augmented_keys(keys):
    bits = index_bits(len(keys))
    return [(key << bits) | index for index, key in enumerate(keys)]


def deltas(keys):
    """Return d(-1) .. d(n-1) as a list offset by one, so d(i) is edge[i + 1]."""
    width = KEY_BITS + index_bits(len(keys))
    augmented = augmented_keys(keys)
    edge = [0]
    for left, right in zip(augmented, augmented[1:]):
        edge.append(1 + width - (left ^ right).bit_length())
    edge.append(0)
    return edge


def parent_of(low, high, edge):
    """Parent node and side of a climber over [low, high]; None for the root."""
    outer_left = edge[low]
    outer_right = edge[high + 1]
    if outer_left == 0 and outer_right == 0:
        return None
    if outer_right > outer_left or (outer_right == outer_left and not tie_to_left):
        return high, "left"
    return low - 1, "right"


# Box union on binary32 bit patterns

def is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x007FFFFF) != 0


def order_key(bits):
    magnitude = bits & 0x7FFFFFFF
    return -magnitude - 1 if bits & SIGN else magnitude


def minimum_number(a, b):
    if is_nan(a) and is_nan(b):
        return QUIET_NAN
    if is_nan(a):
        return b
    if is_nan(b):
        return a
    return a if order_key(a) <= order_key(b) else b


def maximum_number(a, b):
    if is_nan(a) and is_nan(b):
        return QUIET_NAN
    if is_nan(a):
        return b
    if is_nan(b):
        return a
    return a if order_key(a) >= order_key(b) else b


def union_box(a, b):
    lower = [minimum_number(x, y) for x, y in zip(a[:3], b[:3])]
    upper = [maximum_number(x, y) for x, y in zip(a[3:], b[3:])]
    return tuple(lower + upper)


# Tree build

@dataclass(frozen=True)
class Node:
    index: int
    left: int
    right: int
    root: bool
    box: tuple
    low: int
    high: int


@dataclass
class Climber:
    reference: int
    low: int
    high: int
    box: tuple


def build(keys, boxes, shuffle_seed=None):
    """Return the node set as a dict from node index to Node."""
    count = len(keys)
    if count == 1:
        return {0: Node(0, LEAF_FLAG, NULL_REF, True, tuple(boxes[0]), 0, 0)}

    edge = deltas(keys)
    work = [Climber(LEAF_FLAG | i, i, i, tuple(boxes[i])) for i in range(count)]
    generator = random.Random(shuffle_seed) if shuffle_seed is not None else None
    pending = {}
    nodes = {}

    while work:
        if generator:
            climber = work.pop(generator.randrange(len(work)))
        else:
            climber = work.pop()
        found = parent_of(climber.low, climber.high, edge)
        if found is None:
            continue
        parent, side = found
        parked = pending.pop(parent, None)
        if parked is None:
            pending[parent] = (side, climber)
            continue
        other_side, other = parked
        if other_side == side:
            raise AssertionError(f"node {parent} reached twice from the {side}")
        left, right = (climber, other) if side == "left" else (other, climber)
        low, high = left.low, right.high
        root = edge[low] == 0 and edge[high + 1] == 0
        box = union_box(left.box, right.box)
        nodes[parent] = Node(parent, left.reference, right.reference, root, box, low, high)
        work.append(Climber(parent, low, high, box))

    if pending:
        raise AssertionError(f"slots still parked at the end: {sorted(pending)}")
    return nodes


def check_tree(nodes, count):
    """Raise unless the node set is one binary tree over all leaves."""
    if count == 1:
        return
    if sorted(nodes) != list(range(count - 1)):
        raise AssertionError("node indices are not 0 .. n-2")
    children = {}
    for node in nodes.values():
        if not node.low <= node.index < node.high:
            raise AssertionError(f"node {node.index} does not split its range")
        for reference in (node.left, node.right):
            if reference in children:
                raise AssertionError(f"reference {reference:#06x} has two parents")
            children[reference] = node.index
    roots = [node for node in nodes.values() if node.root]
    if len(roots) != 1 or (roots[0].low, roots[0].high) != (0, count - 1):
        raise AssertionError("there is not exactly one root over the whole batch")
    expected = {LEAF_FLAG | i for i in range(count)} | set(nodes) - {roots[0].index}
    if set(children) != expected:
        raise AssertionError("some leaf or node is not a child exactly once")


def depth(nodes, count):
    if count == 1:
        return 0
    root = next(node for node in nodes.values() if node.root)
    deepest = 0
    stack = [(root.index, 1)]
    while stack:
        index, level = stack.pop()
        deepest = max(deepest, level)
        for reference in (nodes[index].left, nodes[index].right):
            if not reference & LEAF_FLAG:
                stack.append((reference, level + 1))
    return deepest


def owner(reference, leaves):
    return (reference & 0x7FFF) // leaves


def crossing_levels(nodes, leaves):
    """Most segment crossings on any path from a leaf to the root."""
    parent = {}
    for node in nodes.values():
        parent[node.left] = node.index
        parent[node.right] = node.index
    most = 0
    for reference in parent:
        if not reference & LEAF_FLAG:
            continue
        crossings = 0
        child = reference
        while child in parent:
            up = parent[child]
            if owner(child, leaves) != up // leaves:
                crossings += 1
            child = up
        most = max(most, crossings)
    return most


# Beats and case files

def input_beat(key, identifier, box):
    beat = key | identifier << 32
    for position, word in enumerate(box):
        beat |= word << (64 + 32 * position)
    return beat


def output_beat(node):
    beat = node.index | node.left << 16 | node.right << 32 | int(node.root) << 48
    for position, word in enumerate(node.box):
        beat |= word << (64 + 32 * position)
    return beat


def read_case(path):
    keys, boxes = [], []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if not text:
                continue
            beat = int(text, 16)
            keys.append(beat & 0xFFFFFFFF)
            boxes.append(tuple((beat >> (64 + 32 * k)) & 0xFFFFFFFF for k in range(6)))
    return keys, boxes


def write_case(path, keys, boxes, header):
    with open(path, "w") as handle:
        for line in header:
            handle.write(f"// {line}\n")
        for index, (key, box) in enumerate(zip(keys, boxes)):
            handle.write(f"{input_beat(key, index, box):064x}\n")


# Boxes made from keys

def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def box_from_key(key):
    """Unit cell of a 32-bit Morton key (x on bits 2, 5, ..., y on 1, 4, ..., z on 0, 3, ...)."""
    coordinate = [0, 0, 0]
    for bit in range(KEY_BITS):
        axis = 2 - bit % 3
        if key >> bit & 1:
            coordinate[axis] |= 1 << (bit // 3)
    lower = [float_bits(float(c)) for c in coordinate]
    upper = [float_bits(float(c + 1)) for c in coordinate]
    return tuple(lower + upper)


def random_sorted_keys(count, seed):
    generator = random.Random(seed)
    return sorted(generator.getrandbits(KEY_BITS) for _ in range(count))


# Deepest crossing chain

def keys_from_deltas(target, count):
    """Smallest sorted keys whose deltas below 33 match target; None keeps the key."""
    keys = [0]
    for index in range(count - 1):
        value = target[index]
        key = keys[-1]
        if value is None:
            keys.append(key)
            continue
        bit = KEY_BITS - value
        if key >> bit & 1:
            raise ValueError(f"delta {value} at {index} cannot follow the keys before it")
        keys.append((key >> bit | 1) << bit)
    return keys


def deep_chain_keys(leaves=LEAVES, segments=SEGMENTS, boundary=SEGMENTS - 1):
    """Keys of a caterpillar whose spine crosses between two segments at every level.

    The core is a run of equal keys from leaf B-1 to leaf e (B = boundary * leaves),
    so its index bits put its top node at B-1 and its right part, which holds most
    of the boundary segment, crosses to it. Above the core, 32 key levels alternate
    between nodes e, e+1, ... in the boundary segment and B-2, B-3, ... in the
    segment before, with deltas 32, 31, ..., 1.
    """
    count = leaves * segments
    first = boundary * leaves
    spine = KEY_BITS // 2
    core_end = min(count, first + leaves) - 1 - spine
    if first < leaves or core_end < first or leaves < spine + 2:
        raise ValueError("the boundary leaves no room for the chain")

    target = [None] * (count - 1)
    for level in range(spine):
        target[core_end + level] = KEY_BITS - 2 * level
        target[first - 2 - level] = KEY_BITS - 1 - 2 * level
    keys = keys_from_deltas(target, count)

    edge = deltas(keys)
    for index, value in enumerate(target):
        if value is not None and edge[index + 1] != value:
            raise AssertionError(f"delta at {index} came out {edge[index + 1]}, not {value}")
    return keys


# Self-test

def leaf_boxes(count, generator=None):
    if generator is None:
        return [box_from_key(i) for i in range(count)]
    return [tuple(generator.getrandbits(32) for _ in range(6)) for _ in range(count)]


def shape(nodes):
    return {p: (n.left, n.right, n.root) for p, n in nodes.items()}


def test_worked_example():
    keys = [1, 2, 4, 5]
    assert deltas(keys)[1:-1] == [31, 30, 32]
    nodes = build(keys, leaf_boxes(4))
    assert shape(nodes) == {
        0: (0x8000, 0x8001, False),
        2: (0x8002, 0x8003, False),
        1: (0, 2, True),
    }


def test_one_leaf():
    box = (0x3F800000, 0x40000000, 0x40400000, 0x40800000, 0x40A00000, 0x40C00000)
    nodes = build([7], [box])
    assert list(nodes) == [0]
    beat = output_beat(nodes[0])
    assert beat & 0xFFFFFFFFFFFF == 0xFFFF_8000_0000
    assert beat >> 48 & 0xFFFF == 1
    assert beat >> 64 == input_beat(7, 0, box) >> 64


def test_two_and_three_leaves():
    assert shape(build([5, 5], leaf_boxes(2))) == {0: (0x8000, 0x8001, True)}
    assert deltas([0, 0, 1])[1:-1] == [43, 32]
    assert shape(build([0, 0, 1], leaf_boxes(3))) == {
        0: (0x8000, 0x8001, False),
        1: (0, 0x8002, True),
    }
    assert shape(build([0, 1, 1], leaf_boxes(3))) == {
        1: (0x8001, 0x8002, False),
        0: (0x8000, 1, True),
    }


def test_equal_keys():
    nodes = build([9] * 8, leaf_boxes(8))
    assert shape(nodes) == {
        0: (0x8000, 0x8001, False), 2: (0x8002, 0x8003, False),
        4: (0x8004, 0x8005, False), 6: (0x8006, 0x8007, False),
        1: (0, 2, False), 5: (4, 6, False), 3: (1, 5, True),
    }
    nodes = build([0x12345678] * 2048, leaf_boxes(2048))
    check_tree(nodes, 2048)
    assert depth(nodes, 2048) == 11


def test_tie_rule():
    # Keys 0, 1, 0 give d(0) = d(1) = 32, so leaf 1 must go to node 0
    assert deltas([0, 1, 0])[1:-1] == [32, 32]
    assert shape(build([0, 1, 0], leaf_boxes(3))) == {
        0: (0x8000, 0x8001, False),
        1: (0, 0x8002, True),
    }


def test_unsorted():
    generator = random.Random(11)
    for trial in range(200):
        count = generator.randrange(2, 300)
        keys = [generator.choice([0, 1, 2, generator.getrandbits(32)]) for _ in range(count)]
        nodes = build(keys, leaf_boxes(count))
        check_tree(nodes, count)


def test_order_free():
    generator = random.Random(5)
    for trial in range(20):
        count = generator.randrange(2, 600)
        keys = sorted(generator.getrandbits(generator.choice([4, 32])) for _ in range(count))
        boxes = leaf_boxes(count, generator)
        first = build(keys, boxes)
        check_tree(first, count)
        assert build(keys, boxes, shuffle_seed=trial) == first


def test_full_batches():
    for seed in range(3):
        keys = random_sorted_keys(2048, seed)
        nodes = build(keys, leaf_boxes(2048))
        check_tree(nodes, 2048)
        assert depth(nodes, 2048) <= 43
        edge = deltas(keys)
        assert all(1 <= d <= 43 for d in edge[1:-1])


def test_boxes():
    plus_zero, minus_zero = 0x00000000, 0x80000000
    one, minus_one = 0x3F800000, 0xBF800000
    quiet, signaling, negative_nan = 0x7FC00001, 0x7F800001, 0xFFC00000
    tiny, small, minus_tiny, largest_subnormal, least_normal = 1, 2, 0x80000001, 0x007FFFFF, 0x00800000

    assert minimum_number(quiet, one) == one and minimum_number(one, quiet) == one
    assert maximum_number(signaling, minus_one) == minus_one
    assert minimum_number(quiet, negative_nan) == QUIET_NAN
    assert maximum_number(signaling, quiet) == QUIET_NAN
    assert minimum_number(plus_zero, minus_zero) == minus_zero
    assert minimum_number(minus_zero, plus_zero) == minus_zero
    assert maximum_number(minus_zero, plus_zero) == plus_zero
    assert maximum_number(plus_zero, minus_zero) == plus_zero
    assert minimum_number(tiny, small) == tiny
    assert minimum_number(minus_tiny, plus_zero) == minus_tiny
    assert minimum_number(minus_tiny, minus_zero) == minus_tiny
    assert maximum_number(largest_subnormal, least_normal) == least_normal
    assert maximum_number(tiny, plus_zero) == tiny

    # NaN in a leaf box loses to the sibling, and boxes pass bit for bit
    left = (quiet, minus_zero, tiny, one, plus_zero, quiet)
    right = (one, plus_zero, small, signaling, minus_zero, negative_nan)
    nodes = build([3, 4], [left, right])
    assert nodes[0].box == (one, minus_zero, tiny, one, plus_zero, QUIET_NAN)


def test_deep_chain():
    keys = deep_chain_keys()
    assert keys == sorted(keys)
    nodes = build(keys, [box_from_key(k) for k in keys])
    check_tree(nodes, len(keys))
    assert crossing_levels(nodes, LEAVES) == 33


SELF_TESTS = [
    test_worked_example,
    test_one_leaf,
    test_two_and_three_leaves,
    test_equal_keys,
    test_tie_rule,
    test_unsorted,
    test_order_free,
    test_full_batches,
    test_boxes,
    test_deep_chain,
]


def self_test():
    passed = failed = 0
    for test in SELF_TESTS:
        try:
            test()
        except AssertionError as error:
            failed += 1
            frame = traceback.extract_tb(error.__traceback__)[-1]
            print(f"FAIL {test.__name__}: line {frame.lineno}: {frame.line} {error}")
        else:
            passed += 1
            print(f"ok   {test.__name__}")
    print(f"{passed} passed, {failed} failed")
    return failed == 0


# Command line

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", nargs="?", help="case file, one s_axis beat in hex a line")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--tie-to-right", action="store_true",
                        help="invert the tie rule (the self-test must then fail)")
    parser.add_argument("--deep-chain", metavar="FILE", help="write the deepest crossing chain case")
    parser.add_argument("--boundary", type=int, default=SEGMENTS - 1,
                        help="segment after the boundary that the chain straddles")
    arguments = parser.parse_args()

    global tie_to_left
    tie_to_left = not arguments.tie_to_right

    if arguments.self_test:
        return 0 if self_test() else 1

    if arguments.deep_chain:
        keys = deep_chain_keys(boundary=arguments.boundary)
        boxes = [box_from_key(k) for k in keys]
        nodes = build(keys, boxes)
        check_tree(nodes, len(keys))
        header = [
            f"Generated by model/bvh_reference.py --deep-chain --boundary {arguments.boundary}, do not edit",
            "Deepest crossing chain: one s_axis_tdata beat a line, TLAST on the last",
            f"{len(keys)} leaves, depth {depth(nodes, len(keys))}, "
            f"{crossing_levels(nodes, LEAVES)} crossing levels",
        ]
        write_case(arguments.deep_chain, keys, boxes, header)
        print(f"wrote {arguments.deep_chain}: {header[2]}")
        return 0

    if not arguments.case:
        parser.error("give a case file, --self-test or --deep-chain")
    keys, boxes = read_case(arguments.case)
    if not keys:
        parser.error(f"{arguments.case} holds no beat")
    nodes = build(keys, boxes)
    check_tree(nodes, len(keys))
    for index in sorted(nodes):
        print(f"{output_beat(nodes[index]):064x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
