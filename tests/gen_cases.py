#!/usr/bin/env python3
"""Writes the case folders under tests/cases and tests/own_cases from the reference model."""

import argparse
import math
import random
import sys
from dataclasses import dataclass, field
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import tpk_model as tpk  # noqa: E402

GENERATOR = "tests/gen_cases.py"
LEAF_ID_MASK = (1 << 27) - 1

POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
QUIET_NAN = 0x7FC00000
FLOAT_MAX = 0x7F7FFFFF
ONE = 0x3F800000


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


@dataclass
class LeafBeats:
    vertex: list
    triangle: list


@dataclass
class Case:
    name: str
    configs: list
    leaves: list = field(default_factory=list)
    checks: list = field(default_factory=list)


def tagged(seed, low_bits, tag, depth):
    """A configuration whose format bits 7:2 carry tag.

    The tag's lowest bit is format bit 2, which turns merging off, so the
    cases that check merging use even tags.
    """
    return tpk.Config(seed, (tag & 0x3F) << 2 | low_bits, depth)


# Leaf building

def junk_record(rng):
    patterns = [QUIET_NAN, POSITIVE_INFINITY, rng.getrandbits(32)]
    return (rng.choice(patterns), rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(24))


def build_leaf(leaf_id, box_min, box_reciprocal, records, triangles, rng=None,
               vertex_beats=None, triangle_beats=None, vertex_leaf_ids=None,
               triangle_leaf_ids=None, later_box=None):
    """Beats of one leaf.

    records holds (x, y, z, id) tuples or None for an invalid slot, in slot
    order. triangles holds (a, b, c, flags) tuples or None. With rng, invalid
    slots carry random contents.
    """
    box = tpk.box_word(box_min, box_reciprocal)
    vertex_count = vertex_beats or max(1, math.ceil(len(records) / 4))
    triangle_count = triangle_beats or max(1, math.ceil(len(triangles) / 3))

    vertex = []
    for beat in range(vertex_count):
        chunk = (list(records[4 * beat:4 * beat + 4]) + [None] * 4)[:4]
        valid = sum(1 << index for index, record in enumerate(chunk) if record is not None)
        if rng is not None:
            chunk = [record or junk_record(rng) for record in chunk]
        leaf = vertex_leaf_ids[beat] if vertex_leaf_ids else leaf_id
        data = tpk.vertex_beat(chunk, valid, beat == vertex_count - 1, leaf)
        vertex.append((box if beat == 0 or later_box is None else later_box, data))

    triangle = []
    for beat in range(triangle_count):
        chunk = (list(triangles[3 * beat:3 * beat + 3]) + [None] * 3)[:3]
        valid = sum(1 << index for index, entry in enumerate(chunk) if entry is not None)
        if rng is not None:
            chunk = [entry or (rng.getrandbits(24), rng.getrandbits(24), rng.getrandbits(24),
                               rng.getrandbits(3)) for entry in chunk]
        leaf = triangle_leaf_ids[beat] if triangle_leaf_ids else leaf_id
        triangle.append(tpk.triangle_beat(chunk, valid, beat == triangle_count - 1, leaf))
    return LeafBeats(vertex, triangle)


def unique_ids(rng, count):
    return rng.sample(range(1 << 24), count)


def rotate(entry, turns):
    turns %= 3
    return entry[turns:] + entry[:turns]


def point(x, y, z):
    return (tpk.f32(x), tpk.f32(y), tpk.f32(z))


def code_point(code):
    """Position whose code is code under box minimum 0 and reciprocal 1."""
    return point(code & 0xFFFF, code >> 16 & 0xFFFF, code >> 32 & 0xFFFF)


UNIT_MIN = (POSITIVE_ZERO,) * 3
UNIT_RECIPROCAL = (ONE,) * 3


def strip_triangles(sequence):
    """Triangles of a strip over a vertex sequence, winding kept."""
    triangles = []
    for number in range(len(sequence) - 2):
        a, b, c = sequence[number:number + 3]
        triangles.append((a, b, c) if number % 2 == 0 else (b, a, c))
    return triangles


def strip_grid(columns):
    """Two rows of vertices, numbered column by column, and the strip over them."""
    grid = [(column, row) for column in range(columns) for row in range(2)]
    return grid, strip_triangles(list(range(len(grid))))


def block_grid(columns, rows):
    grid = [(column, row) for row in range(rows) for column in range(columns)]
    triangles = []
    for row in range(rows - 1):
        for column in range(columns - 1):
            v00 = row * columns + column
            v10, v01, v11 = v00 + 1, v00 + columns, v00 + columns + 1
            triangles += [(v00, v10, v11), (v00, v11, v01)]
    return grid, triangles


def embed(rng, grid, scale, bump, flat_axis=None):
    """World positions of a grid patch, as float triples."""
    origin = [rng.uniform(-500.0, 500.0) for _ in range(3)]
    across = [rng.uniform(-1.0, 1.0) * scale for _ in range(3)]
    down = [rng.uniform(-1.0, 1.0) * scale for _ in range(3)]
    positions = []
    for column, row in grid:
        position = [origin[axis] + column * across[axis] + row * down[axis]
                    + rng.uniform(-bump, bump) * scale for axis in range(3)]
        if flat_axis is not None:
            position[flat_axis] = origin[flat_axis]
        positions.append(tuple(position))
    return positions


def fitted_box(rng, points, span, power_of_two=False):
    """Box minimum and reciprocal that put the points within about span codes."""
    minimum, reciprocal = [], []
    for axis in range(3):
        values = [tpk.f32_float(p[axis]) for p in points]
        low, high = min(values), max(values)
        extent = high - low
        scale = span / extent if extent > 0 else rng.choice([1.0, 3.0, 1024.0])
        if power_of_two:
            scale = 2.0 ** math.floor(math.log2(scale))
            grid_min = math.floor(low * scale - rng.randrange(0, 3000)) / scale
            minimum.append(tpk.f32(grid_min))
        else:
            offset = rng.uniform(0.0, 3000.0) / scale + abs(low) * 1e-6
            minimum.append(tpk.f32(low - offset))
        reciprocal.append(tpk.f32(scale))
    return tuple(minimum), tuple(reciprocal)


def records_for(rng, points, duplicates, invalid=0):
    """Records of the points plus duplicate positions under new ids, shuffled.

    Returns the slot list and, for each point, the ids that carry it.
    """
    ids = unique_ids(rng, len(points) + duplicates)
    carriers = [[ids[index]] for index in range(len(points))]
    entries = [(points[index], ids[index]) for index in range(len(points))]
    for extra in range(duplicates):
        source = rng.randrange(len(points))
        ident = ids[len(points) + extra]
        carriers[source].append(ident)
        entries.append((points[source], ident))
    rng.shuffle(entries)
    slots = [(p[0], p[1], p[2], ident) for p, ident in entries]
    for _ in range(invalid):
        slots.insert(rng.randrange(len(slots) + 1), None)
    return slots, carriers


def triangles_for(rng, triangles, carriers, shuffle=False):
    result = []
    for triangle in triangles:
        ids = rotate(tuple(rng.choice(carriers[vertex]) for vertex in triangle), rng.randrange(3))
        result.append(ids + (rng.getrandbits(3),))
    if shuffle:
        rng.shuffle(result)
    return result


def covering_triangles(rng, slots):
    """Twelve triangles that use every one of the given slots."""
    order = rng.sample(slots, len(slots))
    triangles = [tuple(order[i:i + 3]) for i in range(0, len(order) - 2, 3)]
    leftover = order[len(triangles) * 3:]
    if leftover:
        triangles.append(tuple(leftover) + tuple(rng.sample(order[:-len(leftover)], 3 - len(leftover))))
    while len(triangles) < 12:
        triangles.append(tuple(rng.sample(order, 3)))
    return triangles[:12]


def patch_leaf(rng, leaf_id, columns=7, duplicates=2, triangle_count=12, span=None,
               power_of_two=None, flat_axis=None, shuffle=None, junk=False, shape="strip"):
    """An ordinary leaf from a small mesh patch."""
    if shape == "strip":
        grid, triangles = strip_grid(columns)
    elif shape == "pair":
        grid, triangles = strip_grid(columns)
        grid += [(column + columns + 1, row) for column, row in grid]
        triangles += [tuple(v + 2 * columns for v in t) for t in triangles]
    else:
        grid, triangles = block_grid(*columns)
    triangles = triangles[:triangle_count]
    used = sorted({vertex for triangle in triangles for vertex in triangle})
    renumber = {vertex: index for index, vertex in enumerate(used)}
    grid = [grid[vertex] for vertex in used]
    triangles = [tuple(renumber[v] for v in triangle) for triangle in triangles]

    positions = embed(rng, grid, rng.uniform(0.01, 40.0), rng.choice([0.0, 0.05, 0.3]), flat_axis)
    points = [point(*p) for p in positions]
    span = span if span is not None else rng.uniform(200.0, 4000.0)
    power_of_two = rng.random() < 0.5 if power_of_two is None else power_of_two
    box_min, box_reciprocal = fitted_box(rng, points, span, power_of_two)
    duplicates = min(duplicates, 16 - len(points))
    slots, carriers = records_for(rng, points, duplicates)
    shuffle = rng.random() < 0.3 if shuffle is None else shuffle
    entries = triangles_for(rng, triangles, carriers, shuffle=shuffle)
    return build_leaf(leaf_id, box_min, box_reciprocal, slots, entries,
                      rng=rng if junk else None)


def ordered(pattern):
    """Binary32 pattern as an integer in the order of the values."""
    return -(pattern & 0x7FFFFFFF) if pattern >> 31 else pattern


def from_ordered(number):
    return (-number) | 1 << 31 if number < 0 else number


def scaled_difference(x, minimum, reciprocal):
    """The exact product that the quantizer rounds, for bit patterns."""
    difference = tpk.f32_value(x) - tpk.f32_value(minimum)
    if difference <= 0:
        return 0
    return tpk.truncate_f32(difference) * tpk.f32_value(reciprocal)


def rounding_coordinate(minimum, reciprocal, code, above):
    """The last binary32 coordinate whose product is below code + 1/2, or the next one."""
    tie = code + Fraction(1, 2)
    guess = tpk.f32_value(minimum) + tie / tpk.f32_value(reciprocal)
    number = ordered(tpk.f32(float(guess)))
    while scaled_difference(from_ordered(number), minimum, reciprocal) >= tie:
        number -= 1
    while scaled_difference(from_ordered(number + 1), minimum, reciprocal) < tie:
        number += 1
    return from_ordered(number + 1 if above else number)


def rounding_leaf(rng, leaf_id):
    """Sixteen records whose every product lies next to a rounding point.

    Each coordinate is the last binary32 below code + 1/2 or the first at or
    above it, for a random code, under a random box, so every lane and axis
    rounds products that differ from a tie in their lowest bits.
    """
    minimum, reciprocal = [], []
    for _ in range(3):
        scale = tpk.f32(2.0 ** rng.randrange(-8, 12) * rng.uniform(1.0, 2.0))
        reciprocal.append(scale)
        minimum.append(tpk.f32(rng.uniform(-0.5, 0.5) * 65535.0 / tpk.f32_float(scale)))
    points = []
    for _ in range(16):
        coordinates = []
        for axis in range(3):
            code = rng.randrange(32768, 65535) if rng.random() < 0.6 else rng.randrange(0, 65535)
            coordinates.append(rounding_coordinate(minimum[axis], reciprocal[axis], code, rng.random() < 0.5))
        points.append(tuple(coordinates))
    ids = unique_ids(rng, 16)
    slots = [p + (ident,) for p, ident in zip(points, ids)]
    triangles = [tuple(ids[v] for v in triangle) + (rng.getrandbits(3),)
                 for triangle in covering_triangles(rng, list(range(16)))]
    return build_leaf(leaf_id, tuple(minimum), tuple(reciprocal), slots, triangles)


def spread_leaf(rng, leaf_id, triangle_count=12, vertex_count=16, connectivity=None,
                axis_spans=(65535, 65535, 65535), duplicates=0, outside=0.0):
    """A leaf whose vertices are spread over the whole box, so deltas are wide."""
    box_min, box_reciprocal, codes_to_point = random_box(rng)
    vertex_count = max(3, min(16 - duplicates, vertex_count))
    points = []
    for _ in range(vertex_count):
        fractions = []
        for axis in range(3):
            low = (65535 - axis_spans[axis]) * rng.random()
            position = low + rng.random() * axis_spans[axis]
            if rng.random() < outside:
                position = rng.choice([-5000.0, 70000.0])
            fractions.append(position)
        points.append(codes_to_point(fractions))

    connectivity = connectivity or rng.choice(["strip", "random", "grid"])
    if connectivity == "strip":
        half = vertex_count // 2
        triangles = (strip_triangles(list(range(half)))
                     + strip_triangles(list(range(half, vertex_count))))
    elif connectivity == "grid":
        _, triangles = block_grid(4, 4)
        triangles = [t for t in triangles if max(t) < vertex_count]
        triangles = sorted(rng.sample(triangles, min(len(triangles), triangle_count)))
    else:
        order = rng.sample(range(vertex_count), vertex_count)
        triangles = [tuple(order[i:i + 3]) for i in range(0, vertex_count - 2, 3)]
    while len(triangles) < triangle_count:
        triangles.append(tuple(rng.sample(range(vertex_count), 3)))
    triangles = triangles[:triangle_count]
    slots, carriers = records_for(rng, points, duplicates)
    entries = triangles_for(rng, triangles, carriers, shuffle=connectivity == "random")
    return build_leaf(leaf_id, box_min, box_reciprocal, slots, entries)


def random_box(rng):
    """A box and a map from code-space positions to binary32 points inside it."""
    kind = rng.choice(["power", "any"])
    minimum, reciprocal = [], []
    for _ in range(3):
        if kind == "power":
            scale = 2.0 ** rng.randrange(-8, 12)
            low = math.floor(rng.uniform(-2000.0, 2000.0) * scale) / scale
        else:
            scale = rng.uniform(0.01, 3000.0)
            low = rng.uniform(-2000.0, 2000.0)
        minimum.append(tpk.f32(low))
        reciprocal.append(tpk.f32(scale))
    minimum_values = [tpk.f32_float(v) for v in minimum]
    scales = [tpk.f32_float(v) for v in reciprocal]

    def codes_to_point(fractions):
        return point(*(minimum_values[axis] + fractions[axis] / scales[axis] for axis in range(3)))

    return tuple(minimum), tuple(reciprocal), codes_to_point


def dedup_leaf(rng, leaf_id, pool_size=5, record_count=16, triangle_count=12):
    """Records drawn from a small pool of positions, so many repeat."""
    pool = [code_point(rng.getrandbits(48) & 0x00FF00FF00FF) for _ in range(pool_size)]
    ids = unique_ids(rng, record_count)
    slots = [pool[rng.randrange(pool_size)] + (ids[index],) for index in range(record_count)]
    entries = [tuple(rng.sample(ids, 3)) + (rng.getrandbits(3),) for _ in range(triangle_count)]
    return build_leaf(leaf_id, UNIT_MIN, UNIT_RECIPROCAL, slots, entries)


def bank_code(rng, seed, bank, taken):
    """A code whose dedup address is new to taken and lies in the given bank under seed."""
    while True:
        word = rng.getrandbits(48)
        # the bank is the low three address bits, a plain XOR of word bits
        word ^= (tpk.hash_address(tpk.hash_preimage(word, seed), seed) ^ bank) & 7
        code = tpk.hash_preimage(word, seed)
        address = tpk.hash_address(code, seed)
        if address & 7 == bank and address not in taken:
            taken.add(address)
            return code


def crowded_leaf(rng, leaf_id, seed, bank, requests):
    """Four beats whose requests go to one dedup bank under seed.

    Each beat makes one of the given numbers of requests there, from lanes
    picked at random. Beat 0 writes new codes, and later beats read back
    codes of earlier beats, those not yet read first, or now and then write
    a new one, so that a write that goes missing is read in vain. The other
    lanes copy a code of their own beat, take a code of another bank or stay
    empty. Every record is used by a triangle, so a merge that goes missing
    changes the block.
    """
    taken = set()
    unread = []
    written = []
    codes = []
    for beat in range(4):
        lanes = rng.sample(range(4), rng.choice(requests))
        row = []
        for lane in range(4):
            present = [c for c in row if c is not None]
            pick = rng.random()
            if lane in lanes:
                choices = [c for c in unread if c not in row] or [c for c in written if c not in row]
                if choices and (beat == 3 or pick < 0.75):
                    code = rng.choice(choices)
                    if code in unread:
                        unread.remove(code)
                else:
                    code = bank_code(rng, seed, bank, taken)
                    written.append(code)
                    if beat < 3:
                        unread.append(code)
            elif present and pick < 0.4:
                code = rng.choice(present)
            elif pick < 0.8 or beat == 0:
                code = bank_code(rng, seed, rng.choice([b for b in range(8) if b != bank]), taken)
            else:
                code = None
            row.append(code)
        codes += row
    ids = unique_ids(rng, 16)
    slots = [None if code is None else code_point(code) + (ids[index],) for index, code in enumerate(codes)]
    used = [index for index, code in enumerate(codes) if code is not None]
    triangles = [tuple(ids[v] for v in triangle) + (rng.getrandbits(3),)
                 for triangle in covering_triangles(rng, used)]
    return build_leaf(leaf_id, UNIT_MIN, UNIT_RECIPROCAL, slots, triangles)


def codes_leaf(leaf_id, codes, triangles=None, rng=None):
    """A leaf with the given codes under the unit box, one record each, ids from 1."""
    slots = [code_point(code) + (index + 1,) for index, code in enumerate(codes)]
    if triangles is None:
        count = len(codes)
        triangles = [(index % count, (index + 1) % count, (index + 2) % count)
                     for index in range(min(12, count))]
    entries = [(a + 1, b + 1, c + 1, (a + 2 * b + 4 * c) & 7) for a, b, c in triangles]
    return build_leaf(leaf_id, UNIT_MIN, UNIT_RECIPROCAL, slots, entries, rng=rng)


# Cases

def workload_case():
    rng = random.Random(0x5701)
    case = Case("workload", [tpk.RESET_CONFIG])
    for number in range(256):
        leaf_id = (0x0100000 + number) & LEAF_ID_MASK
        kind = number % 4
        if kind == 3:
            leaf = patch_leaf(rng, leaf_id, columns=4, duplicates=0, shape="pair")
        else:
            leaf = patch_leaf(rng, leaf_id, columns=7, duplicates=2,
                              flat_axis=2 if kind == 1 and number % 8 == 1 else None)
        case.leaves.append(leaf)

    def steady(results):
        for packed, beats in zip(results[0], case.leaves):
            require(len(beats.vertex) == 4 and len(beats.triangle) == 4, "a leaf is not 4 + 4 beats")
            require(len(packed.blocks) == 1 and not packed.splits and not packed.causes,
                    "a workload leaf does not fit in one block")
            require(len(packed.codes) == 16 and len(packed.order) == 12, "a leaf is not 16 + 12")
        repeated = sum(any(e == "merge" for e in p.events.values()) for p in results[0])
        require(repeated >= len(case.leaves) // 2, "too few leaves with repeated positions")
    case.checks.append(steady)
    return case


def splits_case():
    rng = random.Random(0x5702)
    configs = []
    for number, low_bits in enumerate([0, 1, 2, 3]):
        configs.append(tagged(rng.getrandbits(32), low_bits, 0x10 + number, 0))
    for number, (low_bits, depth) in enumerate([(0, 1), (1, 2), (2, 3), (3, 4)]):
        configs.append(tagged(rng.getrandbits(32), low_bits, 0x20 + number, depth))
    case = Case("splits", configs)

    leaf_id = 0x0200000
    for number in range(132):
        triangle_count = [12, 11, 10, 9, 8, 12][number % 6] if number % 4 else 1 + number // 4 % 12
        spans = (65535, 65535, 65535)
        if number % 5 == 1:
            spans = [rng.randrange(30000, 50000) for _ in range(3)]
            spans[number % 3] = 65535
        case.leaves.append(spread_leaf(rng, leaf_id + number, triangle_count,
                                       axis_spans=tuple(spans),
                                       outside=0.3 if number % 7 == 3 else 0.0))

    # equal extents on x and y, equal keys at the median
    leaf_id += 200
    for number in range(6):
        codes = []
        for vertex in range(16):
            x = rng.choice((0, 65535))
            y = rng.choice((0, 65535))
            codes.append(x | y << 16 | rng.randrange(65536) << 32)
        triangles = [(index, 12 + index % 4, (index * 7 + 3) % 16) for index in range(12)]
        case.leaves.append(codes_leaf(leaf_id + number, codes, triangles, rng))

    def coverage(results):
        for config, packed_list in zip(case.configs, results):
            kinds = {split.kind for packed in packed_list for split in packed.splits}
            expected = "order" if config.depth == 0 else "median"
            require(kinds == {expected}, f"config {config} split kinds {kinds}")
        median = [split for packed_list in results for packed in packed_list
                  for split in packed.splits if split.kind == "median"]
        require({split.axis for split in median} == {0, 1, 2}, "median splits miss an axis")
        require(any(split.key_tie for split in median), "no median split with equal keys")
        counts = {len(packed.order) for packed_list in results for packed in packed_list}
        require(set(range(1, 13)) <= counts, "leaves do not cover one to twelve triangles")
    case.checks.append(coverage)
    return case


def seed_word(seed):
    return (seed & 0xFFFF) << 32 | (seed & 0xFFFFFFFF)


def dedup_case():
    rng = random.Random(0x5703)
    seeds = [0x00000000, 0xC0FFEE42]
    case = Case("dedup", [tagged(seeds[0], 0, 0x0C, 4), tagged(seeds[1], 0, 0x02, 4)])
    leaf_id = 0x0300000
    add = case.leaves.append

    def pool(count):
        return [rng.getrandbits(48) & 0x0FFF0FFF0FFF for _ in range(count)]

    # same beat, across beats
    base = pool(16)
    same_beat = list(base)
    same_beat[1] = same_beat[3] = same_beat[0]
    add(codes_leaf(leaf_id, same_beat))
    across = list(base)
    across[6] = across[11] = across[15] = across[1]
    add(codes_leaf(leaf_id + 1, across))
    add(codes_leaf(leaf_id + 2, across))
    add(codes_leaf(leaf_id + 3, across[::-1]))

    # collisions: equal address and signature, different codes
    number = 10
    for seed, word in [(seeds[0], 0), (seeds[1], 0), (seeds[0], rng.getrandbits(48)),
                       (seeds[1], rng.getrandbits(48))]:
        anchor = tpk.hash_preimage(word, seed)
        pair = tpk.hash_preimage(word ^ 0x801, seed)
        for order in ([anchor, pair, pair, anchor], [pair, anchor, anchor, pair],
                      [anchor, pair] * 4 + pool(4)):
            add(codes_leaf(leaf_id + number, order))
            number += 1

    # equal address, different signature
    for anchor in pool(3):
        others = [anchor ^ (k | k << 11) for k in (0x155, 0x2AA, 0x7FF)]
        add(codes_leaf(leaf_id + number, [anchor, others[0], others[0], anchor,
                                          others[1], others[2], others[1], others[2]]))
        number += 1

    # four records of one beat in one bank
    for anchor in pool(3):
        add(codes_leaf(leaf_id + number, [anchor] * 4 + pool(4)))
        add(codes_leaf(leaf_id + number + 1,
                       [anchor ^ (k | k << 11) for k in (0, 0x10, 0x20, 0x30)] + pool(4)))
        add(codes_leaf(leaf_id + number + 2, [anchor ^ (k << 3) for k in range(4)] * 2))
        number += 3

    # many repeats of one position
    for anchor in pool(3):
        codes = [anchor] * 13 + pool(3)
        rng.shuffle(codes)
        add(codes_leaf(leaf_id + number, codes))
        add(codes_leaf(leaf_id + number + 1, [anchor] * 16))
        number += 2

    # back to back with equal positions, then random pools
    for _ in range(4):
        codes = pool(12)
        for _ in range(3):
            add(codes_leaf(leaf_id + number, codes))
            number += 1
    for _ in range(60):
        add(dedup_leaf(rng, leaf_id + number, pool_size=rng.randrange(2, 9)))
        number += 1

    # Leaves that crowd one bank, every bank in turn under each seed. Two
    # leaves in a row that send four requests a beat fill a queue to its
    # top. Leaves of two to three requests a beat then take turns between
    # two banks, so that each queue drains part of the way during the other
    # bank's leaf and is met at the levels between.
    for seed in seeds:
        for pair in range(0, 8, 2):
            for bank in (pair, pair, pair + 1, pair + 1):
                add(crowded_leaf(rng, leaf_id + number, seed, bank, [4]))
                number += 1
            for turn in range(12):
                add(crowded_leaf(rng, leaf_id + number, seed, pair + turn % 2, [2, 3]))
                number += 1

    def coverage(results):
        for packed_list in results:
            events = {e for packed in packed_list for e in packed.events.values()}
            require(events == {"write", "merge", "signature", "collision"}, f"events {events}")
        first, second = results
        differ = sum([b & ~(0xFF << 29) for b in one.blocks] != [b & ~(0xFF << 29) for b in two.blocks]
                     for one, two in zip(first, second))
        require(differ > 0, "the seed changed no block")
        for config, packed_list in zip(case.configs, results):
            crowded = [0] * 8
            for packed in packed_list:
                for beat in range(4):
                    row = {packed.codes[s] for s in range(4 * beat, 4 * beat + 4) if s in packed.codes}
                    banks = {tpk.hash_address(code, config.seed) & 7 for code in row}
                    if len(row) == 4 and len(banks) == 1:
                        crowded[banks.pop()] += 1
            require(min(crowded) >= 8, f"beats of four codes in one bank under {config}: {crowded}")
    case.checks.append(coverage)
    return case


def malformed_case():
    rng = random.Random(0x5704)
    case = Case("malformed", [tagged(0x1234ABCD, 0, 0x04, 4), tagged(0x0BADF00D, 3, 0x06, 0)])
    leaf_id = 0x0400000
    number = 0

    def good():
        nonlocal number
        number += 1
        return patch_leaf(rng, leaf_id + number, columns=rng.randrange(3, 8),
                          duplicates=rng.randrange(3), junk=rng.random() < 0.5)

    def base(**changes):
        """A small good leaf, with a few fields replaced."""
        nonlocal number
        number += 1
        ids = unique_ids(rng, 6)
        points = [code_point(rng.getrandbits(48) & 0x03FF03FF03FF) for _ in range(6)]
        spec = dict(leaf_id=leaf_id + number, box_min=UNIT_MIN, box_reciprocal=UNIT_RECIPROCAL,
                    records=[p + (ident,) for p, ident in zip(points, ids)],
                    triangles=[(ids[0], ids[1], ids[2], 1), (ids[2], ids[1], ids[3], 2),
                               (ids[3], ids[4], ids[5], 3)])
        spec.update(changes)
        extra = {key: spec.pop(key) for key in list(spec) if key not in
                 ("leaf_id", "box_min", "box_reciprocal", "records", "triangles")}
        return spec, ids, extra

    def make(spec, extra):
        return build_leaf(spec["leaf_id"], spec["box_min"], spec["box_reciprocal"],
                          spec["records"], spec["triangles"], **extra)

    bad = []

    # more than four vertex beats; dropped beats hold ordinary records
    for beats in (5, 6):
        spec, ids, extra = base()
        records = spec["records"] + [None] * (16 - len(spec["records"]))
        records += [code_point(7) + (ids[0],)] * 4 * (beats - 4)
        spec["records"] = records
        bad.append(make(spec, extra))
    spec, ids, extra = base(vertex_beats=5)
    bad.append(make(spec, extra))

    # more than four triangle beats; dropped beats name known ids
    for beats in (5, 7):
        spec, ids, extra = base()
        triangles = spec["triangles"] + [None] * (12 - len(spec["triangles"]))
        triangles += [(ids[0], ids[1], ids[2], 0)] * 3 * (beats - 4)
        spec["triangles"] = triangles
        bad.append(make(spec, extra))

    # unknown id, and an id held only by an invalid record
    spec, ids, extra = base()
    spec["triangles"][1] = (ids[2], 0xABCDEF, ids[3], 0)
    bad.append(make(spec, extra))
    spec, ids, extra = base()
    spec["records"] = spec["records"][:5] + [None]
    extra["rng"] = None
    leaf = make(spec, extra)
    hidden = tpk.vertex_beat([spec["records"][4], code_point(9) + (ids[5],), None, None],
                             0b0001, True, spec["leaf_id"])
    leaf.vertex[1] = (leaf.vertex[1][0], hidden)
    bad.append(leaf)

    # coordinates and box minima that are not finite
    for slot, axis, value in [(0, 0, QUIET_NAN), (3, 1, POSITIVE_INFINITY), (5, 2, NEGATIVE_INFINITY),
                              (4, 0, 0xFF812345)]:
        spec, ids, extra = base()
        record = list(spec["records"][slot])
        record[axis] = value
        spec["records"][slot] = tuple(record)
        bad.append(make(spec, extra))
    for axis, value in [(0, QUIET_NAN), (2, POSITIVE_INFINITY), (1, NEGATIVE_INFINITY)]:
        minimum = list(UNIT_MIN)
        minimum[axis] = value
        spec, ids, extra = base(box_min=tuple(minimum))
        bad.append(make(spec, extra))

    # reciprocals
    for axis, value in [(0, QUIET_NAN), (1, tpk.f32(-1.0)), (2, NEGATIVE_INFINITY),
                        (0, 0xFFC00001), (1, 0x80800000)]:
        reciprocal = list(UNIT_RECIPROCAL)
        reciprocal[axis] = value
        spec, ids, extra = base(box_reciprocal=tuple(reciprocal))
        bad.append(make(spec, extra))

    # leaf id of a triangle beat
    for beat_count, wrong_beat, flip in [(1, 0, 1), (3, 2, 1 << 26), (4, 1, 0x5A5A5A5)]:
        spec, ids, extra = base()
        spec["triangles"] = (spec["triangles"] * 4)[:3 * beat_count]
        leaf_ids = [spec["leaf_id"]] * beat_count
        leaf_ids[wrong_beat] ^= flip
        extra["triangle_leaf_ids"] = leaf_ids
        bad.append(make(spec, extra))

    # no valid triangle
    for beat_count in (1, 3):
        spec, ids, extra = base(triangles=[None] * (3 * beat_count), rng=rng)
        bad.append(make(spec, extra))

    # several causes together
    spec, ids, extra = base(vertex_beats=5, triangle_beats=6)
    bad.append(make(spec, extra))
    spec, ids, extra = base(box_min=(QUIET_NAN, 0, 0))
    spec["triangles"][0] = (0xFFFFFF, ids[1], ids[2], 0)
    bad.append(make(spec, extra))
    spec, ids, extra = base(box_reciprocal=(ONE, NEGATIVE_INFINITY, ONE))
    spec["records"][2] = (POSITIVE_INFINITY,) + spec["records"][2][1:]
    extra["triangle_leaf_ids"] = [spec["leaf_id"] ^ 1]
    bad.append(make(spec, extra))
    spec, ids, extra = base(triangles=[None, None], box_reciprocal=(QUIET_NAN, ONE, ONE),
                            triangle_leaf_ids=[0])
    bad.append(make(spec, extra))
    spec, ids, extra = base(vertex_beats=6, box_reciprocal=(ONE, ONE, tpk.f32(-2.0)))
    spec["triangles"][2] = (ids[3], ids[4], 0x000001, 0)
    extra["triangle_leaf_ids"] = [spec["leaf_id"] + 1]
    bad.append(make(spec, extra))
    spec, ids, extra = base(vertex_beats=5, triangle_beats=5, triangles=[],
                            box_min=(0, POSITIVE_INFINITY, 0),
                            box_reciprocal=(QUIET_NAN, ONE, ONE),
                            triangle_leaf_ids=[0] * 5)
    bad.append(make(spec, extra))

    # legal look-alikes: flat reciprocals, junk in invalid slots
    lookalikes = []
    for reciprocal in [(NEGATIVE_ZERO, ONE, ONE), (ONE, 0x80000001, ONE), (ONE, ONE, POSITIVE_INFINITY)]:
        spec, ids, extra = base(box_reciprocal=reciprocal)
        lookalikes.append(make(spec, extra))
    spec, ids, extra = base(rng=rng)
    spec["records"] = spec["records"][:3] + [None] + spec["records"][3:]
    lookalikes.append(make(spec, extra))
    spec, ids, extra = base(rng=rng)
    spec["triangles"] = spec["triangles"][:1] + [None, None] + spec["triangles"][1:]
    lookalikes.append(make(spec, extra))

    for leaf in bad + lookalikes:
        case.leaves.append(leaf)
        for _ in range(rng.randrange(1, 3)):
            case.leaves.append(good())

    def coverage(results):
        causes = [packed.causes for packed in results[0]]
        for bit in range(7):
            require(any(value == 1 << bit for value in causes), f"cause {bit} never alone")
        require(sum(bin(value).count("1") > 1 for value in causes) >= 5, "too few combined causes")
        require(sum(not value for value in causes) > len(causes) // 2, "too few good leaves")
    case.checks.append(coverage)
    return case


def commits_case():
    rng = random.Random(0x5705)
    case = Case("commits", [tagged(0x00000000, 0, 0x30, 4), tagged(0x9E3779B9, 1, 0x0A, 0),
                            tagged(0x7F4A7C15, 2, 0x2C, 1), tagged(0xFFFFFFFF, 3, 0x3E, 2)])
    for number in range(120):
        leaf_id = 0x0500000 + number
        if number % 4 == 3:
            case.leaves.append(spread_leaf(rng, leaf_id, rng.randrange(10, 13),
                                           connectivity=rng.choice(["strip", "random"])))
        else:
            case.leaves.append(patch_leaf(rng, leaf_id, columns=rng.randrange(3, 9),
                                          duplicates=rng.randrange(4)))

    def coverage(results):
        for packed_list in results:
            require(sum(bool(p.splits) for p in packed_list) >= 10, "too few splits")
        require(len({tuple(b for p in packed_list for b in p.blocks) for packed_list in results}) == 4,
                "configurations give equal blocks")
    case.checks.append(coverage)
    return case


def edges_case():
    rng = random.Random(0x5706)
    case = Case("edges", [tagged(0x00000000, 0, 0x0E, 4), tagged(0xA5A5F00F, 3, 0x08, 0)])
    leaf_id = 0x0600000
    number = 0

    def add(beats):
        nonlocal number
        case.leaves.append(beats)
        number += 1

    def next_id():
        return leaf_id + number

    def plain(points, box_min, box_reciprocal, triangles=None, **extra):
        ids = [number * 32 + index + 1 for index in range(len(points))]
        records = [p + (ident,) for p, ident in zip(points, ids)]
        if triangles is None:
            count = len(points)
            triangles = [(i % count, (i + 1) % count, (i + 2) % count) for i in range(min(12, count))]
        entries = [(ids[a], ids[b], ids[c], (a + b + c) & 7) for a, b, c in triangles]
        return build_leaf(next_id(), box_min, box_reciprocal, records, entries, **extra)

    ramp = [point(1.5 * i, 2.25 * i - 3.0, 100.0 - 7.0 * i) for i in range(8)]

    # flat axes
    for reciprocal in [(POSITIVE_ZERO, ONE, ONE), (ONE, NEGATIVE_ZERO, ONE),
                       (ONE, ONE, POSITIVE_INFINITY), (0x00000001, ONE, ONE),
                       (ONE, 0x807FFFFF, ONE), (POSITIVE_ZERO, POSITIVE_INFINITY, 0x00400000)]:
        add(plain(ramp, (tpk.f32(-20.0), tpk.f32(-20.0), tpk.f32(-100.0)), reciprocal))

    # half-way rounding, truncation of the difference
    halves = [point(k + 0.5, (k + 0.5) / 4.0, k + 0.5) for k in range(6)]
    add(plain(halves, UNIT_MIN, (ONE, tpk.f32(4.0), tpk.f32(3.0))))
    truncated = [point(2.5, 65000.5, 3.5), point(0.5, 1.5, 2.5), point(10.5, 20.5, 30.5)]
    add(plain(truncated, (tpk.f32(2.0 ** -30), tpk.f32(2.0 ** -20), POSITIVE_ZERO), UNIT_RECIPROCAL))

    # below and above the box
    outside = [point(-1.0, 0.0, 65534.5), point(0.0, 70000.0, 65535.5),
               point(65535.0, 1e30, 65534.49609375), point(-3e38, 65535.49609375, 0.25)]
    add(plain(outside, UNIT_MIN, UNIT_RECIPROCAL))
    add(plain(outside, (tpk.f32(-1.0), tpk.f32(65535.0), tpk.f32(0.5)), UNIT_RECIPROCAL))

    # subnormal and negative zero inputs
    tiny = [(0x00000010, NEGATIVE_ZERO, 0x80000001), (ONE, 0x007FFFFF, NEGATIVE_ZERO),
            (tpk.f32(2.0), tpk.f32(3.0), 0x00000002)]
    add(plain(tiny, (0x80000005, NEGATIVE_ZERO, tpk.f32(-1.0)), UNIT_RECIPROCAL))

    # subnormal difference, overflowing difference
    add(plain([(0x00C00000, 0, 0), (0x01000000, 0, 0), (0x00800000, 0, 0)],
              (0x00800000, 0, 0), (0x7F400000, ONE, ONE)))
    add(plain([(FLOAT_MAX, 0, 0), (0, 0, 0), (0xFF000000, 0, 0), (0xFF7FFFFF, 0, 0)],
              (0xFF7FFFFF, 0, 0), (0x00800000, ONE, ONE)))

    # vertices shared by neighbouring leaves on a power-of-two grid
    shared_pairs = []
    for exponent in (4, -3, 10, 0):
        scale = 2.0 ** exponent
        step = 1.0 / scale
        first_min = [math.floor(rng.uniform(-100.0, 100.0) * scale) * step for _ in range(3)]
        second_min = list(first_min)
        second_min[0] += rng.randrange(100, 20000) * step
        shared = []
        for index in range(4):
            x = second_min[0] + rng.randrange(0, 200) * step + rng.choice([0.0, 0.5, 0.25, 0.7]) * step
            y = first_min[1] + rng.uniform(0, 3000) * step
            z = first_min[2] + (rng.randrange(0, 3000) + 0.5) * step
            shared.append(point(x, y, z))
        only_first = [point(first_min[0] + rng.uniform(0, 30000) * step, first_min[1] + 5 * step,
                            first_min[2] + 9 * step) for _ in range(2)]
        only_second = [point(second_min[0] + rng.uniform(0, 30000) * step, second_min[1] + 3 * step,
                             second_min[2]) for _ in range(2)]
        reciprocal = (tpk.f32(scale),) * 3
        triangles = [(0, 1, 4), (1, 2, 4), (2, 3, 5), (0, 3, 5)]
        first = len(case.leaves)
        add(plain(shared + only_first, tuple(tpk.f32(v) for v in first_min), reciprocal, triangles))
        add(plain(shared + only_second, tuple(tpk.f32(v) for v in second_min), reciprocal, triangles))
        shared_pairs.append((first, first + 1, len(shared)))

    # strip walk: T0 (0,1,2) T1 (2,1,3) T2 (1,3,4), and three triangles on one edge
    fan = [point(float(i), float(i * i % 7), float(3 * i % 5)) for i in range(5)]
    add(plain(fan, UNIT_MIN, UNIT_RECIPROCAL, [(0, 1, 2), (2, 1, 3), (1, 3, 4)]))
    a, b, c, d, e = range(5)
    add(plain(fan, UNIT_MIN, UNIT_RECIPROCAL, [(a, b, c), (d, a, b), (a, b, e)]))
    add(plain(fan, UNIT_MIN, UNIT_RECIPROCAL, [(a, b, c), (d, a, b), (a, b, e), (e, b, c)]))

    # a split that separates strip neighbours
    for seed in range(3):
        local = random.Random(seed)
        split = [code_point(local.getrandbits(16) | local.getrandbits(16) << 16
                            | local.getrandbits(16) << 32) for _ in range(16)]
        triangles = strip_triangles(list(range(8))) + strip_triangles(list(range(8, 16)))
        add(plain(split, UNIT_MIN, UNIT_RECIPROCAL, triangles))

    # degenerate triangles
    add(plain(fan, UNIT_MIN, UNIT_RECIPROCAL, [(a, a, b), (a, b, c), (b, b, c), (c, d, d), (e, e, e),
                                               (c, b, d), (d, b, d)]))
    add(plain(fan[:1], UNIT_MIN, UNIT_RECIPROCAL, [(0, 0, 0)]))
    twins = [fan[0], fan[1], fan[1], fan[2], fan[3]]
    add(plain(twins, UNIT_MIN, UNIT_RECIPROCAL, [(0, 1, 2), (0, 2, 3), (1, 3, 4), (2, 4, 3)]))
    add(plain(fan[:3], UNIT_MIN, UNIT_RECIPROCAL, [(0, 1, 2), (0, 1, 2), (1, 2, 0), (2, 1, 0)] * 3))

    # duplicate ids
    records = [p + (0x42,) for p in fan[:2]] + [fan[2] + (0x43,), fan[3] + (0x42,), fan[4] + (0x44,)]
    add(build_leaf(next_id(), UNIT_MIN, UNIT_RECIPROCAL, records,
                   [(0x42, 0x43, 0x44, 5), (0x44, 0x43, 0x42, 6)]))
    records = [None, fan[1] + (0x51,), fan[2] + (0x52,), None, fan[0] + (0x50,), fan[3] + (0x50,)]
    beats = build_leaf(next_id(), UNIT_MIN, UNIT_RECIPROCAL, records,
                       [(0x50, 0x51, 0x52, 7)])
    hidden = tpk.vertex_beat([fan[4] + (0x50,), fan[1] + (0x51,), fan[2] + (0x52,),
                              fan[4] + (0x50,)], 0b0110, False, next_id())
    beats.vertex[0] = (beats.vertex[0][0], hidden)
    add(beats)

    # delta widths of 0, 1, 2, 16 and 17
    for deltas in [(0, 0, 0), (-1, 0, -1), (1, -1, 0), (32767, -32768, 1), (32768, -65535, -32769)]:
        anchor = [65535 if delta < 0 else 0 for delta in deltas]
        moved = [anchor[axis] + deltas[axis] for axis in range(3)]
        codes = [anchor[0] | anchor[1] << 16 | anchor[2] << 32,
                 moved[0] | moved[1] << 16 | moved[2] << 32,
                 anchor[0] | moved[1] << 16 | anchor[2] << 32]
        points = [code_point(code) for code in codes]
        add(plain(points, UNIT_MIN, UNIT_RECIPROCAL, [(0, 1, 2)]))

    # beat shapes: empty beats, junk in invalid slots and later boxes, ids at their limits
    ids = [0x000000, 0xFFFFFF, 0x800000, 0x7FFFFF]
    records = [fan[0] + (ids[0],), None, None, None, None, None, None, None,
               fan[1] + (ids[1],), fan[2] + (ids[2],), None, fan[3] + (ids[3],)]
    triangles = [None, None, None, (ids[0], ids[1], ids[2], 7), None, (ids[2], ids[1], ids[3], 0)]
    add(build_leaf(next_id(), UNIT_MIN, UNIT_RECIPROCAL, records, triangles, rng=rng,
                   later_box=rng.getrandbits(192)))
    add(build_leaf(LEAF_ID_MASK, UNIT_MIN, UNIT_RECIPROCAL, records, triangles, rng=rng,
                   vertex_leaf_ids=[LEAF_ID_MASK, 0, 0x1234567]))
    add(build_leaf(0, UNIT_MIN, UNIT_RECIPROCAL, records, triangles))

    # products next to the rounding point, on every lane and axis
    for _ in range(32):
        add(rounding_leaf(rng, next_id()))

    def coverage(results):
        first = results[0]
        for one, two, count in shared_pairs:
            leaves = [case_leaf(case, one), case_leaf(case, two)]
            for index in range(count):
                positions = []
                for leaf, packed in zip(leaves, (first[one], first[two])):
                    code = packed.codes[index]
                    positions.append(tuple(tpk.decoded_position(code, leaf, axis) for axis in range(3)))
                require(positions[0] == positions[1], f"shared vertex decodes to {positions}")
        separated = 0
        for packed in first:
            for plan in packed.plans:
                block_continues = {r.triangle.index for r in plan.records if r.continues}
                separated += len((packed.continued & {t.index for t in plan.triangles})
                                 - block_continues)
        require(separated > 0, "no split separates strip neighbours")
        require(any(len(plan.vertices) == 1 for packed in first for plan in packed.plans),
                "no block with one vertex")
        widths = {w for packed in first for plan in packed.plans for w in plan.widths}
        require({0, 1, 2, 16, 17} <= widths, f"widths {sorted(widths)}")
    case.checks.append(coverage)
    return case


def case_leaf(case, number):
    beats = case.leaves[number]
    return tpk.assemble_leaves(beats.vertex, beats.triangle)[0]


def mixed_case():
    rng = random.Random(0x5707)
    case = Case("mixed", [tagged(0x2545F491, 0, 0x14, 4), tagged(0x6A09E667, 1, 0x2A, 1)])
    for number in range(300):
        leaf_id = 0x0700000 + number
        kind = rng.random()
        if kind < 0.5:
            leaf = patch_leaf(rng, leaf_id, columns=rng.randrange(3, 9), duplicates=rng.randrange(4),
                              junk=rng.random() < 0.2)
        elif kind < 0.7:
            leaf = spread_leaf(rng, leaf_id, rng.randrange(9, 13),
                               connectivity=rng.choice(["strip", "random", "random", "grid"]),
                               duplicates=rng.choice([0, 0, 0, 1]))
        elif kind < 0.85:
            leaf = dedup_leaf(rng, leaf_id, pool_size=rng.randrange(3, 10),
                              record_count=rng.randrange(4, 17), triangle_count=rng.randrange(1, 13))
        elif kind < 0.93:
            leaf = patch_leaf(rng, leaf_id, columns=(4, 3), shape="grid",
                              flat_axis=rng.randrange(3))
        else:
            leaf = patch_leaf(rng, leaf_id, columns=rng.randrange(3, 6))
            corrupt(rng, leaf)
        case.leaves.append(leaf)

    def coverage(results):
        for packed_list in results:
            require(sum(bool(p.splits) for p in packed_list) >= 20, "too few splits")
            require(sum(bool(p.causes) for p in packed_list) >= 10, "too few malformed leaves")
    case.checks.append(coverage)
    return case


def corrupt(rng, leaf):
    """Break one rule in a good leaf's beats."""
    choice = rng.randrange(4)
    if choice == 0:
        box, data = leaf.vertex[0]
        leaf.vertex[0] = (box, data | 0xFF << 23 | 1 << 480)
    elif choice == 1:
        leaf.triangle[-1] ^= 1 << 230
    elif choice == 2:
        leaf.triangle = [data & ~(0b111 << 216) for data in leaf.triangle]
    else:
        box, data = leaf.vertex[0]
        leaf.vertex[0] = (box | QUIET_NAN << 128, data)


# Merging off (format bit 2)

def without_format(blocks):
    return [block & ~(0xFF << 29) for block in blocks]


def repeated_codes(packed):
    """Whether equal codes sit in one vertex beat, and whether in two beats."""
    same_beat = across = False
    slots = sorted(packed.codes)
    for position, first in enumerate(slots):
        for second in slots[position + 1:]:
            if packed.codes[first] == packed.codes[second]:
                if first // 4 == second // 4:
                    same_beat = True
                else:
                    across = True
    return same_beat, across


def wide_pairs_leaf(rng, leaf_id, same_beat):
    """Eight positions spread over the whole box, each on two records.

    Merged, the leaf has eight vertices and fits in one block. With merging
    off its sixteen vertices at 17-bit widths overflow one.
    """
    positions = [rng.getrandbits(16) | rng.getrandbits(16) << 16 | rng.getrandbits(16) << 32
                 for _ in range(8)]
    if same_beat:
        codes = [positions[index // 2] for index in range(16)]
    else:
        codes = positions + positions[::-1]
    # every record is used, and each triangle names both copies of some position
    triangles = [(index, 15 - index, (index + 5) % 16) for index in range(8)]
    triangles += [(index + 8, index, (index + 3) % 16) for index in range(4)]
    return codes_leaf(leaf_id, codes, triangles)


def nomerge_case():
    rng = random.Random(0x5708)
    configs = []
    for tag, seed, low_bits, depth in [(0x18, 0x00000000, 0, 4), (0x1A, 0xC0FFEE42, 1, 1),
                                        (0x1C, 0x5BD1E995, 2, 0)]:
        configs.append(tagged(seed, low_bits, tag, depth))
        configs.append(tagged(seed, low_bits, tag | 1, depth))
    case = Case("nomerge", configs)
    leaf_id = 0x0800000
    add = case.leaves.append

    def pool(count):
        return [rng.getrandbits(48) & 0x0FFF0FFF0FFF for _ in range(count)]

    # repeats in one beat, across beats, and both
    base = pool(16)
    for slots in [(0, 1), (0, 1, 3), (4, 5, 6, 7), (1, 6), (1, 6, 11, 15), (2, 3, 9, 14)]:
        codes = list(base)
        for slot in slots[1:]:
            codes[slot] = codes[slots[0]]
        add(codes_leaf(leaf_id + len(case.leaves), codes))
    codes = pool(4) * 4
    add(codes_leaf(leaf_id + len(case.leaves), codes))
    add(codes_leaf(leaf_id + len(case.leaves), codes[::-1]))

    # one position on every record, and triangles that are degenerate only when merged
    anchor = pool(1)[0]
    add(codes_leaf(leaf_id + len(case.leaves), [anchor] * 16))
    add(codes_leaf(leaf_id + len(case.leaves), [anchor] * 16,
                   [(index, (index + 1) % 16, (index + 2) % 16) for index in range(0, 16, 2)]))
    twins = pool(5)
    twins.insert(2, twins[1])
    add(codes_leaf(leaf_id + len(case.leaves), twins,
                   [(0, 1, 2), (1, 2, 3), (2, 3, 4), (1, 3, 5), (0, 2, 5), (4, 5, 1)]))

    # leaves that split only because nothing merged
    for number in range(8):
        add(wide_pairs_leaf(rng, leaf_id + len(case.leaves), number % 2 == 0))

    # a repeated id takes the lower slot whether or not the positions are equal
    fan = pool(5)
    for duplicate in (fan[0], pool(1)[0]):
        records = [code_point(fan[0]) + (0x42,), code_point(fan[1]) + (0x43,),
                   code_point(duplicate) + (0x42,), code_point(fan[2]) + (0x44,),
                   code_point(fan[1]) + (0x45,)]
        add(build_leaf(leaf_id + len(case.leaves), UNIT_MIN, UNIT_RECIPROCAL, records,
                       [(0x42, 0x43, 0x44, 1), (0x44, 0x45, 0x42, 2)]))

    # invalid slots with junk between the repeats
    codes = pool(6)
    records = [code_point(codes[index % 6]) + (index + 1,) for index in range(12)]
    for slot in (1, 4, 10):
        records.insert(slot, None)
    triangles = [(index + 1, (index + 6) % 12 + 1, (index + 3) % 12 + 1, index & 7) for index in range(12)]
    add(build_leaf(leaf_id + len(case.leaves), UNIT_MIN, UNIT_RECIPROCAL, records, triangles, rng=rng))

    # collisions, where nothing merges either way
    for seed in (0x00000000, 0xC0FFEE42):
        first = tpk.hash_preimage(0, seed)
        second = tpk.hash_preimage(0x801, seed)
        add(codes_leaf(leaf_id + len(case.leaves), [first, second, second, first] + pool(4)))

    # spread leaves that split either way, or only without merging
    for number in range(8):
        add(spread_leaf(rng, leaf_id + len(case.leaves), 12, duplicates=1 + number % 2))

    # leaves that crowd one bank under the first seed
    for bank in range(4):
        add(crowded_leaf(rng, leaf_id + len(case.leaves), configs[0].seed, 2 * bank, [4]))

    # mesh patches, random pools and some malformed leaves
    for number in range(64):
        kind = number % 8
        if kind < 4:
            leaf = patch_leaf(rng, leaf_id + len(case.leaves), columns=rng.randrange(4, 8),
                              duplicates=rng.randrange(1, 5), junk=kind == 3)
        elif kind < 7:
            leaf = dedup_leaf(rng, leaf_id + len(case.leaves), pool_size=rng.randrange(3, 10),
                              record_count=rng.randrange(6, 17), triangle_count=rng.randrange(4, 13))
        else:
            leaf = patch_leaf(rng, leaf_id + len(case.leaves), columns=rng.randrange(3, 6),
                              duplicates=2)
            corrupt(rng, leaf)
        add(leaf)

    def coverage(results):
        for number in range(0, len(case.configs), 2):
            merged, unmerged = results[number], results[number + 1]
            config = case.configs[number + 1]
            require(all(p.canonical == {s: s for s in p.codes} for p in unmerged),
                    f"a slot merged under {config}")
            require(any(e == "merge" for p in unmerged for e in p.events.values()),
                    f"the table found no repeat under {config}")
            differ = sum(without_format(one.blocks) != without_format(two.blocks)
                         for one, two in zip(merged, unmerged))
            require(differ >= len(case.leaves) // 2, f"only {differ} leaves change under {config}")
            split_only = sum(len(one.blocks) == 1 and len(two.blocks) > 1
                             for one, two in zip(merged, unmerged))
            require(split_only >= 4, f"{split_only} leaves split only without merging under {config}")
        shapes = [repeated_codes(p) for p in results[0]]
        require(any(same for same, _ in shapes) and any(across for _, across in shapes),
                "repeats miss a beat shape")
        require(sum(bool(p.causes) for p in results[0]) >= 4, "too few malformed leaves")
    case.checks.append(coverage)
    return case


def nomerge_workload_case():
    case = Case("nomerge_workload", [tpk.Config(0, tpk.FORMAT_NO_MERGE, 4)], workload_case().leaves)

    def steady(results):
        unmerged = results[0]
        merged = [tpk.pack_leaf(case_leaf(case, number), tpk.RESET_CONFIG)
                  for number in range(len(case.leaves))]
        require(not any(p.causes for p in unmerged), "a malformed leaf")
        differ = sum(without_format(one.blocks) != without_format(two.blocks)
                     for one, two in zip(merged, unmerged))
        require(differ >= len(case.leaves) // 2, f"only {differ} leaves change without merging")
    case.checks.append(steady)
    return case


def flip_case():
    rng = random.Random(0x5709)
    case = Case("flip", [tagged(0x2545F491, 0, 0x24, 2), tagged(0x2545F491, 0, 0x25, 2)])
    merged, unmerged = case.configs
    leaf_id = 0x0900000
    while len(case.leaves) < 120:
        number = len(case.leaves)
        if number % 4 == 3:
            beats = dedup_leaf(rng, leaf_id + number, pool_size=rng.randrange(3, 10),
                               record_count=rng.randrange(6, 17), triangle_count=rng.randrange(4, 13))
        elif number % 4 == 1:
            beats = spread_leaf(rng, leaf_id + number, 12, duplicates=rng.choice([1, 1, 1, 2]))
        else:
            beats = patch_leaf(rng, leaf_id + number, columns=rng.randrange(3, 8),
                               duplicates=rng.randrange(2, 5))
        # keep only leaves whose blocks show which setting packed them
        leaf = tpk.assemble_leaves(beats.vertex, beats.triangle)[0]
        if without_format(tpk.pack_leaf(leaf, merged).blocks) \
                != without_format(tpk.pack_leaf(leaf, unmerged).blocks):
            case.leaves.append(beats)

    def coverage(results):
        for config, packed_list in zip(case.configs, results):
            require(sum(bool(p.splits) for p in packed_list) >= 10, f"too few splits under {config}")
    case.checks.append(coverage)
    return case


# Own cases, beside the held ones

ALIGNMENT_GAPS = [24, 25, 26, 31, 32, 33, 40, 47, 55, 56, 63, 64, 65, 80, 87, 95, 96, 97, 110, 127,
                  128, 129, 135, 140, 143, 150, 151, 152, 159, 160, 161, 191, 192, 193, 200, 223,
                  224, 225, 253]


def f32_fields(sign, exponent, fraction):
    """Binary32 pattern of sign, unbiased exponent and 23-bit fraction."""
    require(-126 <= exponent <= 127, f"exponent {exponent} out of range")
    return sign << 31 | (exponent + 127) << 23 | fraction


def near_tie(rng, low_byte):
    """Fraction whose significand over 256 lies 1/256 from a tie, below (0x7F) or above (0x81).

    Under a reciprocal of 2 ** (15 - exponent) the product of a significand s
    is s / 256, so a low byte of 0x7F rounds down and one more unit in the
    last place rounds up, and a low byte of 0x81, less one unit, rounds up and
    two units less rounds down. The top code is kept out, where both would
    saturate to the same code.
    """
    return rng.randrange(0, 0x7FFF) << 8 | low_byte


def alignment_case():
    """Exponent gaps of 24 to 253 between a coordinate and the box minimum.

    The quantizer's subtractor caps the alignment shift of the smaller
    operand at 31 from bits 7:5 of the exponent gap. Every gap here sits
    past the last that can change a truncated difference, so the difference
    is the larger operand itself, or one unit in its last place below it,
    and a shift that is not capped there moves it by a unit or more. Each
    such difference is placed 1/256 of a code from a rounding point, so that
    one unit more or less changes the code. Both orders of the operands
    (the minimum far below a coordinate, or far above it in magnitude) meet
    both operations (signs that differ, which add, and signs that agree,
    which subtract), on every lane and axis.
    """
    rng = random.Random(0x5711)
    case = Case("alignment", [tagged(0x0000A11E, 0, 0x38, 4), tagged(0x5EED1234, 3, 0x3A, 0)])
    leaf_id = 0x0711000
    gaps = ALIGNMENT_GAPS
    low = -126 + max(gaps)

    def exponent():
        return rng.randrange(max(low, -112), 128)

    def reciprocal(large):
        return f32_fields(0, 15 - large, 0)

    def small(sign, large, gap):
        return f32_fields(sign, large - gap, rng.getrandbits(23))

    def leaf(number, box_min, box_reciprocal, points):
        ids = unique_ids(rng, len(points))
        slots = [p + (ident,) for p, ident in zip(points, ids)]
        triangles = [tuple(ids[v] for v in triangle) + (rng.getrandbits(3),)
                     for triangle in covering_triangles(rng, list(range(len(points))))]
        case.leaves.append(build_leaf(leaf_id + number, box_min, box_reciprocal, slots, triangles))

    number = 0
    # The minimum far above each coordinate in magnitude: x adds (a negative
    # minimum, positive coordinates), y subtracts (both negative), and z has
    # a small positive minimum far below positive coordinates.
    for first in range(0, len(gaps), 16):
        chosen = [gaps[(first + index) % len(gaps)] for index in range(16)]
        large = [exponent() for _ in range(3)]
        z_gap = gaps[(first // 16 * 7 + 5) % len(gaps)]
        box_min = (f32_fields(1, large[0], near_tie(rng, 0x7F)),
                   f32_fields(1, large[1], near_tie(rng, 0x81)),
                   small(0, large[2], z_gap))
        points = [(small(0, large[0], gap), small(1, large[1], gap),
                   f32_fields(0, large[2], near_tie(rng, 0x81))) for gap in chosen]
        leaf(number, box_min, tuple(reciprocal(e) for e in large), points)
        number += 1
    # Each coordinate far above the minimum, one gap a leaf: x adds (a small
    # negative minimum), y subtracts (a small positive one), and z has a
    # negative minimum far above small positive coordinates in magnitude.
    for index, gap in enumerate(gaps):
        large = [exponent() for _ in range(3)]
        chosen = [gaps[(index * 5 + slot) % len(gaps)] for slot in range(16)]
        box_min = (small(1, large[0], gap), small(0, large[1], gap),
                   f32_fields(1, large[2], near_tie(rng, 0x7F)))
        points = [(f32_fields(0, large[0], near_tie(rng, 0x7F)),
                   f32_fields(0, large[1], near_tie(rng, 0x81)),
                   small(0, large[2], z_gap)) for z_gap in chosen]
        leaf(number, box_min, tuple(reciprocal(e) for e in large), points)
        number += 1

    def coverage(results):
        reached = set()
        for number in range(len(case.leaves)):
            leaf = case_leaf(case, number)
            for record in leaf.records:
                for axis in range(3):
                    x, minimum = record.coordinates[axis], leaf.box_min[axis]
                    recip = leaf.box_reciprocal[axis]
                    gap = abs(tpk.field_of(x, 23, 8) - tpk.field_of(minimum, 23, 8))
                    order = "minimum" if tpk.field_of(minimum, 23, 8) > tpk.field_of(x, 23, 8) else "coordinate"
                    operation = "add" if (x >> 31) != (minimum >> 31) else "subtract"
                    difference = tpk.f32_value(x) - tpk.f32_value(minimum)
                    require(difference > 0, f"leaf {number}: difference not positive")
                    truncated = tpk.truncate_f32(difference)
                    larger = abs(tpk.f32_value(minimum if order == "minimum" else x))
                    unit = Fraction(2) ** (tpk.floor_log2(larger) - 23)
                    require(truncated == (larger if operation == "add" else larger - unit),
                            f"leaf {number}, axis {axis}: the smaller operand shows in the difference")
                    # a subtraction shifted by 23 alone leaves a smaller significand of exactly 1 unseen
                    smaller = x if order == "minimum" else minimum
                    require(tpk.field_of(smaller, 0, 23) != 0,
                            f"leaf {number}, axis {axis}: the smaller operand's fraction is zero")
                    scale = tpk.f32_value(recip)
                    code = tpk.quantize(x, minimum, recip)
                    # a misaligned operand adds to a sum and takes from a difference
                    moved = truncated + unit if operation == "add" else truncated - unit
                    require(min(tpk.CODE_MAX, math.floor(moved * scale + Fraction(1, 2))) != code,
                            f"leaf {number}, axis {axis}: one unit does not change code {code}")
                    reached.add((order, operation, gap))
        wanted = {(order, operation, gap) for order in ("minimum", "coordinate")
                  for operation in ("add", "subtract") for gap in gaps}
        require(wanted <= reached, f"gaps not reached: {sorted(wanted - reached)}")
    case.checks.append(coverage)
    return case


OWN_CASES = [alignment_case]


# Writing

CASES = [workload_case, splits_case, dedup_case, malformed_case, commits_case, edges_case, mixed_case,
         nomerge_case, nomerge_workload_case, flip_case]


@dataclass
class Built:
    files: dict
    stats: dict


def hex_line(value, bits):
    return f"{value:0{bits // 4}x}"


def build_case(case):
    vertex_stream = [beat for leaf in case.leaves for beat in leaf.vertex]
    triangle_stream = [beat for leaf in case.leaves for beat in leaf.triangle]
    leaves = tpk.assemble_leaves(vertex_stream, triangle_stream)
    require(len(leaves) == len(case.leaves), f"{case.name}: leaves do not split as built")
    require(len(leaves) < 1 << 16 and len(case.configs) < 1 << 8, f"{case.name}: too large")
    require(len({config.format >> 2 for config in case.configs}) == len(case.configs),
            f"{case.name}: configurations share format bits 7:2")

    results = []
    for config in case.configs:
        packed_list = []
        for number, leaf in enumerate(leaves):
            packed = tpk.pack_leaf(leaf, config)
            try:
                tpk.check_leaf(leaf, config, packed.blocks)
            except tpk.Mismatch as error:
                raise CaseError(f"{case.name}, leaf {number}, config {config}: {error}") from error
            packed_list.append(packed)
        results.append(packed_list)
    for check in case.checks:
        try:
            check(results)
        except CaseError as error:
            raise CaseError(f"{case.name}: {error}") from error

    header = f"// generated by {GENERATOR}, case {case.name}"
    lines = {name: [header] for name in ("leaves", "vtx", "tri", "cfg", "count", "blk", "size")}
    vertex_line = triangle_line = 0
    for beats in case.leaves:
        lines["leaves"].append(hex_line(vertex_line << 32 | len(beats.vertex) << 24
                                        | triangle_line << 8 | len(beats.triangle), 48))
        vertex_line += len(beats.vertex)
        triangle_line += len(beats.triangle)
    for box, data in vertex_stream:
        lines["vtx"].append(hex_line(box << 512 | data, 704))
    for data in triangle_stream:
        lines["tri"].append(hex_line(data, 256))
    block_line = 0
    for config, packed_list in zip(case.configs, results):
        lines["cfg"].append(hex_line(config.seed << 16 | config.format << 8 | config.depth, 48))
        for packed in packed_list:
            lines["count"].append(hex_line(block_line << 8 | len(packed.blocks), 24))
            for block in packed.blocks:
                lines["blk"].append(hex_line(block, 1024))
            block_line += len(packed.blocks)
    require(block_line < 1 << 16, f"{case.name}: too many blocks")
    lines["size"].append(hex_line(len(leaves) << 8 | len(case.configs), 24))

    files = {f"{name}.hex": "\n".join(text) + "\n" for name, text in lines.items()}
    stats = {
        "leaves": len(leaves),
        "configs": len(case.configs),
        "blocks": [sum(len(p.blocks) for p in packed_list) for packed_list in results],
        "split": [sum(bool(p.splits) for p in packed_list) for packed_list in results],
        "malformed": sum(bool(p.causes) for p in results[0]),
        "bytes": sum(len(text) for text in files.values()),
    }
    return Built(files, stats)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases",
                        help="folder of the held cases")
    parser.add_argument("--own-out", type=Path, default=ROOT / "tests" / "own_cases",
                        help="folder of the own cases")
    parser.add_argument("--check", action="store_true",
                        help="compare with the folders on disk instead of writing them")
    parser.add_argument("cases", nargs="*", help="case names, all by default")
    arguments = parser.parse_args()

    builders = [b for b in CASES + OWN_CASES if not arguments.cases or b.__name__[:-5] in arguments.cases]
    if arguments.cases and len(builders) != len(arguments.cases):
        parser.error("unknown case name")
    stale = []
    tags = {}
    for builder in builders:
        case = builder()
        for config in case.configs:
            owner = tags.setdefault(config.format >> 2, case.name)
            if owner != case.name:
                print(f"FAIL {case.name} and {owner} share format bits 7:2", file=sys.stderr)
                return 1
        try:
            built = build_case(case)
        except CaseError as error:
            print(f"FAIL {error}", file=sys.stderr)
            return 1
        folder = (arguments.own_out if builder in OWN_CASES else arguments.out) / case.name
        if arguments.check:
            for name, text in built.files.items():
                path = folder / name
                if not path.exists() or path.read_text() != text:
                    stale.append(str(path))
        else:
            folder.mkdir(parents=True, exist_ok=True)
            for name, text in built.files.items():
                (folder / name).write_text(text)
        stats = built.stats
        print(f"{case.name:10s} leaves {stats['leaves']:4d}  configs {stats['configs']}  "
              f"blocks {stats['blocks']}  split {stats['split']}  "
              f"malformed {stats['malformed']}  bytes {stats['bytes']}")
    if stale:
        print("out of date: " + " ".join(stale), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
