#!/usr/bin/env python3
"""Testbench case generator"""

import argparse
import copy
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import coronet_model as model  # noqa: E402

WAYS = 4
IMAGE_LINES = 65536
IMAGE_MAGIC = 0xC0A00001
COMMAND = 'python3 tests/gen_cases.py'

# unit_ready patterns of the testbench
READY_ALWAYS = 0
READY_RANDOM = 1
READY_LONG_STALLS = 2
READY_RANDOM_STALLS = 3

# how a segment ends
CUT_NONE = 0
CUT_AFTER_WORDS = 1
CUT_AFTER_RECORD = 2
CUT_FIFO_FULL = 3

PIN_CORE = 1
PIN_UNIT = 2


# sector contents

def text_sector(rng):
    return model.random_sector(rng, 'text')


def random_sector(rng):
    return model.random_sector(rng, 'random')


def zero_sector():
    return bytes(model.SECTOR_BYTES)


def pattern_sector(rng, period):
    pattern = bytes(rng.getrandbits(8) for _ in range(period))
    return (pattern * (model.SECTOR_BYTES // period + 1))[:model.SECTOR_BYTES]


def runs_sector(rng):
    out = bytearray()
    while len(out) < model.SECTOR_BYTES:
        out += bytes([rng.getrandbits(8)]) * rng.randint(1, 90)
    return bytes(out[:model.SECTOR_BYTES])


def sparse_sector(rng):
    out = bytearray(model.SECTOR_BYTES)
    for _ in range(rng.randint(8, 60)):
        out[rng.randrange(model.SECTOR_BYTES)] = rng.getrandbits(8)
    return bytes(out)


def mixed_sector(rng):
    text = text_sector(rng)
    noise = random_sector(rng)
    return text[:2048] + noise[2048:]


def tail_sector(rng, tail, period):
    """Text body whose last bytes repeat a short pattern."""
    body = text_sector(rng)[:model.SECTOR_BYTES - tail]
    pattern = bytes(rng.getrandbits(8) for _ in range(period))
    return body + (pattern * (tail // period + 1))[:tail], pattern


def continue_pattern(pattern, phase, rng):
    """Sector that carries a tail pattern on from the given phase, then turns to text."""
    period = len(pattern)
    head = bytes(pattern[(phase + i) % period] for i in range(256))
    return head + text_sector(rng)[:model.SECTOR_BYTES - 256]


def any_sector(rng):
    kind = rng.choice(['zero', 'random', 'text', 'text', 'pattern', 'runs', 'sparse', 'mixed'])
    if kind == 'zero':
        return zero_sector()
    if kind == 'random':
        return random_sector(rng)
    if kind == 'text':
        return text_sector(rng)
    if kind == 'pattern':
        return pattern_sector(rng, rng.randint(1, 80))
    if kind == 'runs':
        return runs_sector(rng)
    if kind == 'sparse':
        return sparse_sector(rng)
    return mixed_sector(rng)


def config_word(enable=1, depth=WAYS, size=8, count=12, flush=0, junk=0):
    return model.config_word(enable, depth, size, count, flush) | (junk & 0x7FFFF) << 13


# one stretch of traffic between resets

class Segment:
    def __init__(self, cut=CUT_NONE, pin=0, param=0, hold=6, min_discards=0):
        self.cut = cut
        self.pin = pin
        self.param = param
        self.hold = hold
        self.min_discards = min_discards
        self.packets = []
        self.block = model.Block(WAYS)
        self.record_ends = []

    def config(self, word, gap=0):
        self.packets.append({'config': 1, 'word': word, 'gap': gap})
        self.block.config_packet(word)

    def sector(self, data, lba, gap=0, bubbles=0, missing_last=0, early_last=None, cfg_noise=0):
        bad = bool(missing_last or early_last is not None)
        self.packets.append({'config': 0, 'data': data, 'lba': lba, 'gap': gap, 'bubbles': bubbles,
                             'missing_last': missing_last, 'early_last': early_last, 'cfg_noise': cfg_noise})
        record = self.block.sector(lba, data, bad)
        self.record_ends.append((record, self.block.packer.fill))
        return record

    def data_words(self):
        return sum(model.SECTOR_WORDS if not p['config'] else 1 for p in self.packets)

    def check_round_trip(self):
        block = copy.deepcopy(self.block)
        block.config_packet(config_word(flush=1))
        failures = model.check_round_trip(block)
        if failures:
            raise SystemExit('model round trip failed on %d sectors' % failures)


class Case:
    def __init__(self, name, ready=READY_ALWAYS, bubble_rate=0, figure=0, expect_backpressure=0):
        self.name = name
        self.ready = ready
        self.bubble_rate = bubble_rate
        self.figure = figure
        self.expect_backpressure = expect_backpressure
        self.segments = []

    def segment(self, **options):
        segment = Segment(**options)
        self.segments.append(segment)
        return segment


# image file

def run_length(words):
    entries = []
    for word in words:
        if entries and entries[-1][0] == word and entries[-1][1] < 0xFFFFFFFF:
            entries[-1][1] += 1
        else:
            entries.append([word, 1])
    return entries


def packet_line(packet, data_index):
    gap = packet['gap'] & 0xFFFF
    if packet['config']:
        return 1 << 40 | gap << 48 | (packet['word'] & 0xFFFFFFFF) << 64
    early = packet['early_last']
    line = packet['lba'] & (1 << 40) - 1
    line |= packet['bubbles'] << 41
    line |= packet['missing_last'] << 42
    line |= (early is not None) << 43
    line |= packet['cfg_noise'] << 44
    line |= gap << 48
    line |= data_index << 64
    line |= (early or 0) << 96
    return line


# The image is one file of 128-bit lines that the testbench reads with $readmemh.
#   line 0     segment count, then the first line of the packet, unit and record tables
#   line 1     first sector data line, sector count, ready pattern, bubble rate, flags, watchdog cycles
#   line 2     line count and format magic
#   line 4     two lines per segment (tables, reset that ends it)
#   packets    one line each: LBA, flags, gap, configuration word or sector index, early sec_last word
#   units      expected unit words with last, abort and a repeat count
#   records    expected map records
#   sectors    256 lines per distinct sector, word 4i+j in bits 32j+31..32j of line i
def build_image(case):
    sectors = {}
    packets = []
    units = []
    records = []
    segment_lines = []
    for segment in case.segments:
        first_packet = len(packets)
        for packet in segment.packets:
            index = 0
            if not packet['config']:
                index = sectors.setdefault(packet['data'], len(sectors))
            packets.append(packet_line(packet, index))
        first_unit = len(units)
        for (data, last, abort), repeat in run_length(segment.block.packer.words):
            units.append(data | last << 64 | abort << 65 | repeat << 96)
        first_record = len(records)
        records += segment.block.records
        segment_lines.append(first_packet | len(segment.packets) << 32 | first_unit << 64
                             | (len(units) - first_unit) << 96)
        segment_lines.append(first_record | (len(records) - first_record) << 32 | segment.cut << 64
                             | segment.pin << 72 | segment.param << 80 | segment.hold << 96
                             | segment.min_discards << 112)

    packet_base = 4 + len(segment_lines)
    unit_base = packet_base + len(packets)
    record_base = unit_base + len(units)
    data_base = record_base + len(records)
    total = data_base + 256 * len(sectors)
    if total > IMAGE_LINES:
        raise SystemExit('%s: image of %d lines does not fit' % (case.name, total))

    unit_words = sum(len(s.block.packer.words) for s in case.segments)
    sector_count = sum(1 for s in case.segments for p in s.packets if not p['config'])
    watchdog = 3 * (1100 * sector_count + 3 * unit_words) + 40000
    if case.ready == READY_LONG_STALLS:
        watchdog *= 3

    lines = [
        len(case.segments) | packet_base << 32 | unit_base << 64 | record_base << 96,
        data_base | len(sectors) << 32 | case.ready << 64 | case.bubble_rate << 72 | case.figure << 80
        | case.expect_backpressure << 81 | watchdog << 96,
        total | IMAGE_MAGIC << 32,
        0,
    ]
    lines += segment_lines + packets + units + records
    for data in sectors:
        for row in range(256):
            lines.append(int.from_bytes(data[16 * row:16 * row + 16], 'little'))
    assert len(lines) == total
    return lines, sector_count, unit_words, len(records)


def write_case(case, directory):
    for segment in case.segments:
        segment.check_round_trip()
    lines, sector_count, unit_words, record_count = build_image(case)
    path = os.path.join(directory, case.name + '.hex')
    with open(path, 'w') as handle:
        handle.write('// generated by: %s\n' % COMMAND)
        for line in lines:
            handle.write('%032x\n' % line)
    print('%-16s segments %d, sectors %3d, unit words %6d, records %3d, %7d bytes' % (
        case.name, len(case.segments), sector_count, unit_words, record_count, os.path.getsize(path)))


# cases

def smoke(rng):
    case = Case('smoke')
    segment = case.segment()
    segment.config(config_word(size=2, count=2))
    segment.sector(text_sector(rng), rng.getrandbits(40))
    segment.sector(zero_sector(), rng.getrandbits(40))
    segment.sector(random_sector(rng), rng.getrandbits(40))
    segment.sector(text_sector(rng), rng.getrandbits(40))
    segment.config(config_word(size=2, count=2, flush=1))
    return case


def workload(rng):
    case = Case('workload', figure=1)
    segment = case.segment()
    kinds = ['text', 'text', 'random', 'mixed', 'text', 'zero', 'runs', 'text', 'sparse', 'text', 'pattern', 'random']
    for index in range(24):
        kind = kinds[index % len(kinds)]
        if kind == 'text':
            data = text_sector(rng)
        elif kind == 'random':
            data = random_sector(rng)
        elif kind == 'mixed':
            data = mixed_sector(rng)
        elif kind == 'zero':
            data = zero_sector()
        elif kind == 'runs':
            data = runs_sector(rng)
        elif kind == 'sparse':
            data = sparse_sector(rng)
        else:
            data = pattern_sector(rng, rng.randint(20, 200))
        segment.sector(data, 0x10000 + index)
    segment.config(config_word(flush=1))
    return case


def incompressible(rng):
    case = Case('incompressible')
    segment = case.segment()
    segment.config(config_word(size=8, count=1))
    for _ in range(5):
        segment.sector(random_sector(rng), rng.getrandbits(40))
    segment.config(config_word(enable=0, size=8, count=1))
    segment.sector(random_sector(rng), rng.getrandbits(40))
    segment.sector(text_sector(rng), rng.getrandbits(40))
    segment.config(config_word(size=8, count=1, flush=1))
    return case


def compressible(rng):
    case = Case('compressible')
    segment = case.segment()
    segment.config(config_word(size=1, count=2))
    segment.sector(zero_sector(), rng.getrandbits(40))
    for period in (1, 3, 4, 17, 32, 33, 48):
        segment.sector(pattern_sector(rng, period), rng.getrandbits(40))
    segment.sector(runs_sector(rng), rng.getrandbits(40))
    segment.config(config_word(depth=1, size=1, count=2))
    segment.sector(sparse_sector(rng), rng.getrandbits(40))
    segment.sector(pattern_sector(rng, 40), rng.getrandbits(40))
    segment.config(config_word(size=1, count=2, flush=1))
    return case


def identical(rng):
    case = Case('identical')
    segment = case.segment()
    segment.config(config_word(size=1, count=4))
    text = text_sector(rng)
    pattern = pattern_sector(rng, 24)

    # back to back
    for _ in range(3):
        segment.sector(zero_sector(), rng.getrandbits(40))
    for _ in range(3):
        segment.sector(text, rng.getrandbits(40))
    segment.sector(pattern, rng.getrandbits(40))
    segment.sector(pattern, rng.getrandbits(40))

    # with gaps and bubbles
    segment.sector(zero_sector(), rng.getrandbits(40), gap=1)
    segment.sector(zero_sector(), rng.getrandbits(40), gap=37)
    segment.sector(text, rng.getrandbits(40), gap=3, bubbles=1)
    segment.sector(text, rng.getrandbits(40), gap=200)
    segment.sector(zero_sector(), rng.getrandbits(40), bubbles=1)
    segment.config(config_word(size=1, count=4, flush=1))
    return case


def tail(rng):
    case = Case('tail')
    segment = case.segment()
    segment.config(config_word(size=2, count=1))

    first, pattern = tail_sector(rng, 96, 5)
    follow = continue_pattern(pattern, 96 % 5, rng)
    breaking = random_sector(rng)

    # continue, break, then drain with no sector behind it
    segment.sector(first, rng.getrandbits(40))
    segment.sector(follow, rng.getrandbits(40))
    segment.sector(first, rng.getrandbits(40))
    segment.sector(breaking, rng.getrandbits(40))
    segment.sector(first, rng.getrandbits(40))
    segment.sector(follow, rng.getrandbits(40), gap=300)

    # zero tail, where matches reach byte 4095
    zero_tail = text_sector(rng)[:model.SECTOR_BYTES - 64] + bytes(64)
    segment.sector(zero_tail, rng.getrandbits(40))
    segment.sector(zero_sector(), rng.getrandbits(40))
    segment.sector(zero_tail, rng.getrandbits(40))
    segment.sector(breaking, rng.getrandbits(40))
    segment.config(config_word(size=2, count=1, flush=1))
    return case


def configuration(rng):
    case = Case('config')
    segment = case.segment()
    text = [text_sector(rng) for _ in range(3)]
    segment.config(config_word(size=1, count=3))
    segment.sector(text[0], rng.getrandbits(40))

    # enable and depth between back-to-back sectors
    segment.config(config_word(enable=0, size=1, count=3))
    segment.sector(text[1], rng.getrandbits(40))
    segment.config(config_word(depth=1, size=1, count=3))
    segment.sector(text[1], rng.getrandbits(40))
    segment.config(config_word(depth=2, size=1, count=3, junk=rng.getrandbits(19)))
    segment.sector(text[2], rng.getrandbits(40))
    segment.config(config_word(depth=3, size=1, count=3))
    segment.sector(text[2], rng.getrandbits(40))

    # out-of-range depth, and two words in a row
    segment.config(config_word(depth=0, size=1, count=3))
    segment.config(config_word(depth=7, size=1, count=3))
    segment.sector(text[0], rng.getrandbits(40))
    segment.config(config_word(depth=0, size=1, count=3))
    segment.sector(text[0], rng.getrandbits(40))

    # flush bit with an enable change
    segment.config(config_word(enable=0, size=1, count=3, flush=1))
    segment.sector(zero_sector(), rng.getrandbits(40))
    segment.config(config_word(size=1, count=3))

    # malformed sectors and noise on sec_cfg
    segment.sector(text[1], rng.getrandbits(40), missing_last=1)
    segment.sector(text[2], rng.getrandbits(40), early_last=517)
    segment.sector(text[0], rng.getrandbits(40), cfg_noise=1)
    segment.sector(zero_sector(), rng.getrandbits(40), early_last=0, missing_last=1)
    segment.sector(text[1], rng.getrandbits(40))

    # size and count fields out of range, the second word no change after clamping
    segment.config(config_word(size=0, count=0))
    segment.sector(zero_sector(), rng.getrandbits(40))
    segment.config(config_word(size=12, count=15))
    segment.sector(zero_sector(), rng.getrandbits(40))
    segment.config(config_word(size=1, count=1, flush=1))
    return case


def geometry(rng):
    case = Case('geometry', ready=READY_RANDOM)
    segment = case.segment()

    # partial codeword, then smaller codewords
    segment.config(config_word(depth=1, size=4, count=3))
    for _ in range(4):
        segment.sector(text_sector(rng), rng.getrandbits(40))
    segment.config(config_word(depth=1, size=2, count=2))
    segment.sector(text_sector(rng), rng.getrandbits(40))
    segment.sector(text_sector(rng), rng.getrandbits(40))

    # two codewords per unit
    segment.config(config_word(size=1, count=2))
    for _ in range(3):
        segment.sector(text_sector(rng), rng.getrandbits(40))
    segment.sector(random_sector(rng), rng.getrandbits(40))

    # flush twice, then change geometry on an empty unit
    segment.config(config_word(size=1, count=2, flush=1))
    segment.config(config_word(size=1, count=2, flush=1))
    segment.config(config_word(size=3, count=5))
    segment.sector(zero_sector(), rng.getrandbits(40))
    segment.sector(text_sector(rng), rng.getrandbits(40))
    segment.config(config_word(size=1, count=1))
    segment.sector(runs_sector(rng), rng.getrandbits(40))
    segment.config(config_word(size=1, count=1, flush=1))
    return case


def backpressure(rng):
    case = Case('backpressure', ready=READY_LONG_STALLS, expect_backpressure=1)
    segment = case.segment()
    segment.config(config_word(size=1, count=1))
    for index in range(8):
        data = random_sector(rng) if index % 2 == 0 else text_sector(rng)
        segment.sector(data, rng.getrandbits(40))
    segment.sector(zero_sector(), rng.getrandbits(40))
    segment.config(config_word(size=1, count=1, flush=1))
    return case


def straddling_sectors(rng, count, record_index):
    """Text sectors whose record record_index ends early in a 512-byte unit, so that unit stays open."""
    while True:
        sectors = [text_sector(rng) for _ in range(count)]
        probe = Segment()
        probe.config(config_word(size=1, count=1))
        for data in sectors:
            probe.sector(data, 0)
        record, fill = probe.record_ends[record_index]
        length = record >> 80 & 0xFFFF
        offset = record >> 64 & 0xFFFF
        if 16 <= fill <= 256 and offset + length > 512:
            return sectors


def reset(rng):
    case = Case('reset')

    # core reset a few cycles after a straddling sector's record
    segment = case.segment(cut=CUT_AFTER_RECORD, pin=PIN_CORE, param=1, hold=5, min_discards=1)
    segment.config(config_word(size=1, count=1))
    for data in straddling_sectors(rng, 4, 1):
        segment.sector(data, rng.getrandbits(40))

    # unit reset in the middle of a sector
    segment = case.segment(cut=CUT_AFTER_WORDS, pin=PIN_UNIT, param=1500, hold=3)
    segment.sector(text_sector(rng), rng.getrandbits(40))
    segment.sector(random_sector(rng), rng.getrandbits(40))
    segment.sector(text_sector(rng), rng.getrandbits(40))

    # core reset with the FIFO full and unit_ready low
    segment = case.segment(cut=CUT_FIFO_FULL, pin=PIN_CORE, param=64, hold=8, min_discards=2)
    segment.sector(zero_sector(), rng.getrandbits(40))
    segment.sector(pattern_sector(rng, 7), rng.getrandbits(40))
    for _ in range(3):
        segment.sector(random_sector(rng), rng.getrandbits(40))

    # unit reset on the first word of a sector
    segment = case.segment(cut=CUT_AFTER_WORDS, pin=PIN_UNIT, param=1025, hold=4)
    segment.config(config_word(size=1, count=2))
    segment.sector(text_sector(rng), rng.getrandbits(40))
    segment.sector(text_sector(rng), rng.getrandbits(40))

    # traffic after the last reset, checked in full
    segment = case.segment()
    segment.config(config_word(size=1, count=2))
    segment.sector(text_sector(rng), rng.getrandbits(40))
    segment.sector(zero_sector(), rng.getrandbits(40))
    segment.sector(random_sector(rng), rng.getrandbits(40))
    segment.config(config_word(size=1, count=2, flush=1))
    return case


def random_packets(rng, segment, sectors):
    segment.config(config_word(size=rng.randint(1, 2), count=rng.randint(1, 3)))
    for _ in range(sectors):
        while rng.random() < 0.4:
            size = rng.choice([0, 1, 1, 2, 2, 3, 9])
            count = rng.choice([1, 1, 2, 2, 3, 13])
            if size in (0, 9) or count == 13:
                size, count = 1, rng.choice([1, 2])
            word = config_word(enable=rng.random() < 0.85, depth=rng.randint(0, 7), size=size, count=count,
                               flush=rng.random() < 0.2, junk=rng.getrandbits(19))
            segment.config(word, gap=rng.choice([0, 0, 0, 1, 5]))
        missing_last = int(rng.random() < 0.08)
        early_last = rng.randrange(1023) if rng.random() < 0.08 else None
        segment.sector(any_sector(rng), rng.getrandbits(40), gap=rng.choice([0, 0, 0, 1, 2, 9, 60]),
                       bubbles=int(rng.random() < 0.4), missing_last=missing_last, early_last=early_last,
                       cfg_noise=int(rng.random() < 0.3))


def random_traffic(rng, seed):
    case = Case('random_%d' % seed, ready=READY_RANDOM_STALLS, bubble_rate=24)

    # two resets at random points, one on each pin in random order
    pins = [PIN_CORE, PIN_UNIT]
    rng.shuffle(pins)
    for pin in pins:
        segment = case.segment(cut=CUT_AFTER_WORDS, pin=pin, hold=rng.randint(2, 12))
        random_packets(rng, segment, 5)
        segment.param = rng.randint(200, segment.data_words() - 200)

    segment = case.segment()
    random_packets(rng, segment, 14)
    segment.config(config_word(size=1, count=1, flush=1))
    return case


def depth_ratios(rng):
    """Compression ratio of the workload's data at every search depth."""
    sectors = [text_sector(rng) for _ in range(6)] + [mixed_sector(rng), runs_sector(rng)]
    for depth in range(1, WAYS + 1):
        total = sum(len(model.compress_sector(data, 1, depth, WAYS)) for data in sectors)
        print('depth %d: ratio %.3f over %d sectors' % (depth, len(sectors) * model.SECTOR_BYTES / total, len(sectors)))


def main():
    parser = argparse.ArgumentParser(description='Write the testbench cases from the reference model.')
    parser.add_argument('--out', default=os.path.join(ROOT, 'tests', 'cases'))
    parser.add_argument('--ratios', action='store_true', help='also print the ratio at every search depth')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    builders = [smoke, workload, incompressible, compressible, identical, tail, configuration, geometry,
                backpressure, reset]
    for index, builder in enumerate(builders):
        write_case(builder(random.Random(100 + index)), args.out)
    for seed in (1, 2):
        write_case(random_traffic(random.Random(seed), seed), args.out)
    if args.ratios:
        depth_ratios(random.Random(7))
    return 0


if __name__ == '__main__':
    sys.exit(main())
