#!/usr/bin/env python3
import argparse
import math
import pathlib
import random
import sys

import malva_arith as arith
from malva_model import (KIND_GAIN, KIND_HEAD, KIND_KEY, KIND_QUERY, KIND_ROTATION, MalvaModel,
                         format_output)
from vectors import bf16_from_real, fp32_from_real, lanes

CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / 'tests' / 'cases'

EPSILONS = [1e-6, 1e-5, 1e-6, 1e-8, 1e-5, 1e-6, 1e-4, 1e-6]


# stream encoding

def tuser(kind, head=0, slot=0, row=0, flag=0):
    return kind | (head << 3) | (slot << 6) | (row << 12) | (flag << 12)


def row_beats(values):
    return [lanes(values[16 * b:16 * b + 16]) for b in range(8)]


def rotation_beats(pairs):
    return [lanes([cos | (sin << 16) for cos, sin in pairs[8 * b:8 * b + 8]], 32) for b in range(8)]


def head_beat(epsilons):
    return lanes(epsilons, 32)


# data

def activation_row(rng, sigma=1.0):
    return [bf16_from_real(rng.gauss(0.0, sigma)) for _ in range(128)]


def gain_row(rng, spread=0.05):
    return [bf16_from_real(rng.gauss(1.0, spread)) for _ in range(128)]


def position_pairs(position):
    pairs = []
    for i in range(64):
        angle = position * 10000.0 ** (-i / 64.0)
        pairs.append((bf16_from_real(math.cos(angle)), bf16_from_real(math.sin(angle))))
    return pairs


def epsilon_words(values):
    return [fp32_from_real(value) for value in values]


class Case:
    def __init__(self, name, rows, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = MalvaModel(rows)
        self.query_rows = self.model.query_rows
        self.lines = []
        self.input_beats = 0

    # raw beats and markers

    def beat(self, user, data, last=False):
        self.lines.append('{:X}{:04x}{:064x}'.format(1 if last else 0, user, data))
        self.input_beats += 1
        self.model.beat(user, data, last)

    def beats(self, user, data_beats, last_at=None):
        """Send a packet; TLAST goes on beat last_at (default the final one), later kinds are 0."""
        if last_at is None:
            last_at = len(data_beats) - 1
        for index, data in enumerate(data_beats):
            self.beat(user if index == 0 else 0, data, index == last_at)

    def reset(self):
        self.lines.append('2' + '0' * 68)
        self.model.reset_marker()

    def barrier(self):
        events = self.model.events
        since_reset = 0
        for event in events:
            since_reset = 0 if event[0] == 'reset' else since_reset + 1
        self.lines.append('3{:04x}{:064x}'.format(0, since_reset))

    # packets

    def heads(self, epsilons):
        self.beat(tuser(KIND_HEAD), head_beat(epsilons), True)

    def gains(self, head, key, values):
        self.beats(tuser(KIND_GAIN, head=head, flag=int(key)), row_beats(values))

    def rotation(self, slot, pairs):
        self.beats(tuser(KIND_ROTATION, slot=slot), rotation_beats(pairs))

    def query(self, index, values, head, slot):
        self.beats(tuser(KIND_QUERY, head=head, slot=slot, row=index), row_beats(values))

    def key(self, values, head, slot, flag=False):
        self.beats(tuser(KIND_KEY, head=head, slot=slot, flag=int(flag)), row_beats(values))

    # groups of packets

    def tables(self, heads, slots, epsilons=None):
        self.heads(epsilon_words(epsilons or EPSILONS))
        for head in heads:
            self.gains(head, False, gain_row(self.rng))
            self.gains(head, True, gain_row(self.rng))
        for slot in slots:
            self.rotation(slot, position_pairs(slot))

    def query_block(self, head, slots, rows=None):
        for index in range(self.query_rows):
            values = rows[index] if rows else activation_row(self.rng)
            self.query(index, values, head, slots[index % len(slots)])

    def key_block(self, count, head, slots, flag=True, start=0):
        for index in range(count):
            slot = slots[(start + index) % len(slots)]
            self.key(activation_row(self.rng), head, slot, flag and index == count - 1)

    # output

    def write(self, folder):
        events = self.model.events
        (folder / (self.name + '.in.hex')).write_text('\n'.join(self.lines + ['F' + '0' * 68]) + '\n')
        (folder / (self.name + '.out.hex')).write_text('\n'.join(format_output(events)) + '\n')
        return self.input_beats, sum(1 for event in events if event[0] == 'beat')


SLOTS_LOW = list(range(16))


# cases

def case_workload(case):
    case.tables(range(8), range(64))
    case.query_block(2, list(range(64 - case.query_rows, 64)))
    for head in (2, 2, 5, 7):
        case.key_block(64, head, list(range(64)))


def case_backpressure(case):
    case.tables((0, 1), SLOTS_LOW)
    case.query_block(0, SLOTS_LOW)
    for count, head in ((64, 0), (17, 1), (1, 0), (33, 1)):
        case.key_block(count, head, SLOTS_LOW)
    case.query_block(1, SLOTS_LOW)
    for count, head in ((24, 0), (64, 1)):
        case.key_block(count, head, SLOTS_LOW, start=5)


def case_reset(case):
    case.tables((0, 1), SLOTS_LOW)
    case.query_block(0, SLOTS_LOW)
    case.key_block(30, 0, SLOTS_LOW)
    case.key_block(6, 1, SLOTS_LOW)
    case.key_block(3, 0, SLOTS_LOW, flag=False)

    # cut a key row in half, the rest arrives with kind 0 as a real source sends it
    cut = row_beats(activation_row(case.rng))
    case.beats(tuser(KIND_KEY, head=0, slot=3), cut[:4], last_at=-1)
    case.reset()
    case.beats(0, cut[4:])

    case.key_block(5, 0, SLOTS_LOW)
    case.query_block(1, SLOTS_LOW)
    case.key_block(8, 1, SLOTS_LOW)
    case.heads(epsilon_words([2e-6] * 8))
    case.query_block(0, SLOTS_LOW)
    case.key_block(10, 0, SLOTS_LOW)

    # second reset with a query block half loaded
    for index in range(6):
        case.query(index, activation_row(case.rng), 1, index)
    case.reset()
    for index in range(6, case.query_rows):
        case.query(index, activation_row(case.rng), 1, index)
    case.key_block(4, 1, SLOTS_LOW)
    case.query_block(1, SLOTS_LOW)
    case.key_block(6, 0, SLOTS_LOW)

    # third reset while a long block drains through the tiles
    case.key_block(40, 0, SLOTS_LOW)
    case.key_block(20, 1, SLOTS_LOW, flag=False)
    case.reset()
    case.query_block(0, SLOTS_LOW)
    case.key_block(5, 0, SLOTS_LOW)


def case_halves(case):
    slots = list(range(16)) + list(range(32, 48))
    case.tables((0, 1, 2, 3), slots)
    sizes = (3, 1, 8, 2, 16, 5)
    for round_index, count in enumerate(sizes):
        head = round_index % 4
        case.query_block(head, slots[round_index:] + slots[:round_index])
        last = round_index == len(sizes) - 1
        case.key_block(count, head, slots, flag=last or round_index % 2 == 0, start=3 * round_index)


def case_deadlock(case):
    case.tables((3,), SLOTS_LOW)

    # query rows, a gain packet for their head, then the rest of the rows
    for index in range(8):
        case.query(index, activation_row(case.rng), 3, index)
    case.gains(3, False, gain_row(case.rng))
    for index in range(8, 16):
        case.query(index, activation_row(case.rng), 3, index)
    # no complete query block since reset: these keys give no scores
    case.key_block(3, 3, SLOTS_LOW)
    case.query_block(3, SLOTS_LOW)
    case.key_block(12, 3, SLOTS_LOW)
    case.barrier()

    # open key block, head registers, more keys
    case.key_block(10, 3, SLOTS_LOW, flag=False)
    case.heads(epsilon_words([3e-6] * 8))
    case.key_block(7, 3, SLOTS_LOW)
    case.barrier()

    # open key block, then two query blocks
    case.key_block(5, 3, SLOTS_LOW, flag=False)
    case.query_block(3, SLOTS_LOW)
    case.query_block(3, SLOTS_LOW[::-1])
    case.key_block(9, 3, SLOTS_LOW)


def case_queries(case):
    case.tables((0, 1, 2), SLOTS_LOW)
    for head, count in ((0, 10), (1, 20), (2, 6)):
        case.query_block(head, SLOTS_LOW)
        case.key_block(count, head, SLOTS_LOW)


def case_rewrite(case):
    rng = case.rng
    case.tables((0, 1), SLOTS_LOW)
    case.query_block(0, SLOTS_LOW)

    case.key_block(1, 0, [3])
    case.rotation(3, position_pairs(103))
    case.key_block(2, 0, [3, 4], flag=False)
    case.rotation(4, position_pairs(104))
    case.key_block(63, 0, SLOTS_LOW)
    case.gains(0, True, gain_row(rng))
    case.key_block(64, 0, SLOTS_LOW, flag=False)
    case.key_block(5, 1, SLOTS_LOW, flag=False)
    case.heads(epsilon_words([1e-5] * 8))
    case.key_block(1, 0, [0])
    case.rotation(0, position_pairs(200))
    case.rotation(20, position_pairs(20))
    case.key_block(7, 1, [0, 20], flag=False)
    case.query_block(1, SLOTS_LOW)
    case.key_block(3, 1, [20, 4, 3])
    case.rotation(3, position_pairs(300))
    case.key_block(2, 0, [3, 0])


def case_malformed(case):
    rng = case.rng
    case.tables((0, 1, 2), SLOTS_LOW)
    case.query_block(0, SLOTS_LOW)
    case.key_block(2, 0, SLOTS_LOW)

    # short query row, then rows that no longer follow
    for index in range(5):
        case.query(index, activation_row(rng), 1, index)
    case.beats(tuser(KIND_QUERY, head=1, slot=5, row=5), row_beats(activation_row(rng))[:7])
    case.query(5, activation_row(rng), 1, 5)
    case.query(6, activation_row(rng), 1, 6)
    case.key_block(3, 0, SLOTS_LOW)

    # long query row, then a fresh block
    for index in range(3):
        case.query(index, activation_row(rng), 1, index)
    case.beats(tuser(KIND_QUERY, head=1, slot=3, row=3), row_beats(activation_row(rng)) + [0x1234])
    case.query(4, activation_row(rng), 1, 4)
    case.query_block(1, SLOTS_LOW)
    case.key_block(2, 1, SLOTS_LOW)

    # out of order
    for index in (0, 1, 2, 4, 3):
        case.query(index, activation_row(rng), 2, index)
    case.key_block(2, 2, SLOTS_LOW)

    # row 0 restarts a block
    for index in range(5):
        case.query(index, activation_row(rng), 2, index)
    case.query_block(2, SLOTS_LOW)
    case.key_block(2, 2, SLOTS_LOW)

    # short key row inside an open block
    case.key_block(2, 0, SLOTS_LOW, flag=False)
    case.beats(tuser(KIND_KEY, head=0, slot=1), row_beats(activation_row(rng))[:5])
    case.key_block(2, 0, SLOTS_LOW)

    # key row without TLAST, ended by a ninth beat
    case.key_block(1, 0, SLOTS_LOW, flag=False)
    case.beats(tuser(KIND_KEY, head=0, slot=2), row_beats(activation_row(rng)) + [0])
    case.key_block(1, 0, SLOTS_LOW)

    # key row without TLAST swallows the next key row
    case.key_block(1, 1, SLOTS_LOW, flag=False)
    case.beats(tuser(KIND_KEY, head=1, slot=2), row_beats(activation_row(rng)), last_at=-1)
    case.key(activation_row(rng), 1, 3)
    case.key_block(2, 1, SLOTS_LOW)

    # later beat with a nonzero kind
    case.key_block(1, 0, SLOTS_LOW, flag=False)
    bad = row_beats(activation_row(rng))
    for index, data in enumerate(bad):
        user = tuser(KIND_KEY, head=0, slot=4) if index in (0, 3) else 0
        case.beat(user, data, index == 7)
    case.key_block(1, 0, SLOTS_LOW)

    # malformed key rows carrying the block-end flag
    case.key_block(2, 2, SLOTS_LOW, flag=False)
    case.beats(tuser(KIND_KEY, head=2, slot=5, flag=1), row_beats(activation_row(rng))[:6])
    case.key_block(2, 2, SLOTS_LOW, flag=False)
    bad = row_beats(activation_row(rng))
    for index, data in enumerate(bad):
        user = tuser(KIND_KEY, head=2, slot=6, flag=1) if index == 0 else (KIND_GAIN if index == 4 else 0)
        case.beat(user, data, index == 7)
    case.key_block(2, 2, SLOTS_LOW)

    # table packets cut short keep the beats ahead of the error
    case.beats(tuser(KIND_GAIN, head=0, flag=1), row_beats(gain_row(rng, 0.3))[:5])
    case.key_block(2, 0, SLOTS_LOW)
    bad = rotation_beats(position_pairs(500))
    for index, data in enumerate(bad):
        user = tuser(KIND_ROTATION, slot=2) if index == 0 else (KIND_ROTATION if index == 5 else 0)
        case.beat(user, data, index == 7)
    case.key_block(1, 0, [2])
    case.beats(tuser(KIND_GAIN, head=0, flag=0), row_beats(gain_row(rng, 0.3)) + [0])
    case.query_block(0, SLOTS_LOW)
    case.key_block(2, 0, SLOTS_LOW)

    # first beats of kind 0, 6 and 7
    case.key_block(2, 1, SLOTS_LOW, flag=False)
    case.beats(0, row_beats(activation_row(rng))[:3])
    case.key_block(1, 1, SLOTS_LOW)
    for index in range(4):
        case.query(index, activation_row(rng), 1, index)
    case.beats(6 | (1 << 3), row_beats(activation_row(rng)))
    case.query(4, activation_row(rng), 1, 4)
    case.key_block(1, 1, SLOTS_LOW)
    case.key_block(2, 1, SLOTS_LOW, flag=False)
    case.beat(7, 0, True)
    case.key_block(1, 1, SLOTS_LOW)

    # head registers without TLAST on their beat write nothing
    large = head_beat(epsilon_words([4.0] * 8))
    case.beats(tuser(KIND_HEAD), [large, large])
    case.query_block(0, SLOTS_LOW)
    case.key_block(2, 0, SLOTS_LOW)
    case.heads(epsilon_words([4.0] * 8))
    case.query_block(0, SLOTS_LOW)
    case.key_block(2, 0, SLOTS_LOW)

    # a block cut short goes on with the next row in order: that row and the rows after it
    # are dropped, and the keys behind them are scored against the last complete block
    def interrupted(head, cut, interrupt):
        for index in range(cut):
            case.query(index, activation_row(rng), head, index)
        interrupt(head, cut)
        for index in range(cut, case.query_rows):
            case.query(index, activation_row(rng), head, index)
        case.key_block(2, head, SLOTS_LOW)

    def short_row(head, cut):
        case.beats(tuser(KIND_QUERY, head=head, slot=cut, row=cut), row_beats(activation_row(rng))[:7])

    def nonzero_kind(head, cut):
        bad = row_beats(activation_row(rng))
        for index, data in enumerate(bad):
            user = tuser(KIND_QUERY, head=head, slot=cut, row=cut) if index in (0, 2) else 0
            case.beat(user, data, index == 7)

    def key_row(head, cut):
        case.key(activation_row(rng), 0, 1)

    def first_kind_zero(head, cut):
        case.beats(0, row_beats(activation_row(rng)))

    interrupted(1, 6, short_row)
    interrupted(2, 3, nonzero_kind)
    interrupted(1, 8, key_row)
    interrupted(2, 11, first_kind_zero)


def case_window(case):
    first = 64
    query_slots = list(range(64 - case.query_rows, 64))
    case.tables((4,), [])
    for slot in query_slots:
        case.rotation(slot, position_pairs(slot))
    case.query_block(4, query_slots)
    for position in range(first, first + 64):
        case.rotation(position % 64, position_pairs(position))
        case.key(activation_row(case.rng), 4, position % 64)
    case.rotation(0, position_pairs(first + 64))


# Both scheduling orders score the key blocks of all 8 heads against one query block. Each
# case ends with the first key block of a period that it does not complete, whose first score
# closes the measured periods.

def orders_start(case):
    query_slots = list(range(64 - case.query_rows, 64))
    case.tables(range(8), [])
    for slot in query_slots:
        case.rotation(slot, position_pairs(1000 + slot))
    case.query_block(0, query_slots)


def case_window_load(case):
    orders_start(case)
    for window in range(2):
        for slot in range(64):
            case.rotation(slot, position_pairs(64 * window + slot))
        for head in range(8) if window == 0 else [0]:
            case.key_block(64, head, list(range(64)))


def case_window_halves(case):
    orders_start(case)
    for slot in range(32):
        case.rotation(slot, position_pairs(slot))
    for period in range(3):
        read = 32 * (period % 2)
        written = 32 - read
        for head in range(8) if period < 2 else [0]:
            case.key_block(32, head, list(range(read, read + 32)))
            if period == 2:
                break
            for index in range(4 * head, 4 * head + 4):
                case.rotation(written + index, position_pairs(32 * (period + 1) + index))


def bf16_power(exponent, sign=0):
    return (sign << 15) | ((exponent + 127) << 7)


def case_arith(case):
    rng = case.rng
    epsilons = [0x00000000, fp32_from_real(-1e-3), fp32_from_real(1e-6), 0x00000042,
                0x7F800000, fp32_from_real(1e-6), fp32_from_real(1e-5), fp32_from_real(1e30)]
    case.heads(epsilons)

    # gains: zeros and subnormals (head 2, mirrored halves), 2^70 (head 5), the largest finite value in a few dimensions (head 6)
    for head in range(8):
        for key in (False, True):
            values = gain_row(rng)
            if head == 2:
                for index in range(0, 64, 9):
                    values[index] = rng.choice([0x0000, 0x8000, 0x0003, 0x8041])
                values[64:] = values[:64]
            elif head == 5:
                values = [bf16_power(70, rng.getrandbits(1)) | rng.getrandbits(7) for _ in range(128)]
            elif head == 6:
                for index in (6, 7, 90):
                    values[index] = 0x7F7F
            case.gains(head, key, values)

    # slots: identity, real angles, mirrored halves, non-finite entries, halves, tiny sines
    slot_pairs = [
        [(bf16_power(0), 0)] * 64,
        position_pairs(37),
        position_pairs(11)[:32] * 2,
        position_pairs(5),
        [(bf16_power(-1), bf16_power(-1))] * 64,
        [(bf16_power(0), bf16_power(-20))] * 64,
    ]
    slot_pairs[3][5] = (0x7FC0, slot_pairs[3][5][1])
    slot_pairs[3][9] = (slot_pairs[3][9][0], 0xFF80)
    for slot, pairs in enumerate(slot_pairs):
        case.rotation(slot, pairs)

    def row_of(exponents):
        return [(rng.getrandbits(1) << 15) | ((e + 127) << 7) | rng.getrandbits(7) for e in exponents]

    normal = activation_row
    mirrored = normal(rng)[:64]
    mirrored = mirrored + mirrored
    with_inf = normal(rng)
    with_inf[17] = 0xFF80
    with_nan = normal(rng)
    with_nan[100] = 0x7FC1
    with_subnormals = [rng.choice([0x0001, 0x8040, 0x007F]) if rng.random() < 0.3 else x
                       for x in normal(rng)]
    spread = row_of([rng.choice([-20, 0, 20]) + rng.randint(-3, 3) for _ in range(128)])
    ones = [bf16_power(0, rng.getrandbits(1)) for _ in range(128)]

    queries = [
        ([0] * 128, 0, 1),
        ([rng.choice([0x0001, 0x807F, 0x0040]) for _ in range(128)], 3, 1),
        ([0x8000] * 128, 2, 1),
        (with_inf, 2, 1),
        (with_nan, 2, 1),
        (row_of([rng.randint(90, 127) for _ in range(128)]), 2, 1),
        (row_of([rng.randint(-100, -70) for _ in range(128)]), 1, 1),
        (normal(rng), 1, 1),
        (spread, 2, 0),
        (row_of([rng.randint(-110, -100) for _ in range(128)]), 7, 1),
        (normal(rng), 2, 3),
        (mirrored, 2, 2),
        (ones, 2, 0),
        (with_subnormals, 2, 1),
        (normal(rng), 6, 4),
        (normal(rng), 5, 5),
    ]
    for index in range(case.query_rows):
        values, head, slot = queries[index]
        case.query(index, values, head, slot)

    mirrored_key = normal(rng)[:64]
    mirrored_key = mirrored_key + [x ^ 0x8000 for x in mirrored_key]
    keys = [
        (mirrored_key, 2, 2),
        (normal(rng), 2, 1),
        (normal(rng), 5, 5),
        (with_nan, 3, 0),
        ([0] * 128, 0, 0),
        (normal(rng), 4, 0),
        (spread, 2, 5),
        (ones, 2, 4),
        (with_subnormals, 1, 1),
        (row_of([rng.randint(-100, -70) for _ in range(128)]), 2, 1),
        (normal(rng, 30.0), 7, 0),
        (normal(rng), 6, 4),
    ]
    for index, (values, head, slot) in enumerate(keys):
        case.key(values, head, slot, index == len(keys) - 1)

    arith_exact(case, epsilons)


# Exact blocks. Epsilon 1.0 dominates the mean square of a row whose elements stay below
# 2^-3, so R lies within 63 of 2^15 and scaling rounds every element back to itself. With
# unit gains and an identity slot such a row reaches the tiles unchanged, and a query row
# of 2^-7 everywhere makes each group sum 2^-7 times the sum of the key's chunk.

EXACT_QUERY = bf16_power(-7)
SLOT_IDENTITY = 0
SLOT_ZERO = 6
SLOT_LARGE = 7
SLOT_UNIT = 8
SLOT_NEAR = 9
SLOT_OVERFLOW = 10


def bf16_all_ones(exponent, sign=1):
    return bf16_power(exponent, sign) | 0x7F


def negate(values):
    return [x ^ 0x8000 if x else 0 for x in values]


def cancel_chunks(zeros):
    """Two chunks whose group sums cancel in the FP32 add to leave zeros leading zeros."""
    if zeros < 22:
        return [bf16_power(-4), bf16_power(-5 - zeros)], [bf16_power(-4, 1)]
    if zeros == 22:
        return [bf16_power(-5), bf16_power(-5), bf16_power(-27)], [bf16_power(-4, 1)]
    # 2^24 - 1 units from five products, against one exponent higher
    return [bf16_power(-4)], [bf16_all_ones(-6), bf16_all_ones(-6), bf16_all_ones(-14),
                              bf16_all_ones(-14), bf16_all_ones(-21)]


def cancel_keys():
    """Keys that give every leading-zero count of the close path at every tree level."""
    keys = []
    for level in range(4):
        adds = 8 >> level
        for start in range(0, 24, adds):
            chunks = [[0] * 8 for _ in range(16)]
            for index in range(adds):
                zeros = start + index
                left, right = cancel_chunks(zeros)
                if zeros % 2:
                    left, right = negate(right), negate(left)
                lane = zeros % 3
                chunks[(2 * index) << level][lane:lane + len(left)] = left
                chunks[(2 * index + 1) << level][lane:lane + len(right)] = right
            keys.append(sum(chunks, []))
    return keys


def group_keys():
    """Keys whose groups cancel inside the dot product, carry into bit 25 or fall out of range."""
    narrow = []
    for shift in range(23):
        chunk = [bf16_power(-4), bf16_power(-4, 1), bf16_power(-4 - shift)]
        narrow.append(chunk if shift % 2 else negate(chunk))
    wide = [
        [bf16_power(-4)] * 2,
        [bf16_power(-4)] * 4,
        [bf16_power(-4)] * 8,
        [bf16_power(-4)] * 4 + [bf16_power(-26)],
        [bf16_all_ones(-4, 0)] * 8,
        negate([bf16_power(-4)] * 6 + [bf16_power(-27), bf16_power(-27)]),
        [bf16_all_ones(-4, 0)] * 4 + [bf16_power(-12), bf16_power(-20)],
        [bf16_power(-4), bf16_power(-4), bf16_power(-24)],
        negate([bf16_all_ones(-4, 0)] * 5),
    ]
    # sums at the bottom of the range, and a close-path difference below it
    tiny = [[bf16_power(-120)], [bf16_power(-119)], [bf16_power(-115), bf16_power(-125)], [bf16_power(-115, 1)]]
    chunks = [(chunk + [0] * 8)[:8] for chunk in narrow + wide + tiny]
    chunks += [[0] * 8] * 12
    return [sum(chunks[start:start + 16], []) for start in (0, 16, 32)]


def product(value_a, value_b):
    """Exact product of two bf16 values in units of 2^-268."""
    if arith.bf16_is_zero(value_a) or arith.bf16_is_zero(value_b):
        return 0
    sign_a, exponent_a, _ = arith.bf16_fields(value_a)
    sign_b, exponent_b, _ = arith.bf16_fields(value_b)
    magnitude = arith.bf16_significand(value_a) * arith.bf16_significand(value_b) << (exponent_a + exponent_b)
    return -magnitude if sign_a ^ sign_b else magnitude


def rotation_depth(a, b, cosine, sine, second):
    """Bits lost to cancellation in one rotation output, None for an exact zero."""
    if second:
        terms = (product(a, sine), product(b, cosine))
    else:
        terms = (product(a, cosine), -product(b, sine))
    total = terms[0] + terms[1]
    if total == 0:
        return None
    return max(abs(term) for term in terms).bit_length() - abs(total).bit_length()


def near_pairs(rng):
    return [(bf16_power(rng.randint(-1, 0)) | rng.getrandbits(7), bf16_power(rng.randint(-1, 0)) | rng.getrandbits(7))
            for _ in range(64)]


def bf16_real(value):
    sign, exponent, fraction = arith.bf16_fields(value)
    return (-1) ** sign * (128 | fraction) * 2.0 ** (exponent - 134)


def rotation_cancel_key(rng, pairs, first_depth):
    """A key whose pairs meet the slot's pairs with a planned cancellation in one output of each."""
    values = []
    for index, (cosine, sine) in enumerate(pairs):
        second = (index // 4) % 2 == 1
        target = (first_depth + index // 8) % 17
        best = None
        for _ in range(2000):
            a = bf16_power(rng.randint(-12, -5), rng.getrandbits(1)) | rng.getrandbits(7)
            if second:
                ideal = -bf16_real(a) * bf16_real(sine) / bf16_real(cosine)
            else:
                ideal = bf16_real(a) * bf16_real(cosine) / bf16_real(sine)
            spread = 1 << max(2, 8 - target)
            b = bf16_from_real(ideal) + rng.randint(-spread, spread)
            if target == 0 and rng.getrandbits(1):
                b ^= 0x8000
            depth = rotation_depth(a, b, cosine, sine, second)
            if depth is None:
                continue
            if best is None or abs(depth - target) < abs(best[2] - target):
                best = (a, b, depth)
            if depth == target:
                break
        values.extend(best[:2])
    return values


def dominant_row(rng, index):
    """Small values around one large element, which normalizes to about 11.3."""
    values = [bf16_power(-7 - rng.randint(0, 3), rng.getrandbits(1)) | rng.getrandbits(7) for _ in range(128)]
    values[index] = bf16_power(0, rng.getrandbits(1))
    return values


def arith_exact(case, epsilons):
    rng = case.rng
    unit = [bf16_power(0)] * 128

    # tables for the exact blocks, lane overflow and zero detection
    epsilons = list(epsilons)
    epsilons[0] = fp32_from_real(1.0)
    case.heads(epsilons)
    case.gains(0, False, unit)
    case.gains(0, True, unit)
    lane_gains = gain_row(rng)
    lane_gains[:8] = [bf16_power(126)] * 8
    case.gains(6, True, lane_gains)
    case.rotation(SLOT_ZERO, [(0, 0)] * 64)
    case.rotation(SLOT_LARGE, [(bf16_power(100), bf16_power(100))] * 64)
    case.rotation(SLOT_UNIT, [(bf16_power(0), bf16_power(0))] * 64)
    near = near_pairs(rng)
    case.rotation(SLOT_NEAR, near)
    case.rotation(SLOT_OVERFLOW, [(bf16_power(125), 0)] * 64)

    # every close-path depth at every tree level, and groups that cancel inside
    case.query_block(0, [SLOT_IDENTITY], rows=[[EXACT_QUERY] * 128] * case.query_rows)
    keys = cancel_keys() + group_keys()
    for index, values in enumerate(keys):
        case.key(values, 0, SLOT_IDENTITY, index == len(keys) - 1)

    # rotations that cancel exactly and in part
    pairs = [bf16_power(-6, rng.getrandbits(1)) | rng.getrandbits(7) for _ in range(64)]
    equal = [x for pair in pairs for x in (pair, pair)]
    opposite = [x for pair in pairs for x in (pair, pair ^ 0x8000)]
    keys = [(equal, 0, SLOT_UNIT), (opposite, 0, SLOT_UNIT)]
    keys += [(rotation_cancel_key(rng, near, depth), 0, SLOT_NEAR) for depth in (0, 6, 12)]

    # a zero product must stay zero even beside a large factor
    keys += [(activation_row(rng), 5, SLOT_ZERO), ([0] * 128, 0, SLOT_LARGE)]

    # one infinity in each lane, from the gain and from the rotation
    keys += [(dominant_row(rng, lane), 6, SLOT_IDENTITY) for lane in range(8)]
    keys += [(dominant_row(rng, 8 * (lane + 3) + lane), 3, SLOT_OVERFLOW) for lane in range(8)]
    for index, (values, head, slot) in enumerate(keys):
        case.key(values, head, slot, index == len(keys) - 1)

    # query rows with one infinity each, in a different lane from block to block
    for offset in (1, 5):
        rows = [dominant_row(rng, 8 * (row % 16) + (row + offset) % 8) for row in range(case.query_rows)]
        case.query_block(3, [SLOT_OVERFLOW], rows=rows)
        case.key(activation_row(rng), 3, SLOT_IDENTITY, True)


def case_holds(case):
    rng = case.rng
    slots = list(range(16)) + list(range(32, 48))
    case.tables((0, 1), slots)

    # a second query block while the first is not yet broadcast
    case.query_block(0, SLOTS_LOW)
    case.key_block(2, 0, SLOTS_LOW)
    case.query_block(1, SLOTS_LOW)

    # key gains for head 1 behind a head 0 block, then both banks busy
    case.key_block(64, 0, SLOTS_LOW)
    case.gains(1, True, gain_row(rng, 0.2))
    case.key_block(20, 1, SLOTS_LOW)
    case.key_block(30, 0, SLOTS_LOW)

    # rotation in the same half as keys ahead, then in the other half
    case.key_block(6, 0, list(range(10, 16)))
    case.rotation(12, position_pairs(612))
    case.key_block(3, 0, [12])
    case.key_block(8, 1, list(range(8)))
    case.rotation(40, position_pairs(640))
    case.key_block(2, 1, [40])

    # head registers right behind key rows and right behind query rows
    case.key_block(5, 0, SLOTS_LOW, flag=False)
    case.heads(epsilon_words([0.25] * 8))
    case.key_block(5, 0, SLOTS_LOW)
    case.query_block(0, SLOTS_LOW)
    case.heads(epsilon_words([1e-6] * 8))
    case.key_block(3, 0, SLOTS_LOW)

    # query gains behind a query block not yet sent
    case.query_block(0, SLOTS_LOW)
    case.gains(0, False, gain_row(rng, 0.2))
    case.key_block(2, 0, SLOTS_LOW)
    case.query_block(0, SLOTS_LOW)
    case.key_block(2, 0, SLOTS_LOW)


CASES = {
    'workload': case_workload,
    'backpressure': case_backpressure,
    'reset': case_reset,
    'halves': case_halves,
    'deadlock': case_deadlock,
    'queries': case_queries,
    'rewrite': case_rewrite,
    'malformed': case_malformed,
    'window': case_window,
    'arith': case_arith,
    'holds': case_holds,
    'window_load': case_window_load,
    'window_halves': case_window_halves,
}


class Rounding:
    """Counts ties, overflows and underflows seen by malva_arith while a case is built."""

    def __init__(self):
        self.pack = arith.pack
        self.rsqrt = arith.rsqrt
        self.counts = dict(tie=0, overflow=0, underflow=0, special=0)

    def counted_pack(self, sign, magnitude, power, fraction_bits):
        if magnitude:
            shift = magnitude.bit_length() - fraction_bits - 1
            if shift > 0 and magnitude & ((1 << shift) - 1) == 1 << (shift - 1):
                self.counts['tie'] += 1
        result = self.pack(sign, magnitude, power, fraction_bits)
        exponent = (result >> fraction_bits) & 0xFF
        if exponent == 0xFF:
            self.counts['overflow'] += 1
        elif magnitude and result == 0:
            self.counts['underflow'] += 1
        return result

    def counted_rsqrt(self, ms):
        result = self.rsqrt(ms)
        self.counts['special'] += result[0]
        return result

    def __enter__(self):
        arith.pack = self.counted_pack
        arith.rsqrt = self.counted_rsqrt
        return self

    def __exit__(self, *exc):
        arith.pack = self.pack
        arith.rsqrt = self.rsqrt


def main():
    parser = argparse.ArgumentParser(description='Write the stream test cases.')
    parser.add_argument('names', nargs='*', help='cases to write (default all)')
    parser.add_argument('--rows', type=int, help='ROWS (default from rtl/malva_pkg.sv)')
    parser.add_argument('--out', type=pathlib.Path, default=CASES_DIR, help='output folder')
    arguments = parser.parse_args()

    names = arguments.names or list(CASES)
    for name in names:
        if name not in CASES:
            sys.exit('unknown case {}'.format(name))
    arguments.out.mkdir(parents=True, exist_ok=True)

    for seed, name in enumerate(CASES):
        if name not in names:
            continue
        case = Case(name, arguments.rows, 1000 + seed)
        with Rounding() as rounding:
            CASES[name](case)
        inputs, outputs = case.write(arguments.out)
        counts = ' '.join('{}={}'.format(key, value) for key, value in rounding.counts.items())
        print('{:14s} in {:5d}  out {:5d}  {}'.format(name, inputs, outputs, counts))


if __name__ == '__main__':
    main()
