"""Bit-exact transaction model of Lytham-TPK: leaf beats in, 1024-bit blocks out."""

from __future__ import annotations

import struct
from dataclasses import dataclass, field
from fractions import Fraction
from math import floor

RECORDS_PER_BEAT = 4
TRIANGLES_PER_BEAT = 3
MAX_BEATS = 4
MAX_TRIANGLES = 12
BLOCK_BITS = 1024
HEADER_BITS = 109
CODE_MAX = 65535
WIDTH_MAX = 17

# malformed-leaf causes
CAUSE_VERTEX_BEATS = 1 << 0
CAUSE_TRIANGLE_BEATS = 1 << 1
CAUSE_UNKNOWN_ID = 1 << 2
CAUSE_COORDINATE = 1 << 3
CAUSE_RECIPROCAL = 1 << 4
CAUSE_LEAF_ID = 1 << 5
CAUSE_NO_TRIANGLE = 1 << 6

# format byte
FORMAT_NO_STRIPS = 1 << 0
FORMAT_WIDEST = 1 << 1
FORMAT_NO_MERGE = 1 << 2

FLOAT_MAX = Fraction((1 << 24) - 1) * 2**104
FLOAT_MIN_NORMAL = Fraction(1, 2**126)


def field_of(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def f32(value):
    """Bit pattern of a Python float rounded to binary32."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def f32_float(pattern):
    return struct.unpack("<f", struct.pack("<I", pattern))[0]


@dataclass(frozen=True)
class Config:
    seed: int = 0
    format: int = 0x00
    depth: int = 4

    @property
    def strips(self):
        return not self.format & FORMAT_NO_STRIPS

    @property
    def widest(self):
        return bool(self.format & FORMAT_WIDEST)

    @property
    def merging(self):
        return not self.format & FORMAT_NO_MERGE


RESET_CONFIG = Config()


# Beat builders

def box_word(minimum, reciprocal):
    word = 0
    for axis in range(3):
        word |= minimum[axis] << (32 * axis)
        word |= reciprocal[axis] << (96 + 32 * axis)
    return word


def vertex_beat(records, valid, last, leaf_id):
    """records holds four (x, y, z, id) tuples or None, valid is the 4-bit mask."""
    data = 0
    for index, record in enumerate(records):
        if record is None:
            continue
        x, y, z, ident = record
        base = 120 * index
        data |= x << base | y << (base + 32) | z << (base + 64) | ident << (base + 96)
    return data | valid << 480 | int(last) << 484 | leaf_id << 485


def triangle_beat(triangles, valid, last, leaf_id):
    """triangles holds three (a, b, c, flags) tuples or None, valid is the 3-bit mask."""
    data = 0
    for index, triangle in enumerate(triangles):
        if triangle is None:
            continue
        a, b, c, flags = triangle
        base = 72 * index
        data |= a << base | b << (base + 24) | c << (base + 48)
        data |= flags << (247 + 3 * index)
    return data | valid << 216 | int(last) << 219 | leaf_id << 220


# Leaf assembly

@dataclass(frozen=True)
class Record:
    slot: int
    x: int
    y: int
    z: int
    ident: int

    @property
    def coordinates(self):
        return (self.x, self.y, self.z)


@dataclass(frozen=True)
class Triangle:
    index: int
    ids: tuple
    flags: int


@dataclass
class Leaf:
    leaf_id: int
    box_min: tuple
    box_reciprocal: tuple
    records: list
    triangles: list
    vertex_beats: int
    triangle_beats: int
    triangle_leaf_ids: list

    def slot_of(self, ident):
        for record in self.records:
            if record.ident == ident:
                return record.slot
        return None


def split_stream(beats, last_bit):
    groups, current = [], []
    for beat in beats:
        current.append(beat)
        data = beat[1] if isinstance(beat, tuple) else beat
        if data >> last_bit & 1:
            groups.append(current)
            current = []
    if current:
        raise ValueError("stream ends inside a leaf")
    return groups


def assemble_leaf(vertex_group, triangle_group):
    """One leaf from its vertex beats, (box, data) pairs, and its triangle beats."""
    # Leaf ids and boxes on later vertex beats are not read.
    box, first = vertex_group[0]
    leaf_id = field_of(first, 485, 27)
    box_min = tuple(field_of(box, 32 * axis, 32) for axis in range(3))
    box_reciprocal = tuple(field_of(box, 96 + 32 * axis, 32) for axis in range(3))

    # Beats past the fourth are only counted. Their records, triangles and
    # leaf ids take part in no other check, since they are dropped at the port.
    records = []
    for beat, (_, data) in enumerate(vertex_group[:MAX_BEATS]):
        valid = field_of(data, 480, 4)
        for index in range(RECORDS_PER_BEAT):
            if valid >> index & 1:
                base = 120 * index
                records.append(Record(
                    slot=RECORDS_PER_BEAT * beat + index,
                    x=field_of(data, base, 32),
                    y=field_of(data, base + 32, 32),
                    z=field_of(data, base + 64, 32),
                    ident=field_of(data, base + 96, 24)))

    triangles = []
    triangle_leaf_ids = []
    for beat, data in enumerate(triangle_group[:MAX_BEATS]):
        triangle_leaf_ids.append(field_of(data, 220, 27))
        valid = field_of(data, 216, 3)
        for index in range(TRIANGLES_PER_BEAT):
            if valid >> index & 1:
                base = 72 * index
                triangles.append(Triangle(
                    index=TRIANGLES_PER_BEAT * beat + index,
                    ids=tuple(field_of(data, base + 24 * vertex, 24) for vertex in range(3)),
                    flags=field_of(data, 247 + 3 * index, 3)))

    return Leaf(leaf_id, box_min, box_reciprocal, records, triangles,
                len(vertex_group), len(triangle_group), triangle_leaf_ids)


def assemble_leaves(vertex_beats, triangle_beats):
    """Leaves from the two streams, pairing leaf n of each."""
    vertex_groups = split_stream(vertex_beats, 484)
    triangle_groups = split_stream(triangle_beats, 219)
    if len(vertex_groups) != len(triangle_groups):
        raise ValueError(f"{len(vertex_groups)} vertex leaves against "
                         f"{len(triangle_groups)} triangle leaves")
    return [assemble_leaf(v, t) for v, t in zip(vertex_groups, triangle_groups)]


# Malformed leaves

def is_finite(pattern):
    return field_of(pattern, 23, 8) != 0xFF


def is_bad_reciprocal(pattern):
    sign, exponent, fraction = pattern >> 31, field_of(pattern, 23, 8), field_of(pattern, 0, 23)
    if exponent == 0xFF and fraction:
        return True
    # A negative subnormal is read as -0 and so marks a flat axis.
    return bool(sign) and exponent != 0


def leaf_causes(leaf):
    causes = 0
    if leaf.vertex_beats > MAX_BEATS:
        causes |= CAUSE_VERTEX_BEATS
    if leaf.triangle_beats > MAX_BEATS:
        causes |= CAUSE_TRIANGLE_BEATS
    known = {record.ident for record in leaf.records}
    if any(ident not in known for triangle in leaf.triangles for ident in triangle.ids):
        causes |= CAUSE_UNKNOWN_ID
    coordinates = [value for record in leaf.records for value in record.coordinates]
    if not all(is_finite(value) for value in coordinates + list(leaf.box_min)):
        causes |= CAUSE_COORDINATE
    if any(is_bad_reciprocal(value) for value in leaf.box_reciprocal):
        causes |= CAUSE_RECIPROCAL
    if any(ident != leaf.leaf_id for ident in leaf.triangle_leaf_ids):
        causes |= CAUSE_LEAF_ID
    if not leaf.triangles:
        causes |= CAUSE_NO_TRIANGLE
    return causes


# Quantization

def f32_value(pattern):
    """Exact value of a finite binary32, with subnormals and -0 as 0."""
    sign, exponent, fraction = pattern >> 31, field_of(pattern, 23, 8), field_of(pattern, 0, 23)
    if exponent == 0xFF:
        raise ValueError(f"not finite: {pattern:#010x}")
    if exponent == 0:
        return Fraction(0)
    magnitude = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return -magnitude if sign else magnitude


def floor_log2(value):
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    return exponent


def truncate_f32(value):
    """Positive exact value rounded toward zero to binary32, subnormals as 0."""
    # An overflow rounds toward zero to the largest finite value, as IEEE 754
    # does for this rounding direction, and is not taken as infinity.
    if value > FLOAT_MAX:
        return FLOAT_MAX
    if value < FLOAT_MIN_NORMAL:
        return Fraction(0)
    step = Fraction(2) ** (floor_log2(value) - 23)
    return floor(value / step) * step


def is_flat(reciprocal):
    exponent = field_of(reciprocal, 23, 8)
    return exponent == 0 or reciprocal == 0x7F800000


def quantize(x, minimum, reciprocal):
    """16-bit code of one axis from binary32 bit patterns."""
    if is_flat(reciprocal):
        return 0
    if is_bad_reciprocal(reciprocal):
        raise ValueError(f"illegal reciprocal {reciprocal:#010x}")
    difference = f32_value(x) - f32_value(minimum)
    if difference <= 0:
        return 0
    difference = truncate_f32(difference)
    if difference == 0:
        return 0
    product = difference * f32_value(reciprocal)
    return min(CODE_MAX, floor(product + Fraction(1, 2)))


def vertex_code(record, leaf):
    code = 0
    for axis in range(3):
        value = quantize(record.coordinates[axis], leaf.box_min[axis], leaf.box_reciprocal[axis])
        code |= value << (16 * axis)
    return code


def axis_code(code, axis):
    return field_of(code, 16 * axis, 16)


def decoded_position(code, leaf, axis):
    """Exact decoded coordinate m + code / r, or m on a flat axis."""
    minimum = f32_value(leaf.box_min[axis])
    reciprocal = leaf.box_reciprocal[axis]
    if is_flat(reciprocal):
        return minimum
    return minimum + Fraction(axis_code(code, axis)) / f32_value(reciprocal)


# Vertex dedup

def hash_word(code, seed):
    mask = (seed & 0xFFFF) << 32 | (seed & 0xFFFFFFFF)
    return code ^ mask ^ ((code >> 1) & mask)


def hash_preimage(word, seed):
    """The code whose hash word is `word`: the mix is triangular, solved from the top bit."""
    mask = (seed & 0xFFFF) << 32 | (seed & 0xFFFFFFFF)
    code = 0
    for bit in range(47, -1, -1):
        above = (code >> (bit + 1)) & 1 if bit < 47 else 0
        value = ((word >> bit) ^ (mask >> bit) ^ (above & (mask >> bit))) & 1
        code |= value << bit
    return code


def hash_address(code, seed):
    word = hash_word(code, seed)
    return (field_of(word, 0, 11) ^ field_of(word, 11, 11) ^ field_of(word, 22, 11)
            ^ field_of(word, 33, 11) ^ field_of(word, 44, 4))


def hash_signature(code, seed):
    return hash_word(code, seed) >> 12


def dedup(codes, seed, merging=True):
    """Canonical slot of each record and what happened to it, from {slot: code}."""
    table = {}
    canonical = {}
    events = {}
    for slot in sorted(codes):
        code = codes[slot]
        address = hash_address(code, seed)
        signature = hash_signature(code, seed)
        if address not in table:
            table[address] = (signature, slot)
            canonical[slot] = slot
            events[slot] = "write"
            continue
        stored_signature, stored_slot = table[address]
        if stored_signature != signature:
            events[slot] = "signature"
            canonical[slot] = slot
        elif codes[stored_slot] != code:
            events[slot] = "collision"
            canonical[slot] = slot
        else:
            events[slot] = "merge"
            canonical[slot] = stored_slot

    # With merging off the table still runs and only its answer is dropped,
    # so the events are the same either way.
    if not merging:
        canonical = {slot: slot for slot in codes}
    return canonical, events


# Strip order

@dataclass(frozen=True)
class SlotTriangle:
    index: int
    flags: int
    slots: tuple

    @property
    def proper(self):
        return len(set(self.slots)) == 3


def other_vertex(slots, u, w):
    return next(slot for slot in slots if slot != u and slot != w)


def continues_edge(triangle, edge):
    # Only the following triangle must be proper, so (a, a, b) is continued
    # across its last edge (a, b).
    u, w = edge
    return u != w and triangle.proper and u in triangle.slots and w in triangle.slots


def strip_order(triangles):
    """Triangles in strip order, and the indices that continued a strip in the walk."""
    unused = sorted(triangles, key=lambda triangle: triangle.index)
    order = []
    continued = set()
    while unused:
        current = unused.pop(0)
        order.append(current)
        edge = current.slots[1:]
        while True:
            candidates = [t for t in unused if continues_edge(t, edge)]
            if not candidates:
                break
            current = candidates[0]
            unused.remove(current)
            order.append(current)
            continued.add(current.index)
            edge = (edge[1], other_vertex(current.slots, *edge))
    return order, continued


# Block planning

@dataclass
class TriangleRecord:
    triangle: SlotTriangle
    continues: bool
    orientation: int = 0
    new_vertex: int = 0


@dataclass
class BlockPlan:
    triangles: list
    records: list
    vertices: list
    widths: tuple
    size: int


def rotations(slots):
    a, b, c = slots
    return {(a, b, c), (b, c, a), (c, a, b)}


def delta_width(deltas):
    if not any(deltas):
        return 0
    width = 1
    for delta in deltas:
        magnitude = delta if delta >= 0 else -delta - 1
        width = max(width, magnitude.bit_length() + 1)
    return width


def plan_block(triangles, codes, config):
    anchor = triangles[0].slots[0]
    used = {slot for triangle in triangles for slot in triangle.slots}
    vertices = [anchor] + sorted(used - {anchor})

    # Continuation, counted within the block. With strips disabled the
    # triangles still come in strip order and only continuation is off.
    records = []
    edge = None
    for triangle in triangles:
        if config.strips and edge is not None and continues_edge(triangle, edge):
            u, w = edge
            new_vertex = other_vertex(triangle.slots, u, w)
            orientation = 0 if (u, w, new_vertex) in rotations(triangle.slots) else 1
            records.append(TriangleRecord(triangle, True, orientation, new_vertex))
            edge = (w, new_vertex)
        else:
            records.append(TriangleRecord(triangle, False))
            edge = triangle.slots[1:]

    # Widths
    widths = []
    for axis in range(3):
        base = axis_code(codes[anchor], axis)
        widths.append(delta_width([axis_code(codes[slot], axis) - base for slot in vertices[1:]]))
    # The header then carries the widest width in all three fields.
    if config.widest:
        widths = [max(widths)] * 3

    continuing = sum(record.continues for record in records)
    size = (HEADER_BITS + 13 * continuing + 20 * (len(records) - continuing)
            + (len(vertices) - 1) * sum(widths))
    return BlockPlan(list(triangles), records, vertices, tuple(widths), size)


class BitWriter:
    def __init__(self):
        self.value = 0
        self.position = 0

    def put(self, value, width):
        if not 0 <= value < 1 << width:
            raise ValueError(f"{value} does not fit in {width} bits")
        self.value |= value << self.position
        self.position += width


def encode_block(plan, codes, leaf_id, config, last):
    writer = BitWriter()
    local = {slot: index for index, slot in enumerate(plan.vertices)}
    anchor = codes[plan.vertices[0]]

    # Header
    writer.put(0, 1)
    writer.put(int(last), 1)
    writer.put(leaf_id, 27)
    writer.put(config.format, 8)
    writer.put(len(plan.vertices), 5)
    writer.put(len(plan.records), 4)
    for axis in range(3):
        writer.put(axis_code(anchor, axis), 16)
    for width in plan.widths:
        writer.put(width, 5)

    # Triangle records
    for record in plan.records:
        writer.put(record.triangle.index, 4)
        writer.put(record.triangle.flags, 3)
        writer.put(int(record.continues), 1)
        if record.continues:
            writer.put(record.orientation, 1)
            writer.put(local[record.new_vertex], 4)
        else:
            for slot in record.triangle.slots:
                writer.put(local[slot], 4)

    # Vertex deltas
    for slot in plan.vertices[1:]:
        for axis in range(3):
            width = plan.widths[axis]
            delta = axis_code(codes[slot], axis) - axis_code(anchor, axis)
            writer.put(delta & ((1 << width) - 1), width)

    if writer.position != plan.size or plan.size > BLOCK_BITS:
        raise AssertionError(f"block of {writer.position} bits planned as {plan.size}")
    return writer.value


def error_block(leaf_id, config, causes):
    return 1 | 1 << 1 | leaf_id << 2 | config.format << 29 | causes << 37


# Packing

@dataclass
class Split:
    depth: int
    kind: str
    size: int
    left: int
    right: int
    axis: int = None
    key_tie: bool = False


@dataclass
class Packed:
    blocks: list
    causes: int = 0
    codes: dict = field(default_factory=dict)
    canonical: dict = field(default_factory=dict)
    events: dict = field(default_factory=dict)
    order: list = field(default_factory=list)
    continued: set = field(default_factory=set)
    splits: list = field(default_factory=list)
    plans: list = field(default_factory=list)


def median_split(subset, codes):
    used = {slot for triangle in subset for slot in triangle.slots}
    extents = []
    for axis in range(3):
        values = [axis_code(codes[slot], axis) for slot in used]
        extents.append(max(values) - min(values))
    axis = extents.index(max(extents))
    keys = [sum(axis_code(codes[slot], axis) for slot in triangle.slots) for triangle in subset]
    ranked = sorted(range(len(subset)), key=lambda position: (keys[position], position))
    half = len(subset) // 2
    left_positions = set(ranked[:half])
    left = [t for position, t in enumerate(subset) if position in left_positions]
    right = [t for position, t in enumerate(subset) if position not in left_positions]
    key_tie = keys[ranked[half - 1]] == keys[ranked[half]]
    return left, right, axis, key_tie


def pack_leaf(leaf, config):
    causes = leaf_causes(leaf)
    if causes:
        return Packed([error_block(leaf.leaf_id, config, causes)], causes)

    codes = {record.slot: vertex_code(record, leaf) for record in leaf.records}
    canonical, events = dedup(codes, config.seed, config.merging)

    # Triangles by canonical slot, then strip order
    triangles = []
    for triangle in leaf.triangles:
        slots = tuple(canonical[leaf.slot_of(ident)] for ident in triangle.ids)
        triangles.append(SlotTriangle(triangle.index, triangle.flags, slots))
    order, continued = strip_order(triangles)

    packed = Packed([], 0, codes, canonical, events, [t.index for t in order], continued)

    def visit(subset, depth):
        plan = plan_block(subset, codes, config)
        if plan.size <= BLOCK_BITS:
            packed.plans.append(plan)
            return
        if len(subset) < 2:
            raise AssertionError("a single triangle overflows")
        half = len(subset) // 2
        if depth < config.depth:
            left, right, axis, key_tie = median_split(subset, codes)
            packed.splits.append(Split(depth, "median", plan.size, len(left), len(right),
                                       axis, key_tie))
        else:
            left, right = subset[:half], subset[half:]
            packed.splits.append(Split(depth, "order", plan.size, len(left), len(right)))
        visit(left, depth + 1)
        visit(right, depth + 1)

    visit(order, 0)
    for number, plan in enumerate(packed.plans):
        last = number == len(packed.plans) - 1
        packed.blocks.append(encode_block(plan, codes, leaf.leaf_id, config, last))
    return packed


def pack_stream(vertex_beats, triangle_beats, config):
    blocks = []
    for leaf in assemble_leaves(vertex_beats, triangle_beats):
        blocks.extend(pack_leaf(leaf, config).blocks)
    return blocks


def block_beats(block):
    """The two blk_data beats of a block, first beat first."""
    mask = (1 << 512) - 1
    return block & mask, block >> 512


# Decoder

class BlockError(ValueError):
    pass


@dataclass
class DecodedTriangle:
    index: int
    flags: int
    continues: bool
    local: tuple
    codes: tuple


@dataclass
class DecodedBlock:
    error: bool
    last: bool
    leaf_id: int
    format: int
    causes: int = 0
    anchor: int = 0
    widths: tuple = ()
    triangles: list = field(default_factory=list)
    vertices: list = field(default_factory=list)
    size: int = 0


class BitReader:
    def __init__(self, value):
        self.value = value
        self.position = 0

    def take(self, width):
        result = field_of(self.value, self.position, width)
        self.position += width
        return result

    def take_signed(self, width):
        result = self.take(width)
        if width and result >> (width - 1):
            result -= 1 << width
        return result


def decode_block(block):
    """Triangles of one block with their codes in winding order."""
    if not 0 <= block < 1 << BLOCK_BITS:
        raise BlockError("block wider than 1024 bits")
    reader = BitReader(block)
    error = reader.take(1)
    last = reader.take(1)
    leaf_id = reader.take(27)
    format_byte = reader.take(8)

    if error:
        causes = reader.take(7)
        if not last or not causes or block >> reader.position:
            raise BlockError("malformed error block")
        return DecodedBlock(True, True, leaf_id, format_byte, causes, size=reader.position)

    count = reader.take(5)
    triangle_count = reader.take(4)
    anchor = tuple(reader.take(16) for _ in range(3))
    widths = tuple(reader.take(5) for _ in range(3))
    if not 1 <= count <= 16 or not 1 <= triangle_count <= MAX_TRIANGLES:
        raise BlockError(f"{count} vertices, {triangle_count} triangles")
    if max(widths) > WIDTH_MAX:
        raise BlockError(f"widths {widths}")
    if format_byte & FORMAT_WIDEST and len(set(widths)) != 1:
        raise BlockError(f"widths {widths} differ with the widest-width format bit")
    strips = not format_byte & FORMAT_NO_STRIPS

    # Triangle records
    entries = []
    edge = None
    for number in range(triangle_count):
        index = reader.take(4)
        flags = reader.take(3)
        continues = reader.take(1)
        if index >= MAX_TRIANGLES:
            raise BlockError(f"triangle index {index}")
        if continues:
            if edge is None or not strips:
                raise BlockError(f"record {number} continues where it cannot")
            u, w = edge
            orientation = reader.take(1)
            new = reader.take(4)
            if u == w or new >= count or new in edge:
                raise BlockError(f"record {number} continues edge {edge} with {new}")
            local = (u, w, new) if orientation == 0 else (w, u, new)
            edge = (w, new)
        else:
            local = tuple(reader.take(4) for _ in range(3))
            if max(local) >= count:
                raise BlockError(f"record {number} names a vertex past {count}")
            if strips and edge is not None and len(set(local)) == 3 \
                    and edge[0] != edge[1] and set(edge) <= set(local):
                raise BlockError(f"record {number} does not continue edge {edge}")
            edge = local[1:]
        entries.append((index, flags, bool(continues), local))

    if entries[0][3][0] != 0:
        raise BlockError("the anchor is not vertex a of the first triangle")
    if {vertex for entry in entries for vertex in entry[3]} != set(range(count)):
        raise BlockError("a vertex is not used by any triangle")

    # Vertex deltas
    vertices = [anchor]
    for _ in range(count - 1):
        vertex = tuple(anchor[axis] + reader.take_signed(widths[axis]) for axis in range(3))
        if not all(0 <= value <= CODE_MAX for value in vertex):
            raise BlockError(f"vertex {vertex} leaves the code range")
        vertices.append(vertex)
    if reader.position > BLOCK_BITS or block >> reader.position:
        raise BlockError(f"bits set past the block's {reader.position} bits")

    packed = [vertex[0] | vertex[1] << 16 | vertex[2] << 32 for vertex in vertices]
    triangles = [DecodedTriangle(index, flags, continues, local,
                                 tuple(packed[vertex] for vertex in local))
                 for index, flags, continues, local in entries]
    return DecodedBlock(False, bool(last), leaf_id, format_byte, 0, packed[0], widths,
                        triangles, packed, reader.position)


class Mismatch(AssertionError):
    pass


def check_leaf(leaf, config, blocks):
    """Decode a leaf's blocks and compare them with the leaf's own triangles."""
    def require(condition, message):
        if not condition:
            raise Mismatch(f"leaf {leaf.leaf_id:#x}: {message}")

    require(blocks, "no block")
    decoded = []
    for block in blocks:
        try:
            decoded.append(decode_block(block))
        except BlockError as error:
            raise Mismatch(f"leaf {leaf.leaf_id:#x}: {error}") from error
    for number, block in enumerate(decoded):
        require(block.leaf_id == leaf.leaf_id, f"block {number} has leaf id {block.leaf_id:#x}")
        require(block.format == config.format, f"block {number} has format {block.format:#x}")
        require(block.last == (number == len(decoded) - 1), f"block {number} last bit")

    causes = leaf_causes(leaf)
    if causes:
        require(len(decoded) == 1 and decoded[0].error, "no single error block")
        require(decoded[0].causes == causes,
                f"causes {decoded[0].causes:#x}, expected {causes:#x}")
        return

    expected = {}
    for triangle in leaf.triangles:
        records = [next(r for r in leaf.records if r.ident == ident) for ident in triangle.ids]
        expected[triangle.index] = (triangle.flags, tuple(vertex_code(r, leaf) for r in records))

    seen = set()
    for number, block in enumerate(decoded):
        require(not block.error, f"block {number} is an error block")
        for triangle in block.triangles:
            require(triangle.index in expected, f"triangle {triangle.index} is not in the leaf")
            require(triangle.index not in seen, f"triangle {triangle.index} appears twice")
            seen.add(triangle.index)
            flags, codes = expected[triangle.index]
            require(triangle.flags == flags, f"triangle {triangle.index} flags")
            a, b, c = triangle.codes
            require(triangle.codes in {codes, (codes[1], codes[2], codes[0]),
                                       (codes[2], codes[0], codes[1])},
                    f"triangle {triangle.index} decodes as {[hex(v) for v in (a, b, c)]}, "
                    f"expected a rotation of {[hex(v) for v in codes]}")
    require(seen == set(expected), f"triangles {sorted(set(expected) - seen)} missing")
