#!/usr/bin/env python3
"""Leaf classes for the throughput probe, by their load on the dedup banks."""

from __future__ import annotations

import argparse
import itertools
import multiprocessing
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import tpk_model as tpk  # noqa: E402
import gen_cases as gc  # noqa: E402

SEED = 0  # the reset configuration's hash seed
CONFIG = tpk.RESET_CONFIG
WINDOW = 4096  # code span per axis of a leaf, so that no leaf splits
LEAVES = 128


def address(code):
    return tpk.hash_address(code, SEED)


def bank(code):
    return address(code) & 7


class Codes:
    """Codes of one leaf, inside a window of WINDOW codes per axis."""

    def __init__(self, rng):
        self.rng = rng
        # x is aligned to 2048 so that its low eleven bits can be chosen freely
        self.base = [rng.randrange(0, 65536 - WINDOW, 2048),
                     rng.randrange(0, 65536 - WINDOW, 8),
                     rng.randrange(0, 65536 - WINDOW, 8)]
        self.used = set()
        self.addresses = set()

    def _take(self, code, fresh_address):
        if code in self.used:
            return False
        if fresh_address and address(code) in self.addresses:
            return False
        self.used.add(code)
        self.addresses.add(address(code))
        return True

    def random_code(self):
        x, y, z = (self.base[axis] + self.rng.randrange(WINDOW) for axis in range(3))
        return x | y << 16 | z << 32

    def in_bank(self, target):
        """A new code on a new address in the given bank."""
        while True:
            code = self.random_code()
            # under seed 0 the mix is the identity, and address bits 2:0 take
            # x bits 2:0 straight, so flipping them moves the bank
            code ^= (bank(code) ^ target) & 7
            assert bank(code) == target
            if self._take(code, True):
                return code

    def on_address(self, target):
        """A new code on the given address (it may already hold others)."""
        while True:
            code = self.random_code() & ~0x7FF
            # address bits 10:0 take x bits 10:0 straight (seed 0)
            code |= (address(code) ^ target) & 0x7FF
            assert address(code) == target
            if self._take(code, False):
                return code

    def low_bits(self, bits):
        """A new code that differs from the window's base only in the low bits of each axis."""
        while True:
            code = 0
            for axis in range(3):
                code |= (self.base[axis] + self.rng.randrange(1 << bits)) << (16 * axis)
            if self._take(code, False):
                return code

    def anywhere(self, avoid_banks=(), fresh_address=True):
        while True:
            code = self.random_code()
            if bank(code) in avoid_banks:
                continue
            if self._take(code, fresh_address):
                return code


def fill(codes, rows, loads, cap=2, avoid=()):
    """Fill the empty places of rows with new codes on banks below cap probes.

    loads counts probes per bank; banks in avoid get none.
    """
    for beat in range(4):
        for lane in range(4):
            if rows[beat][lane] is None:
                choices = [b for b in range(8) if b not in avoid and loads[b] < cap]
                target = codes.rng.choice(choices)
                rows[beat][lane] = codes.in_bank(target)
                loads[target] += 1
    return rows


def leaf_beats(rng, leaf_id, rows):
    """A leaf of the 16 codes in rows (4 beats of 4) under the unit box, 12 covering triangles."""
    flat = [code for row in rows for code in row]
    ids = gc.unique_ids(rng, 16)
    slots = [gc.code_point(code) + (ids[index],) for index, code in enumerate(flat)]
    triangles = [tuple(ids[v] for v in triangle) + (rng.getrandbits(3),)
                 for triangle in gc.covering_triangles(rng, list(range(16)))]
    return gc.build_leaf(leaf_id, gc.UNIT_MIN, gc.UNIT_RECIPROCAL, slots, triangles)


# Classes. Each takes (rng, number of leaves) and returns a list of rows
# (4 x 4 codes) or of LeafBeats already built.

def mesh(rng, count):
    """Mesh patches as in the workload case: strips of 7 columns with two repeated positions, pairs of strips."""
    leaves = []
    for number in range(count):
        if number % 4 == 3:
            leaves.append(gc.patch_leaf(rng, 0, columns=4, duplicates=0, shape="pair"))
        else:
            leaves.append(gc.patch_leaf(rng, 0, columns=7, duplicates=2,
                                        flat_axis=2 if number % 8 == 1 else None))
    return leaves


def pool_spread(rng, count):
    """16 records drawn from a pool of 6 positions spread over the whole code range."""
    result = []
    for _ in range(count):
        pool = [rng.getrandbits(48) for _ in range(6)]
        rows = [[rng.choice(pool) for _ in range(4)] for _ in range(4)]
        result.append(rows)
    return result


def b4_beat(rng, count):
    """Four banks, four codes each, every bank's four in one beat (a beat is one bank)."""
    result = []
    for _ in range(count):
        codes = Codes(rng)
        banks = rng.sample(range(8), 4)
        result.append([[codes.in_bank(banks[beat]) for _ in range(4)] for beat in range(4)])
    return result


def b4_last_first(rng, count):
    """Banks 0 and 1 get four codes in one beat, in the last beat of one leaf and the first of the next."""
    result = []
    for number in range(count):
        codes = Codes(rng)
        order = [1, 2, 3, 0] if number % 2 == 0 else [0, 3, 2, 1]
        result.append([[codes.in_bank(order[beat]) for _ in range(4)] for beat in range(4)])
    return result


def b4_random(rng, count):
    """Four random banks, four codes each, in random places."""
    result = []
    for _ in range(count):
        codes = Codes(rng)
        flat = [codes.in_bank(b) for b in rng.sample(range(8), 4) for _ in range(4)]
        rng.shuffle(flat)
        result.append([flat[4 * beat:4 * beat + 4] for beat in range(4)])
    return result


def b4_fixed_random(rng, count):
    """Banks 0 to 3, four codes each in every leaf, in random places."""
    result = []
    for _ in range(count):
        codes = Codes(rng)
        flat = [codes.in_bank(b) for b in range(4) for _ in range(4)]
        rng.shuffle(flat)
        result.append([flat[4 * beat:4 * beat + 4] for beat in range(4)])
    return result


def pattern_rows(rng, compositions, reads, target=0):
    """Leaves whose bank `target` probes follow the compositions (probes per beat) in turn.

    With reads, the bank's codes of a leaf share one address: the first
    probe writes code X, and each later beat reads X back on the bank's last
    lane of the beat (so that it queues behind the others) and reads other
    codes on the same address on its other lanes, so that every probe after
    the first beat's is a read that the leaf waits for. Without, every probe
    is a write on an address of its own. The other lanes get new codes on
    the other banks, at most three probes a bank.
    """
    result = []
    for composition in compositions:
        codes = Codes(rng)
        rows = [[None] * 4 for _ in range(4)]
        loads = [0] * 8
        first = None
        for beat, k in enumerate(composition):
            lanes = sorted(rng.sample(range(4), k))
            for position, lane in enumerate(lanes):
                if not reads:
                    code = codes.in_bank(target)
                elif first is None:
                    first = codes.in_bank(target)
                    code = first
                elif position == len(lanes) - 1 and first not in rows[beat]:
                    code = first
                else:
                    code = codes.on_address(address(first))
                rows[beat][lane] = code
            loads[target] += k
        result.append(fill(codes, rows, loads, cap=3, avoid=(target,)))
    return result


COMPOSITIONS = [c for c in itertools.product(range(5), repeat=4) if sum(c) == 4]


def composition_walk():
    """Every ordered pair of the 35 ways to spread four probes over four beats, one after the other."""
    # Eulerian circuit of the complete digraph with loops, by Hierholzer
    n = len(COMPOSITIONS)
    left = {v: list(range(n)) for v in range(n)}
    stack, walk = [0], []
    while stack:
        v = stack[-1]
        if left[v]:
            stack.append(left[v].pop())
        else:
            walk.append(stack.pop())
    walk.reverse()
    return [COMPOSITIONS[v] for v in walk]


def pairs_rows(rng, reads):
    """Bank 0 gets the probes of each composition of composition_walk() in turn (see pattern_rows)."""
    return pattern_rows(rng, composition_walk(), reads)


def b4_pairs_writes(rng, count):
    """All ordered pairs of placements of four probes on bank 0, every probe a write."""
    return pairs_rows(rng, False)


def b4_pairs_reads(rng, count):
    """All ordered pairs of placements of four probes on bank 0, every probe in a later beat than the first a read."""
    return pairs_rows(rng, True)


def backlog_read(rng, count):
    """Bank 0: four writes in the last beat, then the next leaf writes X in beat 0 and reads it last in beat 1 behind two others."""
    result = []
    for number in range(count):
        codes = Codes(rng)
        rows = [[None] * 4 for _ in range(4)]
        loads = [0] * 8
        if number % 2 == 0:
            rows[3] = [codes.in_bank(0) for _ in range(4)]
        else:
            x = codes.in_bank(0)
            rows[0][0] = x
            rows[1][0] = codes.in_bank(0)
            rows[1][1] = codes.in_bank(0)
            rows[1][3] = x
        loads[0] = 4
        result.append(fill(codes, rows, loads, cap=3, avoid=(0,)))
    return result


def rep_every_beat(rng, count):
    """One code of bank 0 in every beat (one code, four probes), nothing else on bank 0."""
    result = []
    for _ in range(count):
        codes = Codes(rng)
        x = codes.in_bank(0)
        rows = [[None] * 4 for _ in range(4)]
        for beat in range(4):
            rows[beat][rng.randrange(4)] = x
        loads = [0] * 8
        loads[0] = 4
        result.append(fill(codes, rows, loads, cap=3, avoid=(0,)))
    return result


def repeated(rng, count, per_code, copies, extra=0):
    """per_code different codes of bank 0, each in `copies` beats, plus `extra` codes once each."""
    result = []
    for _ in range(count):
        codes = Codes(rng)
        rows = [[None] * 4 for _ in range(4)]
        free = {beat: list(range(4)) for beat in range(4)}
        for _ in range(per_code):
            x = codes.in_bank(0)
            beats = sorted(rng.sample([b for b in range(4) if free[b]], copies))
            for beat in beats:
                lane = free[beat].pop(rng.randrange(len(free[beat])))
                rows[beat][lane] = x
        for _ in range(extra):
            beat = rng.choice([b for b in range(4) if free[b]])
            lane = free[beat].pop(rng.randrange(len(free[beat])))
            rows[beat][lane] = codes.in_bank(0)
        loads = [0] * 8
        loads[0] = 16
        result.append(fill(codes, rows, loads, cap=3, avoid=(0,)))
    return result


def rep4_twice(rng, count):
    """Four codes of bank 0, each in two beats: four codes, eight probes."""
    return repeated(rng, count, 4, 2)


def rep4_every_beat(rng, count):
    """Four codes of bank 0, each in every beat: four codes, sixteen probes."""
    return repeated(rng, count, 4, 4)


def rep1_plus3(rng, count):
    """One code of bank 0 in every beat and three more once: four codes, seven probes."""
    return repeated(rng, count, 1, 4, extra=3)


def rep2_twice(rng, count):
    """Two codes of bank 0, each in two beats: two codes, four probes."""
    return repeated(rng, count, 2, 2)


def one_bank(rng, count, number, fixed=True):
    """`number` different codes on one bank (bank 0, or a random one per leaf), in random places."""
    result = []
    for _ in range(count):
        codes = Codes(rng)
        target = 0 if fixed else rng.randrange(8)
        flat = [codes.in_bank(target) for _ in range(number)] + [None] * (16 - number)
        rng.shuffle(flat)
        rows = [flat[4 * beat:4 * beat + 4] for beat in range(4)]
        loads = [0] * 8
        loads[target] = 16
        result.append(fill(codes, rows, loads, cap=3, avoid=(target,)))
    return result


def alternating(rng, count, first, second):
    """Bank 0 gets `first` codes in even leaves and `second` in odd ones, in random places."""
    result = []
    for number in range(count):
        result += one_bank(rng, 1, first if number % 2 == 0 else second)
    return result


def same_address(rng, count, fixed):
    """Sixteen different codes on one address, a random one per leaf or the same in every leaf."""
    result = []
    target = rng.randrange(2048)
    for _ in range(count):
        codes = Codes(rng)
        here = target if fixed else rng.randrange(2048)
        result.append([[codes.on_address(here) for _ in range(4)] for _ in range(4)])
    return result


def bits3(rng, count):
    """Sixteen different codes that differ only in the low three bits of each axis."""
    result = []
    for _ in range(count):
        codes = Codes(rng)
        result.append([[codes.low_bits(3) for _ in range(4)] for _ in range(4)])
    return result


def spread(probes, late=False):
    """probes over four beats: as even as possible, or packed into the last beats (four a beat)."""
    if late:
        counts = [0] * 4
        for beat in range(3, -1, -1):
            counts[beat] = min(4, probes - sum(counts))
        return tuple(counts)
    return tuple(probes // 4 + (1 if beat < probes % 4 else 0) for beat in range(4))


def burst(probes, quiet, late, reads):
    """One leaf of `probes` probes on bank 0, then `quiet` leaves with none there, over and over."""
    def builder(rng, count):
        cycle = [spread(probes, late)] + [(0, 0, 0, 0)] * quiet
        return pattern_rows(rng, [cycle[n % len(cycle)] for n in range(count)], reads)
    return builder


def sequence(counts, late=False, reads=False):
    """Leaves whose bank 0 probe counts follow `counts` over and over."""
    def builder(rng, count):
        return pattern_rows(rng, [spread(counts[n % len(counts)], late) for n in range(count)], reads)
    return builder


def b4_walk_reads(rng, count):
    """A random walk over the 35 placements of four probes on bank 0, reads as in b4_pairs_reads."""
    return pattern_rows(rng, [rng.choice(COMPOSITIONS) for _ in range(max(count, 1500))], True)


def stress(rng, count):
    """Random heavy leaves, for the queue model: one to three hot banks, codes repeated within and across beats, address collisions."""
    result = []
    for _ in range(max(count, 300)):
        codes = Codes(rng)
        hot = rng.sample(range(8), rng.choice([1, 2, 3]))
        flat = []
        for _ in range(16):
            pick = rng.random()
            if flat and pick < 0.35:
                flat.append(rng.choice(flat))
            elif pick < 0.85:
                same = [c for c in flat if bank(c) in hot]
                if same and rng.random() < 0.2:
                    flat.append(codes.on_address(address(rng.choice(same))))
                else:
                    flat.append(codes.in_bank(rng.choice(hot)))
            else:
                flat.append(codes.anywhere())
        result.append([flat[4 * beat:4 * beat + 4] for beat in range(4)])
    return result


# name, builder, seeds
CLASSES = [
    ("mesh", mesh, 3),
    ("pool_spread", pool_spread, 3),
    ("b4_beat", b4_beat, 3),
    ("b4_last_first", b4_last_first, 3),
    ("b4_random", b4_random, 3),
    ("b4_fixed_random", b4_fixed_random, 3),
    ("b4_pairs_writes", b4_pairs_writes, 1),
    ("b4_pairs_reads", b4_pairs_reads, 2),
    ("backlog_read", backlog_read, 2),
    ("rep_every_beat", rep_every_beat, 2),
    ("rep2_twice", rep2_twice, 2),
    ("rep1_plus3", rep1_plus3, 2),
    ("rep4_twice", rep4_twice, 2),
    ("rep4_every_beat", rep4_every_beat, 2),
    ("b5_bank", lambda rng, n: one_bank(rng, n, 5), 3),
    ("b6_bank", lambda rng, n: one_bank(rng, n, 6), 3),
    ("b8_bank", lambda rng, n: one_bank(rng, n, 8), 3),
    ("b5_rand_bank", lambda rng, n: one_bank(rng, n, 5, fixed=False), 3),
    ("b6_rand_bank", lambda rng, n: one_bank(rng, n, 6, fixed=False), 3),
    ("b8_rand_bank", lambda rng, n: one_bank(rng, n, 8, fixed=False), 3),
    ("alt_5_3", lambda rng, n: alternating(rng, n, 5, 3), 2),
    ("alt_6_2", lambda rng, n: alternating(rng, n, 6, 2), 2),
    ("alt_8_0", lambda rng, n: alternating(rng, n, 8, 0), 2),
    ("b16_bank", lambda rng, n: one_bank(rng, n, 16), 2),
    ("b16_rand_bank", lambda rng, n: one_bank(rng, n, 16, fixed=False), 2),
    ("a16_rand_addr", lambda rng, n: same_address(rng, n, False), 2),
    ("a16_same_addr", lambda rng, n: same_address(rng, n, True), 2),
    ("bits3", bits3, 3),
    ("b4_walk_reads", b4_walk_reads, 2),
    ("stress", stress, 3),
]

# bursts on bank 0: one leaf of P probes, then three leaves with none there
for _probes in (5, 6, 7, 8, 9, 10, 11, 12, 14, 16):
    for _late in (False, True):
        for _reads in (False, True):
            CLASSES.append((f"burst{_probes}_{'late' if _late else 'even'}_{'reads' if _reads else 'writes'}",
                            burst(_probes, 3, _late, _reads), 1))

# runs of leaves over and under four probes on bank 0
for _counts in ((5, 3), (5, 5, 3, 3), (5, 5, 5, 3, 3, 3), (5,) * 4 + (3,) * 4, (6, 6, 2, 2), (6, 6, 6, 2, 2, 2),
                (8, 0), (8, 8, 0, 0), (12, 0, 0), (16, 0, 0, 0)):
    for _late in (False, True):
        for _reads in (False, True):
            CLASSES.append((f"seq{'_'.join(map(str, _counts))}_{'late' if _late else 'even'}_{'reads' if _reads else 'writes'}",
                            sequence(_counts, _late, _reads), 1))


def loads(codes_by_slot):
    """Per bank: probes (a code once per beat it is in) and different codes, from {slot: code}."""
    probes = [0] * 8
    for beat in range(4):
        for code in {codes_by_slot[s] for s in range(4 * beat, 4 * beat + 4) if s in codes_by_slot}:
            probes[bank(code)] += 1
    distinct = [0] * 8
    for code in set(codes_by_slot.values()):
        distinct[bank(code)] += 1
    return probes, distinct


# A queue model of the dedup's banks, to hold the measured rates against.
# Per bank, W is the number of probes waiting behind the one served in a
# cycle: W = max(0, W + a - 1), with a the bank's probes in the beat taken
# in that cycle (0 in a cycle without a beat). A beat is taken only in a
# cycle that starts with W at most QUEUE_EXCESS in every bank (the ready is
# registered, so the beat that goes over is still taken and W reaches at
# most QUEUE_EXCESS + 3); otherwise the vertex stream stops a cycle. The
# r-th probe of a bank in a beat (lane order)
# waits W + r - 1 cycles. A probe on an address that an earlier beat of the
# same leaf wrote is a read that the leaf waits for: leaf k + 4 (four
# contexts) starts at the earliest CONTEXT_SPAN cycles after leaf k's last
# beat, and READ_SPAN cycles after such a read's beat plus its wait.
QUEUE_EXCESS = 7
CONTEXT_SPAN = 13
READ_SPAN = 7


def leaf_probes(codes_by_slot):
    """Per beat, the probes in lane order: (bank, read the leaf waits for)."""
    written = set()
    beats = []
    for beat in range(4):
        seen = []
        probes = []
        for slot in range(4 * beat, 4 * beat + 4):
            code = codes_by_slot.get(slot)
            if code is None or code in seen:
                continue
            seen.append(code)
            probes.append((bank(code), address(code) in written))
        written |= {address(code) for code in seen}
        beats.append(probes)
    return beats


def predict(leaves_probes):
    """Cycle of the first beat of each leaf in the queue model, from leaf_probes() of each leaf."""
    depth = [0] * 8
    cycle = 0
    starts, last_beat, read_bound = [], [], []

    def idle():
        for b in range(8):
            depth[b] = max(0, depth[b] - 1)

    for number, beats in enumerate(leaves_probes):
        bound = 0
        for beat, probes in enumerate(beats):
            arriving = [0] * 8
            for b, _ in probes:
                arriving[b] += 1
            earliest = cycle
            if beat == 0 and number >= 4:
                earliest = max(earliest, last_beat[number - 4] + CONTEXT_SPAN, read_bound[number - 4])
            while cycle < earliest or max(depth) > QUEUE_EXCESS:
                idle()
                cycle += 1
            rank = [0] * 8
            for b, read in probes:
                wait = depth[b] + rank[b]
                rank[b] += 1
                if read:
                    bound = max(bound, cycle + wait + READ_SPAN)
            for b in range(8):
                depth[b] = max(0, depth[b] + arriving[b] - 1)
            if beat == 0:
                starts.append(cycle)
            cycle += 1
        last_beat.append(cycle - 1)
        read_bound.append(bound)
    return starts


def four_probe_bound():
    """The queue model's margins for leaves of at most four probes in any bank, over every sequence of them.

    Without stalls a bank's W at a leaf's first beat is all that a leaf
    takes from the ones before, so closing the set of such W over the 70
    ways to put at most four probes on four beats covers every sequence.
    Any probe after beat 0 is taken as a read, on the bank's last lane of
    its beat. Returns (the W at leaf starts, the largest W, QUEUE_EXCESS,
    the largest read wait less what the hold allows).
    """
    placements = [c for c in itertools.product(range(5), repeat=4) if sum(c) <= 4]
    starts, todo = {0}, [0]
    largest, read_margin = 0, -99
    while todo:
        first = todo.pop()
        for placement in placements:
            depth = first
            for beat, count in enumerate(placement):
                if depth > QUEUE_EXCESS:
                    raise AssertionError(f"a stall after W {first} and {placement}")
                if count and beat > 0:
                    # leaf k + 4 starts CONTEXT_SPAN cycles after this leaf's last beat
                    allowed = CONTEXT_SPAN - READ_SPAN + (3 - beat)
                    read_margin = max(read_margin, depth + count - 1 - allowed)
                depth = max(0, depth + count - 1)
                largest = max(largest, depth)
            if depth not in starts:
                starts.add(depth)
                todo.append(depth)
    return sorted(starts), largest, QUEUE_EXCESS, read_margin


def digits(counts):
    """Counts of 0 to 35 as one character each: 0 to 9, then A (10) to Z."""
    return "".join("0123456789ABCDEFGHIJKLMNOPQRSTUVWXYZ"[min(n, 35)] for n in counts)


def build(name, builder, seed, count):
    rng = random.Random(f"{name}/{seed}")
    made = builder(rng, count)
    leaves = []
    for number, item in enumerate(made):
        leaf_id = (0x200000 + number) & gc.LEAF_ID_MASK
        if isinstance(item, gc.LeafBeats):
            # rebuild with the leaf id: patch leaves carry id 0 from the builder
            vertex = [(box, data & ~(gc.LEAF_ID_MASK << 485) | leaf_id << 485) for box, data in item.vertex]
            triangle = [data & ~(gc.LEAF_ID_MASK << 220) | leaf_id << 220 for data in item.triangle]
            leaves.append(gc.LeafBeats(vertex, triangle))
        else:
            leaves.append(leaf_beats(rng, leaf_id, item))
    case = gc.Case(f"{name}_s{seed}", [CONFIG], leaves)

    lines = []
    worst = {"probes": 0, "codes": 0, "within_probes": 0, "within_codes": 0}
    probes_of_leaves = []

    def check(results):
        for number, (packed, beats) in enumerate(zip(results[0], case.leaves)):
            gc.require(len(beats.vertex) == 4 and len(beats.triangle) == 4,
                       f"leaf {number} is not 4 + 4 beats")
            gc.require(not packed.causes, f"leaf {number} is malformed ({packed.causes:#x})")
            gc.require(len(packed.blocks) == 1 and not packed.splits, f"leaf {number} splits")
            gc.require(len(packed.codes) == 16 and len(packed.order) == 12,
                       f"leaf {number} is not 16 records and 12 triangles")
            probes, distinct = loads(packed.codes)
            worst["probes"] = max(worst["probes"], max(probes))
            worst["codes"] = max(worst["codes"], max(distinct))
            worst["within_probes"] += max(probes) <= 4
            worst["within_codes"] += max(distinct) <= 4
            probes_of_leaves.append(leaf_probes(packed.codes))
            merges = sum(event == "merge" for event in packed.events.values())
            lines.append(f"{number} probes {digits(probes)} codes {digits(distinct)} merges {merges}")
    case.checks.append(check)
    built = gc.build_case(case)
    starts = predict(probes_of_leaves)
    worst["model"] = (starts[-1] - starts[0]) / (len(starts) - 1)
    worst["starts"] = starts
    return case.name, built, lines, worst


def job(entry):
    """Build one (class, seed) folder; runs in a worker process."""
    name, seed, count, out = entry
    builder = {n: b for n, b, _ in CLASSES}[name]
    try:
        folder, built, lines, worst = build(name, builder, seed, count)
    except gc.CaseError as error:
        return f"FAIL {name} seed {seed}: {error}"
    path = out / folder
    path.mkdir(parents=True, exist_ok=True)
    for file_name, text in built.files.items():
        (path / file_name).write_text(text)
    (path / "leaves.txt").write_text(
        "# leaf, probes per bank 0..7 (a code once per beat it is in), different codes per bank 0..7,"
        " merges (10 and up as A, B, ...)\n" + "\n".join(lines) + "\n")
    (path / "model.txt").write_text(
        "# leaf, cycle of its first beat at the dedup in the queue model (predict())\n"
        + "".join(f"{number} {start - worst['starts'][0]}\n" for number, start in enumerate(worst["starts"])))
    return (f"{folder} {name} {seed} {built.stats['leaves']} {worst['probes']} {worst['codes']}"
            f" {worst['within_probes']} {worst['within_codes']} {worst['model']:.3f}")


def report(out):
    """One line per class from the runs' logs, then the conclusions; returns the exit status."""
    rows = {}
    failures = []
    for line in (out / "index.txt").read_text().splitlines():
        if line.startswith("#"):
            continue
        folder, name, seed, leaves, probes, codes, within_probes, within_codes, model = line.split()
        log_path = out / folder / "run.log"
        log = log_path.read_text() if log_path.exists() else ""
        result = next((l.split() for l in log.splitlines() if l.startswith("RESULT ")), None)
        passed = ("THROUGHPUT PASS" in log.splitlines() and result is not None
                  and not any(word in log for word in ("%Error", "Assertion failed", "THROUGHPUT FAIL")))
        if not passed:
            failures.append(f"{folder}: see {log_path}")
            continue
        figures = dict(zip(result[1::2], result[2::2]))
        measured = [int(l.split()[5]) for l in log.splitlines() if l.startswith("LEAF ")]
        predicted = [int(l.split()[1]) for l in (out / folder / "model.txt").read_text().splitlines()[1:]]
        # leaves whose start comes as many cycles after the one before as in the model
        equal = 0
        if len(measured) == len(predicted):
            equal = 1 + sum(measured[i] - measured[i - 1] == predicted[i] - predicted[i - 1]
                            for i in range(1, len(measured)))
        row = rows.setdefault(name, {"runs": 0, "leaves": 0, "probes": 0, "codes": 0, "within_probes": 0,
                                     "within_codes": 0, "port": [], "steady": [], "equal": 0, "held": 0,
                                     "behind": 0})
        row["runs"] += 1
        row["leaves"] += int(leaves)
        row["probes"] = max(row["probes"], int(probes))
        row["codes"] = max(row["codes"], int(codes))
        row["within_probes"] += int(within_probes)
        row["within_codes"] += int(within_codes)
        row["port"].append(float(figures["cycles_per_leaf"]))
        row["steady"].append(float(figures["steady"]))
        row["equal"] += equal
        row["held"] += int(figures["dedup_held"])
        if measured and len(measured) == len(predicted):
            row["behind"] += measured[-1] - predicted[-1]

    def span(values):
        low, high = min(values), max(values)
        return f"{low:.3f}" if low == high else f"{low:.3f}-{high:.3f}"

    print(f"{'class':32s} {'runs':>4s} {'leaves':>6s} {'probes':>6s} {'codes':>5s} {'<=4 probes':>10s} "
          f"{'<=4 codes':>9s} {'cycles/leaf':>13s} {'steady':>13s} {'model':>11s} {'held':>4s}")
    for name, row in rows.items():
        print(f"{name:32s} {row['runs']:4d} {row['leaves']:6d} {row['probes']:6d} {row['codes']:5d} "
              f"{row['within_probes']:10d} {row['within_codes']:9d} {span(row['port']):>13s} "
              f"{span(row['steady']):>13s} {row['equal']:5d}/{row['leaves']:<5d} {row['held']:4d}")

    print()
    within = [n for n, r in rows.items() if r["within_probes"] == r["leaves"]]
    slow_within = [n for n in within if max(rows[n]["port"]) != 4.0]
    print(f"throughput_probe: classes with at most four probes in every bank in every leaf: {len(within)}, "
          f"cycles per leaf {span([v for n in within for v in rows[n]['port']])}"
          + (f"; slower: {' '.join(slow_within)}" if slow_within else ""))
    codes_only = [n for n, r in rows.items() if r["within_codes"] == r["leaves"] and n not in within]
    if codes_only:
        print("throughput_probe: classes with at most four different codes in every bank in every leaf but more "
              "probes: " + ", ".join(f"{n} {span(rows[n]['port'])}" for n in codes_only))
    free = [n for n, r in rows.items() if r["within_probes"] < r["leaves"] and max(r["port"]) == 4.0]
    if free:
        print("throughput_probe: classes over four probes in some bank of some leaf that still ran at 4.000: "
              + " ".join(free))
    starts, largest, limit, margin = four_probe_bound()
    print(f"throughput_probe: in the queue model, leaves of at most four probes in any bank never stop the "
          f"stream: W at a leaf's start is one of {starts}, at most {largest} (a stall needs more than {limit}), "
          f"and a read waits at least {-margin} cycles less than the hold allows")
    total = sum(r["leaves"] for r in rows.values())
    equal = sum(r["equal"] for r in rows.values())
    held = sum(r["held"] for r in rows.values())
    behind = {n: r["behind"] for n, r in rows.items() if r["behind"]}
    print(f"throughput_probe: the queue model (predict()) gives the dedup's cycles from one leaf's first beat to the "
          f"next for {equal} of {total} leaves"
          + (f"; the RTL ends later by {' '.join(f'{n} {c}' for n, c in behind.items())} cycles" if behind else "")
          + f"; cycles in which a leaf done in the dedup waited for the strip former: {held}")
    for failure in failures:
        print(f"throughput_probe: FAIL {failure}")
    runs = sum(r["runs"] for r in rows.values())
    status = 1 if failures or slow_within else 0
    print(f"throughput_probe: {runs} runs passed, {len(failures)} failed"
          + ("; a class within four probes per bank ran slower than 4.000" if slow_within else ""))
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--leaves", type=int, default=LEAVES)
    parser.add_argument("--jobs", type=int, default=4, help="worker processes (4 by default)")
    parser.add_argument("--report", action="store_true",
                        help="read the runs' logs under --out and print the table instead of writing cases")
    parser.add_argument("classes", nargs="*", help="class names, all by default")
    arguments = parser.parse_args()
    if arguments.report:
        return report(arguments.out)
    known = [name for name, _, _ in CLASSES]
    unknown = [name for name in arguments.classes if name not in known]
    if unknown:
        parser.error(f"unknown class {' '.join(unknown)}; known: {' '.join(known)}")

    arguments.out.mkdir(parents=True, exist_ok=True)
    entries = [(name, seed, arguments.leaves, arguments.out)
               for name, _, seeds in CLASSES if not arguments.classes or name in arguments.classes
               for seed in range(1, seeds + 1)]
    with multiprocessing.Pool(max(1, min(arguments.jobs, len(entries)))) as pool:
        index = pool.map(job, entries, chunksize=1)
    failed = [line for line in index if line.startswith("FAIL")]
    for line in failed:
        print(line, file=sys.stderr)
    if failed:
        return 1
    (arguments.out / "index.txt").write_text(
        "# folder class seed leaves max_probes_per_bank max_codes_per_bank"
        " leaves_with_at_most_4_probes_per_bank leaves_with_at_most_4_codes_per_bank\n"
        + "\n".join(index) + "\n")
    print(f"throughput_probe: {len(index)} case folders under {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
