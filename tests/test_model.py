"""Self-tests of the reference model and of the committed case folders."""

import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import tpk_model as tpk  # noqa: E402

CASE_NAMES = ["workload", "splits", "dedup", "malformed", "commits", "edges", "mixed",
              "nomerge", "nomerge_workload", "flip"]
OWN_CASE_NAMES = ["alignment"]
CASE_FOLDERS = [("cases", name) for name in CASE_NAMES] + [("own_cases", name) for name in OWN_CASE_NAMES]
UNIT_MIN = (0, 0, 0)
UNIT_RECIPROCAL = (0x3F800000,) * 3


def one_leaf(records, triangles, box_min=UNIT_MIN, box_reciprocal=UNIT_RECIPROCAL, leaf_id=0x123):
    """records are (x, y, z, id) bit patterns, triangles (a, b, c, flags) ids."""
    box = tpk.box_word(box_min, box_reciprocal)
    vertex = []
    beats = max(1, (len(records) + 3) // 4)
    for beat in range(beats):
        chunk = records[4 * beat:4 * beat + 4]
        valid = (1 << len(chunk)) - 1
        chunk = chunk + [None] * (4 - len(chunk))
        vertex.append((box, tpk.vertex_beat(chunk, valid, beat == beats - 1, leaf_id)))
    triangle = []
    beats = max(1, (len(triangles) + 2) // 3)
    for beat in range(beats):
        chunk = triangles[3 * beat:3 * beat + 3]
        valid = (1 << len(chunk)) - 1
        chunk = chunk + [None] * (3 - len(chunk))
        triangle.append(tpk.triangle_beat(chunk, valid, beat == beats - 1, leaf_id))
    return tpk.assemble_leaves(vertex, triangle)[0]


def integer_records(positions):
    """Records at integer positions under the unit box, ids from 1."""
    return [(tpk.f32(x), tpk.f32(y), tpk.f32(z), index + 1)
            for index, (x, y, z) in enumerate(positions)]


FAN = [(0, 0, 0), (1, 1, 3), (2, 4, 1), (3, 2, 4), (4, 2, 2)]


# Quantizer

@pytest.mark.parametrize("x, minimum, reciprocal, code", [
    (0x40200000, 0x00000000, 0x3F800000, 3),        # 2.5, half rounds up
    (0x3F000000, 0x00000000, 0x3F800000, 1),        # 0.5
    (0x40200000, 0x30800000, 0x3F800000, 2),        # 2.5 - 2^-30, truncated below the half
    (0x477DE880, 0x35800000, 0x3F800000, 65000),    # 65000.5 - 2^-20
    (0x40200000, 0x00000000, 0x40400000, 8),        # 2.5 x 3 = 7.5
    (0x40A00000, 0x00000000, 0x3DCCCCCD, 1),        # 5 x 0.1f is just above 0.5
    (0xBF800000, 0x00000000, 0x3F800000, 0),        # below the box
    (0x40000000, 0x40000000, 0x3F800000, 0),        # on the box minimum
    (0x477FFE80, 0x00000000, 0x3F800000, 65535),    # 65534.5
    (0x477FFF80, 0x00000000, 0x3F800000, 65535),    # 65535.5 saturates
    (0x477FFE7F, 0x00000000, 0x3F800000, 65534),    # 65534.49609375
    (0x47C35000, 0x00000000, 0x3F800000, 65535),    # 100000
    (0x00000010, 0xBF800000, 0x3F800000, 1),        # subnormal x is 0, minimum -1
    (0x80000000, 0xC0000000, 0x3F800000, 2),        # -0 minus -2
    (0x40A00000, 0x80000001, 0x3F800000, 5),        # negative subnormal minimum
])
def test_quantize(x, minimum, reciprocal, code):
    assert tpk.quantize(x, minimum, reciprocal) == code


@pytest.mark.parametrize("reciprocal", [0x00000000, 0x80000000, 0x7F800000, 0x00000001,
                                        0x007FFFFF, 0x80000001])
def test_flat_axis(reciprocal):
    assert tpk.quantize(0x40A00000, 0x00000000, reciprocal) == 0
    assert not tpk.is_bad_reciprocal(reciprocal)


@pytest.mark.parametrize("reciprocal", [0x7FC00000, 0xFFC00000, 0xBF800000, 0xFF800000, 0x80800000])
def test_bad_reciprocal(reciprocal):
    assert tpk.is_bad_reciprocal(reciprocal)
    with pytest.raises(ValueError):
        tpk.quantize(0x40A00000, 0x00000000, reciprocal)


def test_subnormal_difference():
    # 1.5 x 2^-126 - 2^-126 = 2^-127 is subnormal; 2^-125 - 2^-126 is not
    assert tpk.quantize(0x00C00000, 0x00800000, 0x7F400000) == 0
    assert tpk.quantize(0x01000000, 0x00800000, 0x7F400000) == 3


def test_overflowing_difference():
    # FLT_MAX - (-FLT_MAX) rounds toward zero to FLT_MAX, x 2^-126 = 4 - 2^-22
    assert tpk.quantize(0x7F7FFFFF, 0xFF7FFFFF, 0x00800000) == 4
    assert tpk.quantize(0x00000000, 0xFF7FFFFF, 0x00800000) == 4
    assert tpk.quantize(0xFF000000, 0xFF7FFFFF, 0x00800000) == 2


def test_shared_vertex():
    # reciprocal 4, minima 0 and 8 on the quarter grid, shared x = 9.625
    shared = (tpk.f32(9.625), tpk.f32(1.0), tpk.f32(2.0))
    assert tpk.quantize(shared[0], tpk.f32(0.0), tpk.f32(4.0)) == 39
    assert tpk.quantize(shared[0], tpk.f32(8.0), tpk.f32(4.0)) == 7

    reciprocal = (tpk.f32(4.0),) * 3
    others = [[(tpk.f32(1.0), 0, 0, 2), (tpk.f32(3.5), 0, 0, 3)],
              [(tpk.f32(8.25), 0, 0, 2), (tpk.f32(12.0), 0, 0, 3)]]
    positions = []
    for minimum, extra in zip((0.0, 8.0), others):
        leaf = one_leaf([shared + (1,)] + extra, [(2, 1, 3, 0)],
                        box_min=(tpk.f32(minimum), 0, 0), box_reciprocal=reciprocal)
        block = tpk.decode_block(tpk.pack_leaf(leaf, tpk.RESET_CONFIG).blocks[0])
        code = block.triangles[0].codes[1]
        positions.append(tuple(tpk.decoded_position(code, leaf, axis) for axis in range(3)))
    assert positions[0] == positions[1] == (Fraction(39, 4), Fraction(1), Fraction(2))


# Dedup

def test_hash():
    assert tpk.hash_address(0x123456789ABC, 0) == 0x5ED
    assert tpk.hash_signature(0x123456789ABC, 0) == 0x123456789
    assert tpk.hash_signature(0x123456789ABC, 0xDEADBEEF) == 0xA4D182F92
    assert tpk.hash_address(0x123456789ABC, 0xDEADBEEF) == 0x351


def test_collision_pair():
    assert tpk.hash_address(0x000000000000, 0) == tpk.hash_address(0x000000000801, 0) == 0
    assert tpk.hash_signature(0x000000000000, 0) == tpk.hash_signature(0x000000000801, 0) == 0
    canonical, events = tpk.dedup({0: 0x000, 1: 0x801, 2: 0x801, 3: 0x000}, 0)
    assert canonical == {0: 0, 1: 1, 2: 2, 3: 0}
    assert events == {0: "write", 1: "collision", 2: "collision", 3: "merge"}

    # the analogue under another seed, which no longer collides with seed 0
    seed = 0xC0FFEE42
    word = tpk.hash_preimage(0, seed)
    other = tpk.hash_preimage(0x801, seed)
    assert tpk.hash_word(word, seed) == 0
    assert tpk.hash_word(other, seed) == 0x801
    assert tpk.hash_word(0x801, seed) ^ tpk.hash_word(0, seed) != 0x801
    # the later copies of the second code lose their merge
    canonical, _ = tpk.dedup({4: other, 9: word, 11: word, 15: other}, seed)
    assert canonical == {4: 4, 9: 9, 11: 11, 15: 4}


def test_hash_mix_is_one_to_one():
    rng = random.Random(5)
    for _ in range(200):
        seed = rng.getrandbits(32)
        code = rng.getrandbits(48)
        assert tpk.hash_preimage(tpk.hash_word(code, seed), seed) == code


def test_collision_pair_in_a_block():
    records = integer_records([(0, 0, 0), (1, 1, 0), (0, 0, 0), (2048 + 1, 0, 0)])
    records[3] = (tpk.f32(2049.0), 0, 0, 4)
    leaf = one_leaf(records, [(1, 2, 3, 0), (3, 4, 2, 0)])
    packed = tpk.pack_leaf(leaf, tpk.RESET_CONFIG)
    assert packed.codes[3] == 0x801
    assert packed.canonical == {0: 0, 1: 1, 2: 0, 3: 3}
    tpk.check_leaf(leaf, tpk.RESET_CONFIG, packed.blocks)


# Strip order and continuation

def test_strip_fan():
    leaf = one_leaf(integer_records(FAN), [(1, 2, 3, 1), (3, 2, 4, 2), (2, 4, 5, 3)])
    packed = tpk.pack_leaf(leaf, tpk.RESET_CONFIG)
    assert packed.order == [0, 1, 2]
    assert packed.continued == {1}
    block = packed.blocks[0]

    # T1 record after the header and T0's 20 bits: index 1, flags 2, continues,
    # orientation 1 because (w, u, n) = (2, 1, 3), new vertex local 3
    record = tpk.field_of(block, 109 + 20, 13)
    assert record == 1 | 2 << 4 | 1 << 7 | 1 << 8 | 3 << 9
    decoded = tpk.decode_block(block)
    assert [t.local for t in decoded.triangles] == [(0, 1, 2), (2, 1, 3), (1, 3, 4)]
    assert [t.continues for t in decoded.triangles] == [False, True, False]
    assert decoded.widths == (4, 4, 4)
    assert decoded.size == 109 + 20 + 13 + 20 + 4 * (4 + 4 + 4)
    tpk.check_leaf(leaf, tpk.RESET_CONFIG, packed.blocks)


def test_three_triangles_on_one_edge():
    a, b, c, d, e = 1, 2, 3, 4, 5
    leaf = one_leaf(integer_records(FAN), [(a, b, c, 0), (d, a, b, 0), (a, b, e, 0)])
    packed = tpk.pack_leaf(leaf, tpk.RESET_CONFIG)
    assert packed.order == [0, 1, 2]
    decoded = tpk.decode_block(packed.blocks[0])
    assert [t.continues for t in decoded.triangles] == [False, False, True]
    assert tpk.field_of(packed.blocks[0], 109 + 40 + 8, 5) == 0 | 4 << 1
    tpk.check_leaf(leaf, tpk.RESET_CONFIG, packed.blocks)


def test_strips_disabled_keep_strip_order():
    leaf = one_leaf(integer_records(FAN), [(1, 2, 3, 0), (2, 4, 5, 0), (3, 2, 4, 0)])
    config = tpk.Config(0, tpk.FORMAT_NO_STRIPS, 4)
    packed = tpk.pack_leaf(leaf, config)
    assert packed.order == [0, 2, 1]
    triangles = tpk.decode_block(packed.blocks[0]).triangles
    assert [t.index for t in triangles] == [0, 2, 1]
    assert not any(t.continues for t in triangles)


def test_degenerate_triangle_starts_a_strip():
    leaf = one_leaf(integer_records(FAN), [(1, 1, 2, 0), (4, 1, 2, 0), (1, 2, 3, 0)])
    packed = tpk.pack_leaf(leaf, tpk.RESET_CONFIG)
    assert packed.order == [0, 1, 2]
    assert [r.continues for r in packed.plans[0].records] == [False, True, False]


# Widths and sizes

@pytest.mark.parametrize("deltas, width", [
    ([0, 0], 0), ([-1], 1), ([0, -1], 1), ([1], 2), ([-2], 2), ([32767], 16),
    ([-32768], 16), ([32768], 17), ([-65535], 17), ([65535, -3], 17),
])
def test_delta_width(deltas, width):
    assert tpk.delta_width(deltas) == width


def test_only_depth_zero_splits():
    # seven triangles with 16 vertices at the widest width still fit
    assert tpk.HEADER_BITS + 7 * 20 + 15 * 3 * tpk.WIDTH_MAX == 1014
    assert tpk.HEADER_BITS + 20 + 2 * 3 * tpk.WIDTH_MAX == 231


# Splits

def spread_leaf(seed):
    rng = random.Random(seed)
    positions = [(rng.randrange(65536), rng.randrange(65536), rng.randrange(65536))
                 for _ in range(16)]
    triangles = [(i + 1, 13 + i % 4, (i * 7 + 3) % 16 + 1, i % 8) for i in range(12)]
    return one_leaf(integer_records(positions), triangles, leaf_id=0x7000000 | seed)


def test_median_ties():
    # x and y extents are both 10, so x is taken; three keys of 15 meet at the median
    codes = {0: 0, 1: 10, 2: 5 | 10 << 16, 3: 10 << 16}
    subset = [tpk.SlotTriangle(index, 0, slots) for index, slots in
              enumerate([(0, 1, 2), (1, 2, 3), (2, 0, 1), (0, 1, 3)])]
    left, right, axis, key_tie = tpk.median_split(subset, codes)
    assert axis == 0 and key_tie
    assert [t.index for t in left] == [0, 3]
    assert [t.index for t in right] == [1, 2]


@pytest.mark.parametrize("depth", [0, 1, 4])
def test_split_leaf_decodes(depth):
    leaf = spread_leaf(3)
    config = tpk.Config(0x1234, 0x00, depth)
    packed = tpk.pack_leaf(leaf, config)
    assert len(packed.blocks) == 2
    assert [split.kind for split in packed.splits] == ["order" if depth == 0 else "median"]
    left = packed.plans[0].triangles
    assert len(left) == 6
    if depth == 0:
        assert [t.index for t in left] == packed.order[:6]
    else:
        axis = packed.splits[0].axis
        keys = {t.index: sum(tpk.axis_code(packed.codes[s], axis) for s in t.slots)
                for t in packed.plans[0].triangles + packed.plans[1].triangles}
        assert max(keys[t.index] for t in left) <= min(keys[t.index] for t in packed.plans[1].triangles)
    decoded = [tpk.decode_block(block) for block in packed.blocks]
    assert [block.last for block in decoded] == [False, True]
    tpk.check_leaf(leaf, config, packed.blocks)


def test_widest_format():
    leaf = spread_leaf(5)
    config = tpk.Config(0, tpk.FORMAT_WIDEST, 4)
    for block in tpk.pack_leaf(leaf, config).blocks:
        widths = tpk.decode_block(block).widths
        assert len(set(widths)) == 1


# Malformed leaves

def test_error_block_bits():
    records = integer_records(FAN)
    records[2] = (0x7FC00000,) + records[2][1:]
    leaf = one_leaf(records, [(1, 2, 3, 0)], leaf_id=0x5A5A5A5)
    config = tpk.Config(0, 0x8D, 4)
    packed = tpk.pack_leaf(leaf, config)
    assert packed.causes == tpk.CAUSE_COORDINATE
    assert packed.blocks == [0x111B6969697]
    tpk.check_leaf(leaf, config, packed.blocks)


def test_dropped_beats():
    box = tpk.box_word(UNIT_MIN, UNIT_RECIPROCAL)
    record = (tpk.f32(1.0), 0, 0, 7)
    vertex = [(box, tpk.vertex_beat([record, None, None, None], 1, beat == 4, 9)) for beat in range(5)]
    triangle = [tpk.triangle_beat([(7, 7, 7, 0), None, None], 1, True, 9)]
    leaf = tpk.assemble_leaves(vertex, triangle)[0]
    assert len(leaf.records) == 4
    assert tpk.leaf_causes(leaf) == tpk.CAUSE_VERTEX_BEATS


def test_lower_slot_wins():
    records = integer_records(FAN)
    records[3] = records[3][:3] + (2,)
    leaf = one_leaf(records, [(1, 2, 3, 0)])
    assert leaf.slot_of(2) == 1


def test_stream_and_beats():
    records = integer_records(FAN)
    box = tpk.box_word(UNIT_MIN, UNIT_RECIPROCAL)
    vertex = [(box, tpk.vertex_beat(records[:4], 0b1111, False, 1)),
              (box, tpk.vertex_beat([records[4], None, None, None], 0b0001, True, 1))]
    triangle = [tpk.triangle_beat([(1, 2, 3, 0), None, None], 0b001, True, 1)]
    blocks = tpk.pack_stream(vertex * 2, triangle * 2, tpk.RESET_CONFIG)
    leaf = one_leaf(records, [(1, 2, 3, 0)], leaf_id=1)
    assert blocks == tpk.pack_leaf(leaf, tpk.RESET_CONFIG).blocks * 2
    low, high = tpk.block_beats(blocks[0])
    assert low | high << 512 == blocks[0] and high >> 512 == 0


# Deliberately wrong blocks

def fan_block():
    leaf = one_leaf(integer_records(FAN), [(1, 2, 3, 1), (3, 2, 4, 2), (2, 4, 5, 3)])
    return leaf, tpk.pack_leaf(leaf, tpk.RESET_CONFIG).blocks[0]


def test_flipped_index_bit_is_caught():
    leaf, block = fan_block()
    tpk.check_leaf(leaf, tpk.RESET_CONFIG, [block])
    # T2's local index of c, 4 becomes 0
    flipped = block ^ 1 << (109 + 20 + 13 + 16 + 2)
    with pytest.raises(tpk.Mismatch):
        tpk.check_leaf(leaf, tpk.RESET_CONFIG, [flipped])


@pytest.mark.parametrize("bit", [1, 40, 109 + 4, 109 + 20 + 8, 109 + 53, 1023])
def test_other_flipped_bits_are_caught(bit):
    leaf, block = fan_block()
    with pytest.raises(tpk.Mismatch):
        tpk.check_leaf(leaf, tpk.RESET_CONFIG, [block ^ 1 << bit])


def test_missing_triangle_is_caught():
    leaf = spread_leaf(3)
    blocks = tpk.pack_leaf(leaf, tpk.RESET_CONFIG).blocks
    with pytest.raises(tpk.Mismatch):
        tpk.check_leaf(leaf, tpk.RESET_CONFIG, blocks[1:])


# Merging off

MERGED = tpk.Config(0, 0x00, 4)
UNMERGED = tpk.Config(0, tpk.FORMAT_NO_MERGE, 4)


def repeats_leaf():
    # slots 0, 1 and 3 share a position in beat 0, slots 2, 6 and 9 across beats
    positions = [(10, 20, 30), (10, 20, 30), (50, 1, 7), (10, 20, 30),
                 (3, 3, 3), (90, 4, 12), (50, 1, 7), (7, 70, 5),
                 (44, 2, 8), (50, 1, 7)]
    triangles = [(1, 3, 5, 0), (2, 5, 6, 1), (4, 7, 8, 2), (3, 9, 10, 3), (6, 10, 2, 4)]
    return one_leaf(integer_records(positions), triangles)


def test_repeats_merge_only_with_bit_2_clear():
    leaf = repeats_leaf()
    merged = tpk.pack_leaf(leaf, MERGED)
    unmerged = tpk.pack_leaf(leaf, UNMERGED)
    assert merged.canonical == {0: 0, 1: 0, 2: 2, 3: 0, 4: 4, 5: 5, 6: 2, 7: 7, 8: 8, 9: 2}
    assert unmerged.canonical == {slot: slot for slot in range(10)}
    # the table runs alike, so only the answer differs
    assert unmerged.events == merged.events
    assert list(merged.events.values()).count("merge") == 4

    merged_block = tpk.decode_block(merged.blocks[0])
    unmerged_block = tpk.decode_block(unmerged.blocks[0])
    assert len(merged_block.vertices) == 6
    assert len(unmerged_block.vertices) == 10
    assert sorted(merged_block.vertices) == sorted(set(unmerged_block.vertices))
    assert merged_block.format == 0x00 and unmerged_block.format == 0x04
    tpk.check_leaf(leaf, MERGED, merged.blocks)
    tpk.check_leaf(leaf, UNMERGED, unmerged.blocks)


def test_twins_are_a_proper_triangle_without_merging():
    # (1, 2, 3) has two records at one position: degenerate when merged
    positions = [(0, 0, 0), (5, 5, 5), (5, 5, 5), (9, 1, 4), (2, 8, 6)]
    leaf = one_leaf(integer_records(positions), [(1, 2, 3, 0), (2, 3, 4, 0), (3, 4, 5, 0)])
    merged = tpk.pack_leaf(leaf, MERGED)
    unmerged = tpk.pack_leaf(leaf, UNMERGED)
    assert [r.triangle.slots for r in merged.plans[0].records] == [(0, 1, 1), (1, 1, 3), (1, 3, 4)]
    assert [r.continues for r in merged.plans[0].records] == [False, False, True]
    assert [r.triangle.slots for r in unmerged.plans[0].records] == [(0, 1, 2), (1, 2, 3), (2, 3, 4)]
    assert [r.continues for r in unmerged.plans[0].records] == [False, True, True]
    tpk.check_leaf(leaf, MERGED, merged.blocks)
    tpk.check_leaf(leaf, UNMERGED, unmerged.blocks)


def test_split_only_without_merging():
    rng = random.Random(11)
    positions = [(rng.randrange(65536), rng.randrange(65536), rng.randrange(65536)) for _ in range(8)]
    positions = [positions[index // 2] for index in range(16)]
    triangles = [(i + 1, 16 - i, (i + 5) % 16 + 1, 0) for i in range(8)]
    triangles += [(i + 9, i + 1, (i + 3) % 16 + 1, 0) for i in range(4)]
    leaf = one_leaf(integer_records(positions), triangles)
    merged = tpk.pack_leaf(leaf, MERGED)
    unmerged = tpk.pack_leaf(leaf, UNMERGED)
    assert len(merged.blocks) == 1 and not merged.splits
    assert len(merged.plans[0].vertices) == 8
    assert len(unmerged.blocks) >= 2 and unmerged.splits
    assert unmerged.splits[0].size > tpk.BLOCK_BITS
    tpk.check_leaf(leaf, MERGED, merged.blocks)
    tpk.check_leaf(leaf, UNMERGED, unmerged.blocks)


def test_repeated_id_takes_the_lower_slot_without_merging():
    records = integer_records(FAN)
    records[3] = records[3][:3] + (2,)
    leaf = one_leaf(records, [(1, 2, 3, 0), (2, 5, 1, 0)])
    packed = tpk.pack_leaf(leaf, UNMERGED)
    assert leaf.slot_of(2) == 1
    assert packed.plans[0].vertices == [0, 1, 2, 4]
    tpk.check_leaf(leaf, UNMERGED, packed.blocks)


@pytest.mark.parametrize("high_bits", [0x08, 0x50, 0xF8])
def test_bits_7_to_3_are_carried_only(high_bits):
    leaf = repeats_leaf()
    for low_bits in (0x00, 0x01, 0x02, 0x04, 0x07):
        plain = tpk.Config(0x1234, low_bits, 4)
        tagged = tpk.Config(0x1234, high_bits | low_bits, 4)
        plain_blocks = tpk.pack_leaf(leaf, plain).blocks
        tagged_blocks = tpk.pack_leaf(leaf, tagged).blocks
        assert [b ^ (high_bits << 29) for b in plain_blocks] == tagged_blocks
        assert tpk.decode_block(tagged_blocks[0]).format == high_bits | low_bits
        tpk.check_leaf(leaf, tagged, tagged_blocks)


# Committed cases

def read_hex(folder, name):
    lines = (folder / name).read_text().splitlines()
    assert lines[0].startswith("// generated by tests/gen_cases.py")
    return [int(line, 16) for line in lines[1:] if line and not line.startswith("//")]


@pytest.mark.parametrize("group, name", CASE_FOLDERS)
def test_case_folder_matches_model(group, name):
    folder = ROOT / "tests" / group / name
    size = read_hex(folder, "size.hex")[0]
    leaf_count, config_count = size >> 8, size & 0xFF
    vertex = [(word >> 512, word & ((1 << 512) - 1)) for word in read_hex(folder, "vtx.hex")]
    triangle = read_hex(folder, "tri.hex")
    lines = read_hex(folder, "leaves.hex")
    configs = [tpk.Config(word >> 16, word >> 8 & 0xFF, word & 0xFF) for word in read_hex(folder, "cfg.hex")]
    counts = read_hex(folder, "count.hex")
    blocks = read_hex(folder, "blk.hex")
    assert len(lines) == leaf_count and len(configs) == config_count
    assert len(counts) == leaf_count * config_count

    leaves = []
    for line in lines:
        first_vertex, vertex_beats = line >> 32, line >> 24 & 0xFF
        first_triangle, triangle_beats = line >> 8 & 0xFFFF, line & 0xFF
        leaves.extend(tpk.assemble_leaves(vertex[first_vertex:first_vertex + vertex_beats],
                                          triangle[first_triangle:first_triangle + triangle_beats]))
    assert len(leaves) == leaf_count

    for number, config in enumerate(configs):
        for index, leaf in enumerate(leaves):
            count = counts[number * leaf_count + index]
            first, many = count >> 8, count & 0xFF
            expected = blocks[first:first + many]
            assert tpk.pack_leaf(leaf, config).blocks == expected, f"leaf {index}, config {number}"
            tpk.check_leaf(leaf, config, expected)
