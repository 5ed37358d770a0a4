#!/usr/bin/env python3
import argparse
import sys

LANES = 32
CONFIG = 1
FEATURE = 2
EDGE = 3


def wrap24(value):
    return value & 0xFFFFFF


def signed24(value):
    value = wrap24(value)
    return value - (1 << 24) if value & 0x800000 else value


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def product(weight, element):
    return signed8(weight) * signed8(element)


def scale(total, shift):
    value = signed24(total)
    if shift:
        quotient = value >> shift
        remainder = value & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
    else:
        quotient = value
    return max(-128, min(127, quotient))


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def lanes_of(chunk):
    return [field(chunk, 8 * i + 7, 8 * i) for i in range(LANES)]


def chunk_of(elements):
    chunk = 0
    for i, element in enumerate(elements):
        chunk |= (element & 0xFF) << (8 * i)
    return chunk


# packet encoding

def config_packet(parity, chunks, shift, destinations, shards, occupancy,
                  first_destination=0, first_source=0, shard_width=0):
    header = CONFIG | (parity & 1) << 4
    header |= (chunks - 1) << 8
    header |= shift << 12
    header |= (destinations - 1) << 16
    header |= (shards - 1) << 24
    header |= (first_destination & 0xFFFFFFFF) << 32
    header |= (first_source & 0xFFFFFFFF) << 64
    header |= (shard_width & 0xFF) << 96
    header |= (occupancy & ((1 << 64) - 1)) << 128
    return [header]


def feature_packet(parity, shard, first_row, rows, last_block):
    header = FEATURE | (parity & 1) << 4
    header |= (first_row & 0xFF) << 8
    header |= (len(rows) - 1) << 16
    header |= int(last_block) << 24
    header |= shard << 32
    beats = [header]
    for j in range(0, len(rows), 2):
        beat = rows[j]
        if j + 1 < len(rows):
            beat |= rows[j + 1] << 256
        beats.append(beat)
    return beats


def edge_packet(parity, shard, chunk_pass, edges, last_block, last_pass):
    header = EDGE | (parity & 1) << 4
    header |= chunk_pass << 8
    header |= (len(edges) - 1) << 16
    header |= int(last_block) << 24
    header |= int(last_pass) << 25
    header |= shard << 32
    beats = [header]
    for k in range(0, len(edges), 16):
        beat = 0
        for m, (destination, slot, weight) in enumerate(edges[k:k + 16]):
            beat |= (destination | slot << 8 | (weight & 0xFF) << 16) << (32 * m)
        beats.append(beat)
    return beats


# stream model

class Interval:
    def __init__(self, header):
        self.parity = field(header, 4, 4)
        self.chunks = field(header, 10, 8) + 1
        self.shift = field(header, 15, 12)
        self.destinations = field(header, 23, 16) + 1
        shards = field(header, 29, 24) + 1
        occupancy = field(header, 191, 128) & ((1 << shards) - 1)
        self.shards_left = bin(occupancy).count("1")
        self.sums = [[0] * LANES for _ in range(256)]

    def beats(self):
        result = []
        for row in range(self.destinations * self.chunks):
            result.append(chunk_of(scale(total, self.shift) for total in self.sums[row]))
        return result


class Tile:
    def __init__(self):
        self.window = [dict(), dict()]
        self.fill_half = 0
        self.read_half = 0
        self.fill_fresh = True
        self.slots = [None, None]
        self.order = []
        self.results = []

    def release(self):
        while self.order and self.order[0].shards_left == 0:
            interval = self.order.pop(0)
            self.results.extend(interval.beats())
            self.slots[interval.parity] = None

    def take_config(self, header):
        interval = Interval(header)
        if self.slots[interval.parity] is not None:
            raise ValueError("CONFIG for a slot whose interval is still open")
        self.slots[interval.parity] = interval
        self.order.append(interval)
        self.release()

    def take_feature(self, header, payload):
        first_row = field(header, 15, 8)
        count = field(header, 20, 16) + 1
        if self.fill_fresh:
            self.window[self.fill_half] = dict()
            self.fill_fresh = False
        for n in range(count):
            beat = payload[n // 2]
            row = field(beat, 511, 256) if n & 1 else field(beat, 255, 0)
            self.window[self.fill_half][(first_row + n) & 0xFF] = row
        if field(header, 24, 24):
            self.fill_half ^= 1
            self.fill_fresh = True

    def take_edges(self, header, payload):
        interval = self.slots[field(header, 4, 4)]
        if interval is None:
            raise ValueError("EDGE block whose parity has no CONFIG")
        chunk_pass = field(header, 10, 8)
        count = field(header, 23, 16) + 1
        rows = self.window[self.read_half]
        for k in range(count):
            edge = field(payload[k // 16], 32 * (k % 16) + 31, 32 * (k % 16))
            destination = field(edge, 7, 0)
            slot = field(edge, 15, 8)
            weight = field(edge, 23, 16)
            row = slot * interval.chunks + chunk_pass
            if destination >= interval.destinations or row not in rows:
                raise ValueError("edge outside the interval or the shard")
            elements = lanes_of(rows[row])
            sums = interval.sums[destination * interval.chunks + chunk_pass]
            for i in range(LANES):
                sums[i] = wrap24(sums[i] + product(weight, elements[i]))
        if field(header, 24, 24) and field(header, 25, 25):
            self.read_half ^= 1
            interval.shards_left -= 1
            self.release()

    def run(self, beats):
        position = 0
        while position < len(beats):
            header = beats[position]
            kind = field(header, 3, 0)
            if kind == CONFIG:
                self.take_config(header)
                position += 1
            elif kind == FEATURE:
                length = (field(header, 20, 16) + 2) // 2
                self.take_feature(header, beats[position + 1:position + 1 + length])
                position += 1 + length
            elif kind == EDGE:
                length = (field(header, 23, 16) + 16) // 16
                self.take_edges(header, beats[position + 1:position + 1 + length])
                position += 1 + length
            else:
                position += 1
        return self.results


def expected_beats(packets):
    beats = [beat for packet in packets for beat in packet]
    return Tile().run(beats)


# self-test

SCALE_CASES = [
    (0, 0, 0),
    (127, 0, 127),
    (128, 0, 127),
    (-128, 0, -128),
    (-129, 0, -128),
    (-1, 0, -1),
    (1, 1, 0),
    (3, 1, 2),
    (5, 1, 2),
    (-1, 1, 0),
    (-3, 1, -2),
    (-5, 1, -2),
    (2, 2, 0),
    (6, 2, 2),
    (10, 2, 2),
    (-6, 2, -2),
    (-10, 2, -2),
    (127, 8, 0),
    (128, 8, 0),
    (129, 8, 1),
    (384, 8, 2),
    (383, 8, 1),
    (-384, 8, -2),
    (-385, 8, -2),
    (-383, 8, -1),
    (32639, 8, 127),
    (32640, 8, 127),
    (32896, 8, 127),
    (-32640, 8, -128),
    (-32639, 8, -127),
    (-32896, 8, -128),
    (-32897, 8, -128),
    (16383, 15, 0),
    (16384, 15, 0),
    (16385, 15, 1),
    (49152, 15, 2),
    (-16384, 15, 0),
    (-16385, 15, -1),
    (-49152, 15, -2),
    (0x7FFFFF, 15, 127),
    (0x800000, 15, -128),
    (0x7FFFFF, 0, 127),
    (0x800000, 0, -128),
    (0xFFFFFF, 0, -1),
    (0xFFFFFF, 4, 0),
]


def stream_case():
    row_zero = chunk_of([5] * LANES)
    row_one = chunk_of([100] + [-7] * (LANES - 1))
    packets = [
        [0x4000000],
        config_packet(0, 1, 1, 2, 1, 1),
        feature_packet(0, 0, 0, [row_zero, row_one], True),
        edge_packet(0, 0, 0, [(0, 0, 3), (0, 1, -2), (1, 1, 1)], True, True),
        config_packet(1, 2, 0, 1, 4, 0xFFF0),
    ]
    expected = [
        chunk_of([-92] + [14] * (LANES - 1)),
        chunk_of([50] + [-4] * (LANES - 1)),
        0,
        0,
    ]
    return packets, expected


def self_test():
    failures = 0
    for total, shift, wanted in SCALE_CASES:
        seen = scale(total, shift)
        if seen != wanted:
            print(f"scale({total}, {shift}) = {seen}, expected {wanted}")
            failures += 1
    packets, wanted = stream_case()
    seen = expected_beats(packets)
    if seen != wanted:
        print("stream case: " + " ".join(f"{beat:064x}" for beat in seen))
        failures += 1
    print(f"{len(SCALE_CASES) + 1} checks, {failures} failed")
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        sys.exit(0 if self_test() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
