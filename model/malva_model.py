#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

import malva_arith as arith

KIND_NEXT = 0
KIND_QUERY = 1
KIND_KEY = 2
KIND_GAIN = 3
KIND_ROTATION = 4
KIND_HEAD = 5

HEADS = 8
SLOTS = 64
KEYS_PER_BLOCK = 64
BEATS_PER_ROW = 8
ELEMENTS_PER_BEAT = 16
PAIRS_PER_BEAT = 8

PACKAGE = pathlib.Path(__file__).resolve().parent.parent / 'rtl' / 'malva_pkg.sv'


class ModelError(Exception):
    pass


def package_rows(path=PACKAGE):
    match = re.search(r'parameter\s+int\s+ROWS\s*=\s*(\d+)\s*;', pathlib.Path(path).read_text())
    if not match:
        raise ModelError('ROWS not found in {}'.format(path))
    return int(match.group(1))


def split_beat(tdata, width, count):
    mask = (1 << width) - 1
    return [(tdata >> (width * i)) & mask for i in range(count)]


class Packet:
    def __init__(self, tuser):
        self.kind = tuser & 7
        self.head = (tuser >> 3) & 7
        self.slot = (tuser >> 6) & 0x3F
        self.row = (tuser >> 12) & 0xF
        self.flag = (tuser >> 12) & 1
        self.length = 1 if self.kind == KIND_HEAD else BEATS_PER_ROW
        self.beat = 0
        self.dropping = False
        self.elements = []


class KeyBlock:
    def __init__(self, query_block):
        self.query_block = query_block
        self.keys = []


class MalvaModel:
    def __init__(self, rows=None):
        self.rows = package_rows() if rows is None else rows
        if self.rows not in (1, 2):
            raise ModelError('ROWS must be 1 or 2')
        self.query_rows = 8 * self.rows
        self.query_gains = [[None] * 128 for _ in range(HEADS)]
        self.key_gains = [[None] * 128 for _ in range(HEADS)]
        self.rotation = [[None] * 64 for _ in range(SLOTS)]
        self.events = []
        self.reset()

    # reset

    def reset(self):
        self.epsilon = [0] * HEADS
        self.packet = None
        self.query_block = None
        self.partial_query = []
        self.key_block = None

    def reset_marker(self):
        self.reset()
        self.events.append(('reset',))

    # output

    def close_key_block(self):
        block = self.key_block
        self.key_block = None
        if block is None or block.query_block is None:
            return
        for index, key in enumerate(block.keys):
            scores = [arith.score(query, key) for query in block.query_block]
            for j in range(self.query_rows // 4):
                data = 0
                for i in range(4):
                    data |= scores[4 * j + i] << (32 * i)
                last = index == len(block.keys) - 1 and j == self.query_rows // 4 - 1
                self.events.append(('beat', data, last))

    # rows

    def normalize(self, packet, gains):
        gain_row = gains[packet.head]
        pairs = self.rotation[packet.slot]
        if None in gain_row or None in pairs:
            raise ModelError('row of head {} slot {} reads an unwritten table entry'.format(
                packet.head, packet.slot))
        return arith.normalize_row(packet.elements, self.epsilon[packet.head], gain_row, pairs)

    def finish_query(self, packet):
        self.partial_query.append(self.normalize(packet, self.query_gains))
        if len(self.partial_query) == self.query_rows:
            self.query_block = self.partial_query
            self.partial_query = []

    def finish_key(self, packet):
        if self.key_block is None:
            self.key_block = KeyBlock(self.query_block)
        self.key_block.keys.append(self.normalize(packet, self.key_gains))
        if packet.flag or len(self.key_block.keys) == KEYS_PER_BLOCK:
            self.close_key_block()

    # packets

    def start_packet(self, tuser, tlast):
        packet = Packet(tuser)
        self.packet = packet
        if packet.kind != KIND_KEY:
            self.close_key_block()
        if packet.kind == KIND_QUERY:
            if packet.row == 0:
                self.partial_query = []
            elif packet.row != len(self.partial_query) or packet.row >= self.query_rows:
                return False
        else:
            self.partial_query = []
        if packet.kind not in (KIND_QUERY, KIND_KEY, KIND_GAIN, KIND_ROTATION, KIND_HEAD):
            return False
        return tlast == (packet.length == 1)

    def malformed(self):
        self.packet.dropping = True
        self.close_key_block()
        self.partial_query = []

    def write_beat(self, tdata):
        packet = self.packet
        if packet.kind in (KIND_QUERY, KIND_KEY):
            packet.elements.extend(split_beat(tdata, 16, ELEMENTS_PER_BEAT))
        elif packet.kind == KIND_GAIN:
            table = self.key_gains if packet.flag else self.query_gains
            base = ELEMENTS_PER_BEAT * packet.beat
            table[packet.head][base:base + ELEMENTS_PER_BEAT] = split_beat(tdata, 16, ELEMENTS_PER_BEAT)
        elif packet.kind == KIND_ROTATION:
            words = split_beat(tdata, 32, PAIRS_PER_BEAT)
            base = PAIRS_PER_BEAT * packet.beat
            self.rotation[packet.slot][base:base + PAIRS_PER_BEAT] = [
                (word & 0xFFFF, word >> 16) for word in words]
        elif packet.kind == KIND_HEAD:
            self.epsilon = split_beat(tdata, 32, HEADS)

    def finish_packet(self):
        packet = self.packet
        if packet.kind == KIND_QUERY:
            self.finish_query(packet)
        elif packet.kind == KIND_KEY:
            self.finish_key(packet)

    def beat(self, tuser, tdata, tlast):
        if self.packet is None:
            good = self.start_packet(tuser, tlast)
        elif self.packet.dropping:
            good = False
        else:
            self.packet.beat += 1
            last_beat = self.packet.beat == self.packet.length - 1
            good = tuser & 7 == KIND_NEXT and tlast == last_beat

        if good:
            self.write_beat(tdata)
            if self.packet.beat == self.packet.length - 1:
                self.finish_packet()
        elif not self.packet.dropping:
            self.malformed()

        if tlast:
            self.packet = None


def read_input(lines):
    for line in lines:
        line = line.strip()
        if not line:
            continue
        yield int(line[0], 16), int(line[1:5], 16), int(line[5:69], 16)


def run(lines, rows=None):
    model = MalvaModel(rows)
    for control, tuser, tdata in read_input(lines):
        if control in (0, 1):
            model.beat(tuser, tdata, control == 1)
        elif control == 2:
            model.reset_marker()
        elif control == 0xF:
            break
    return model.events


def format_output(events):
    lines = []
    for event in events:
        if event[0] == 'reset':
            lines.append('2' + '0' * 32)
        else:
            lines.append('{:X}{:032x}'.format(1 if event[2] else 0, event[1]))
    lines.append('F' + '0' * 32)
    return lines


def main():
    parser = argparse.ArgumentParser(description='Expected output beats of an input stream.')
    parser.add_argument('input', help='NAME.in.hex')
    parser.add_argument('--rows', type=int, help='ROWS (default from rtl/malva_pkg.sv)')
    arguments = parser.parse_args()
    with open(arguments.input) as handle:
        events = run(handle, arguments.rows)
    sys.stdout.write('\n'.join(format_output(events)) + '\n')


if __name__ == '__main__':
    main()
