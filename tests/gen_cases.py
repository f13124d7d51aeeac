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
CUT_UNIT_WORDS = 4
CUT_AT_RECORD = 5

PIN_CORE = 1
PIN_UNIT = 2

NOT_CHECKED = 0xFFFF

# core cycles a word may take while the testbench lets unit words out one at a time
TRICKLE_CYCLES = 40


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


def token_starts(data):
    """Map from position to the token that the model starts there."""
    candidate, _ = model.find_candidates(data, WAYS, WAYS)
    matches, _ = model.find_matches(data, candidate, 1)
    starts = {}
    p = 0
    for token in model.parse(matches):
        if token[0] == 'lit':
            starts[token[1]] = token
            p = token[1] + 1
        else:
            starts.setdefault(p, token)
            p += token[2]
    return starts


def row_end_sector(rng, phases):
    """Random sector with far matches on lane 3 that run to the end of the candidate's row.

    The bytes after each match are zero, as is the fill that a row read shifts in, so a lane that
    compares past the row end finds a longer match than the model."""
    data = bytearray(random_sector(rng))
    planted = []
    used = []
    for phase in phases:
        length = 16 - phase
        for _ in range(400):
            source = 16 * rng.randrange(2, 230) + phase
            target = source + rng.randrange(40, 300)
            target += (3 - target) % 4
            span = (source - 4, target + length + 8)
            if target + length + 4 >= model.SECTOR_BYTES:
                continue
            if any(span[0] < end and start < span[1] for start, end in used):
                continue

            # plant it, and keep it only if the model takes every planted match
            trial = bytearray(data)
            trial[source:source + length] = trial[target:target + length]
            trial[target + length:target + length + 4] = bytes(4)
            starts = token_starts(bytes(trial))
            wanted = planted + [(target, target - source, length)]
            if all(starts.get(p) == ('match', offset, size) for p, offset, size in wanted):
                data = trial
                planted = wanted
                used.append(span)
                break
        else:
            raise SystemExit('no place for a row-end match of phase %d' % phase)
    return bytes(data)


def short_row_sector(rng, phases):
    """Random sector with far candidates on lane 3 whose row holds fewer than four of their bytes.

    Each candidate's four bytes equal its position's, so the bank offers it, and those of them that lie past
    the row end are zero, as is the fill that a row read shifts in. The model takes no match there, because
    the row cannot verify the four-byte minimum, so a lane that compares a byte past the row end finds one."""
    data = bytearray(random_sector(rng))
    planted = []
    used = []
    for phase in phases:
        inside = 16 - phase
        for _ in range(400):
            source = 16 * rng.randrange(2, 230) + phase
            target = source + rng.randrange(40, 300)
            target += (3 - target) % 4
            span = (source - 4, target + 8)
            if target + 8 >= model.SECTOR_BYTES:
                continue
            if any(span[0] < end and start < span[1] for start, end in used):
                continue

            # plant the window, and keep it only if the model takes no match at any planted position
            trial = bytearray(data)
            trial[source + inside:source + 4] = bytes(4 - inside)
            trial[target:target + 4] = trial[source:source + 4]
            starts = token_starts(bytes(trial))
            wanted = planted + [target]
            if all(starts.get(p, ('lit',))[0] == 'lit' for p in wanted):
                data = trial
                planted = wanted
                used.append(span)
                break
        else:
            raise SystemExit('no place for a short-row candidate of phase %d' % phase)
    return bytes(data)


def stream_bits(data):
    """Bits of a sector's token stream before its byte padding."""
    candidate, _ = model.find_candidates(data, WAYS, WAYS)
    matches, _ = model.find_matches(data, candidate, 1)
    tokens = model.parse(matches)
    bits = 0
    index = 0
    while index < len(tokens):
        if tokens[index][0] == 'match':
            bits += 25
            index += 1
            continue
        run = 1
        while run < model.RUN_CAP and index + run < len(tokens) and tokens[index + run][0] == 'lit':
            run += 1
        bits += 5 + 8 * run
        index += run
    return bits, tokens


def queue_pair_sector(segment, rng, tail):
    """Random sector whose last beat completes two packer words while the queue's tail is at the given entry.

    A match that ends on byte 4,091 and a run of the last four bytes are encoded in the sector's last beat,
    62 bits, and with the byte rounding they complete two words when 59 or more bits of a word are open. The
    open bits and the count of words before that beat follow from the model's packer and the stream length."""
    packer = segment.block.packer
    open_bits = 8 * len(packer.word)
    pushed = len(packer.words) - 1
    for _ in range(4000):
        # a repeat of random length in the middle moves the stream length over many words
        data = bytearray(random_sector(rng))
        middle = rng.randrange(0, 400)
        data[2000:2000 + middle] = data[1000:1000 + middle]
        length = rng.randrange(8, 40)
        source = rng.randrange(100, 1000)
        data[4092 - length:4092] = data[source:source + length]
        bits, tokens = stream_bits(bytes(data))
        ending = tokens[-5:]
        if ending[0][0] != 'match' or [token[0] for token in ending[1:]] != ['lit'] * 4 or ending[1][1] != 4092:
            continue
        before = open_bits + bits - 62
        if before % 64 >= 59 and (pushed + before // 64) % 6 == tail:
            return bytes(data)
    raise SystemExit('no sector completes two words with the queue tail at %d' % tail)


def same_hash_words(rng):
    """Two different 4-byte values with the same bucket and tag."""
    first = rng.getrandbits(32).to_bytes(4, 'little')
    while True:
        second = rng.getrandbits(32).to_bytes(4, 'little')
        if second != first and model.position_hash(second, 0) == model.position_hash(first, 0):
            return first, second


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
    def __init__(self, cut=CUT_NONE, pin=0, param=0, hold=6, min_discards=0, records_needed=0,
                 units_at_cut=NOT_CHECKED, max_discards=NOT_CHECKED, scan=0):
        self.cut = cut
        self.pin = pin
        self.param = param
        self.hold = hold
        self.min_discards = min_discards
        self.records_needed = records_needed
        self.units_at_cut = units_at_cut
        self.max_discards = max_discards
        self.scan = scan
        self.packets = []
        self.block = model.Block(WAYS)
        self.record_ends = []
        self.words = 0
        self.stray = False
        self.hunts = []
        self.trickle = 0
        self.spans = []

    def config(self, word, gap=0, last=None):
        """Configuration packet. Its sec_last is random in the testbench unless given."""
        self.packets.append({'config': 1, 'word': word, 'gap': gap, 'last': last})
        self.take(word, last, 1, None)

    def sector(self, data, lba, gap=0, bubbles=0, missing_last=0, early_last=None, cfg_noise=0, start=0, omit=0):
        """Data packet from word start to word 1,023 - omit, with sec_last on its final word unless missing.

        Returns the record of the sector that the packet's final word closes, if it closes one."""
        end = model.SECTOR_WORDS - omit
        if early_last is not None and not start <= early_last < end - 1:
            raise SystemExit('early sec_last at word %d lies outside words %d to %d' % (early_last, start, end - 2))
        self.packets.append({'config': 0, 'data': data, 'lba': lba, 'gap': gap, 'bubbles': bubbles,
                             'missing_last': missing_last, 'early_last': early_last, 'cfg_noise': cfg_noise,
                             'start': start, 'omit': omit})
        kind = None
        for word in range(start, end):
            last = int(not missing_last) if word == end - 1 else int(word == early_last)
            cfg = None if cfg_noise and word != start else 0
            value = int.from_bytes(data[4 * word:4 * word + 4], 'little')
            kind = self.take(value, last, cfg, lba if word == 0 else None)
        return self.block.sectors[-1][2] if kind in ('sector', 'hunt') else None

    def split_sector(self, data, lba, breaks, gap=1):
        """One sector in step, sent as packets that break before each word of breaks, with gap idle cycles
        before each break. Every packet but the last ends without sec_last, so the block counts them as one
        sector with sec_last on word 1,023 alone, and each gap lies inside that sector.

        Returns the sector's record."""
        records = len(self.block.records)
        starts = [0] + sorted(breaks)
        if len(set(starts)) != len(starts) or not 0 < starts[1] or starts[-1] >= model.SECTOR_WORDS:
            raise SystemExit('breaks %s do not lie inside a sector' % (breaks,))
        for index, start in enumerate(starts):
            end = starts[index + 1] if index + 1 < len(starts) else model.SECTOR_WORDS
            record = self.sector(data, lba, gap=gap if start else 0, start=start, omit=model.SECTOR_WORDS - end,
                                 missing_last=int(end < model.SECTOR_WORDS))
        if record is None or len(self.block.records) != records + 1 or self.block.records[-1] != record:
            raise SystemExit('a sector sent as packets that break before words %s gives no record' % (breaks,))
        if record & (1 << 40) - 1 != lba:
            raise SystemExit('a sector sent as packets that break before words %s lost its LBA' % (breaks,))
        return record

    def take(self, value, last, cfg, lba):
        """Frame one word through the model, with None for a flag or LBA that the testbench drives at random."""
        block = self.block
        if block.looks_at_cfg() and cfg is None:
            raise SystemExit('word %d: noise on sec_cfg where the block looks at it' % self.words)
        if not block.looks_at_cfg() and cfg and last is None:
            raise SystemExit('word %d: a configuration word inside a counted sector needs a set sec_last' % self.words)
        hunting = block.hunt
        kind = block.take(value, last or 0, cfg or 0, lba or 0)

        # a sector that starts on a word with a random LBA must be bad
        if kind == 'start':
            self.stray = lba is None
        if kind in ('sector', 'hunt'):
            record, bad = block.sectors[-1][2], block.sectors[-1][3]
            if self.stray and not bad:
                raise SystemExit('word %d: a good sector starts on a word with a random LBA' % self.words)
            self.record_ends.append((record, block.packer.fill))

        # note each hunt: first word dropped, word that ends it, start of the unit_ready trickle
        if kind == 'hunt':
            first = self.words + 1
            self.hunts.append([first, None, first - self.trickle if self.trickle else None])
        elif hunting and not block.hunt:
            self.hunts[-1][1] = self.words
        self.words += 1
        return kind

    def hold_unit_ready(self, first, last):
        """Trickle unit_ready from word first to word last outside a hunt, so that the packer stalls there."""
        self.spans.append((first, last))

    def hunt_lines(self):
        """Hunt table lines. The check starts at the third word dropped, as word 1,023 may still wait for its
        beat with two words taken behind it. A trickle outside a hunt has an empty check span."""
        lines = []
        for first, end, trickle in self.hunts:
            end = self.words - 1 if end is None else end
            line = (first + 2) | end << 32
            if trickle is not None:
                line |= 1 << 80 | trickle << 96
            lines.append(line)
        for first, last in self.spans:
            lines.append((last + 1) | last << 32 | 1 << 80 | 1 << 81 | first << 96)
        return lines

    def trickle_words(self):
        words = sum(last + 1 - first for first, last in self.spans)
        for _, end, trickle in self.hunts:
            if trickle is not None:
                words += (self.words if end is None else end) - trickle
        return words

    def data_words(self):
        return sum(1 if p['config'] else model.SECTOR_WORDS - p['start'] - p['omit'] for p in self.packets)

    def unit_word_index(self, unit, word=0):
        """Index on the unit port (abort marker included) of a word of a whole unit."""
        seen = 0
        for index, (_, last, abort) in enumerate(self.block.packer.words):
            if seen == unit:
                return index + word
            if last and not abort:
                seen += 1
        raise SystemExit('unit %d is not in the model output' % unit)

    def hold_in_unit(self, unit, records):
        """Check that the given records describe bytes of that unit alone."""
        unit_bytes = self.block.config.unit_bytes()
        for record in records:
            offset = record >> 64 & 0xFFFF
            length = record >> 80 & 0xFFFF
            if record >> 40 & 0xFFFFFF != unit or offset + length > unit_bytes:
                raise SystemExit('a held sector does not lie inside unit %d' % unit)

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
        last = packet['last']
        return 1 << 40 | (last is not None) << 45 | (last or 0) << 46 | gap << 48 | (packet['word'] & 0xFFFFFFFF) << 64
    early = packet['early_last']
    line = packet['lba'] & (1 << 40) - 1
    line |= packet['bubbles'] << 41
    line |= packet['missing_last'] << 42
    line |= (early is not None) << 43
    line |= packet['cfg_noise'] << 44
    line |= gap << 48
    line |= data_index << 64
    line |= packet['omit'] << 80
    line |= (early or 0) << 96
    line |= packet['start'] << 112
    return line


# The image is one file of 128-bit lines that the testbench reads with $readmemh.
#   line 0     segment count, then the first line of the packet, unit and record tables
#   line 1     first sector data line, sector count, ready pattern, bubble rate, flags, watchdog cycles
#   line 2     line count and format magic
#   line 3     first line and count of the hunt table, or 0 without a hunt
#   line 4     three lines per segment (tables, reset that ends it, checks at the reset)
#   packets    one line each: LBA, flags, gap, configuration word or sector index, words left off the end,
#              early sec_last word, first word sent; a configuration word's sec_last where it is set
#   units      expected unit words with last, abort and a repeat count
#   records    expected map records
#   hunts      one line each: segment, first and last word that must be taken without a stall, start of
#              the unit_ready trickle
#   sectors    256 lines per distinct sector, word 4i+j in bits 32j+31..32j of line i
def build_image(case):
    sectors = {}
    packets = []
    units = []
    records = []
    hunts = []
    segment_lines = []
    for number, segment in enumerate(case.segments):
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
        segment_lines.append(segment.records_needed | segment.units_at_cut << 32 | segment.scan << 48
                             | segment.max_discards << 64)
        for line in segment.hunt_lines():
            hunts.append(line | number << 64)

    packet_base = 4 + len(segment_lines)
    unit_base = packet_base + len(packets)
    record_base = unit_base + len(units)
    hunt_base = record_base + len(records)
    data_base = hunt_base + len(hunts)
    total = data_base + 256 * len(sectors)
    if total > IMAGE_LINES:
        raise SystemExit('%s: image of %d lines does not fit' % (case.name, total))

    unit_words = sum(len(s.block.packer.words) for s in case.segments)
    sector_count = sum(1 for s in case.segments for p in s.packets if not p['config'])
    watchdog = 3 * (1100 * sector_count + 3 * unit_words) + 40000
    if case.ready == READY_LONG_STALLS:
        watchdog *= 3
    watchdog += TRICKLE_CYCLES * sum(segment.trickle_words() for segment in case.segments)

    lines = [
        len(case.segments) | packet_base << 32 | unit_base << 64 | record_base << 96,
        data_base | len(sectors) << 32 | case.ready << 64 | case.bubble_rate << 72 | case.figure << 80
        | case.expect_backpressure << 81 | watchdog << 96,
        total | IMAGE_MAGIC << 32,
        hunt_base | len(hunts) << 32 if hunts else 0,
    ]
    lines += segment_lines + packets + units + records + hunts
    for data in sectors:
        for row in range(256):
            lines.append(int.from_bytes(data[16 * row:16 * row + 16], 'little'))
    assert len(lines) == total
    return lines, sector_count, unit_words, len(records)


def write_case(case, directory):
    for segment in case.segments:
        segment.check_round_trip()
    lines, sector_count, unit_words, record_count = build_image(case)
    hunts = sum(len(segment.hunts) for segment in case.segments)
    path = os.path.join(directory, case.name + '.hex')
    with open(path, 'w') as handle:
        handle.write('// generated by: %s\n' % COMMAND)
        for line in lines:
            handle.write('%032x\n' % line)
    print('%-16s segments %d, sectors %3d, unit words %6d, records %3d, hunts %d, %7d bytes' % (
        case.name, len(case.segments), sector_count, unit_words, record_count, hunts, os.path.getsize(path)))


# slips of the source

def slip(segment, rng, omit, stop=None, make=text_sector, cfg_noise=0, bubbles=0):
    """Source that leaves omit words off sector B, with sec_last on its final word, then sends C and D.

    The block counts B with the head of C and the tail of C with the head of D, both with their first
    early sec_last at word 1,023 - omit and with word 1,023 low, so it hunts from word omit of D. Where
    stop is given, D ends after that many words without sec_last, so the next packet finds the block still
    in the hunt. Noise on sec_cfg goes on B, which lies inside a counted sector, and bubbles on D."""
    records = len(segment.block.records)
    hunts = len(segment.hunts)
    segment.sector(make(rng), rng.getrandbits(40), omit=omit, cfg_noise=cfg_noise)
    segment.sector(make(rng), rng.getrandbits(40))
    if stop is None:
        segment.sector(make(rng), rng.getrandbits(40), bubbles=bubbles)
    else:
        segment.sector(make(rng), rng.getrandbits(40), omit=model.SECTOR_WORDS - stop, missing_last=1,
                       bubbles=bubbles)
    hunting = stop is not None
    if len(segment.block.records) != records or len(segment.hunts) != hunts + 1 or segment.block.hunt != hunting:
        raise SystemExit('a slip of %d words does not hunt from the third sector' % omit)


def expect_records(segment, count, what):
    if len(segment.block.records) != count:
        raise SystemExit('%s: %d records, where the rule gives %d' % (what, len(segment.block.records), count))


def expect_hunts(segment, count, what):
    if len(segment.hunts) != count:
        raise SystemExit('%s: %d hunts, where the rule gives %d' % (what, len(segment.hunts), count))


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

    # sectors whose last beat completes two packer words, with the queue's tail on entries 5, 4 and 3
    segment.config(config_word(size=1, count=2))
    for tail in (5, 4, 3):
        segment.sector(queue_pair_sector(segment, rng, tail), rng.getrandbits(40))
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

    # One idle cycle inside a sector in step, before a word of each phase (word index mod 4 of 0, 1, 2 and
    # 3), with every other word taken back to back. The source sends each sector as packets that break
    # before those words, so each gap sits at a fixed word; the testbench logs the end of each packet.
    records = len(segment.block.records)
    phases = set()
    for breaks in ([512], [257], [770], [3], [1, 2, 1021, 1022, 1023]):
        segment.split_sector(text_sector(rng), rng.getrandbits(40), breaks)
        phases.update(word % 4 for word in breaks)
    if phases != {0, 1, 2, 3}:
        raise SystemExit('identical: gaps inside a sector miss word phases %s' % sorted({0, 1, 2, 3} - phases))

    # one idle cycle right after word 1,023, before the next sector's word 0
    segment.sector(text_sector(rng), rng.getrandbits(40), gap=1)
    segment.sector(text_sector(rng), rng.getrandbits(40))
    expect_records(segment, records + 7, 'identical: one-cycle gaps')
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

    # the next sector opens with the hash twin of the last one's final bytes, back to back
    first, second = same_hash_words(rng)
    ending = first + random_sector(rng)[4:model.SECTOR_BYTES - 4] + second
    opening = second + random_sector(rng)[4:]
    segment.sector(ending, rng.getrandbits(40))
    segment.sector(opening, rng.getrandbits(40))
    segment.sector(ending, rng.getrandbits(40))
    segment.sector(opening, rng.getrandbits(40), bubbles=1)

    # far matches cut by the row end, with zero bytes behind them
    segment.sector(row_end_sector(rng, [12, 4, 5, 6, 7, 12, 12, 4]), rng.getrandbits(40))

    # far candidates whose row holds only one to three of their bytes, with zero bytes behind them
    segment.sector(short_row_sector(rng, [13, 14, 15, 13, 14, 15]), rng.getrandbits(40))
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

    # slip of 500 words in mid-traffic: B, C and D are lost, and E's record is the first to leave
    segment.config(config_word(size=2, count=2))
    for _ in range(2):
        segment.sector(text_sector(rng), rng.getrandbits(40))
    records = len(segment.block.records)
    slip(segment, rng, 500, cfg_noise=1)
    for _ in range(3):
        segment.sector(text_sector(rng), rng.getrandbits(40))
    expect_records(segment, records + 3, 'geometry: slip of 500 words')

    # a flush word in the hunt, with sec_last low, after bubbles and a gap
    slip(segment, rng, 300, stop=700, bubbles=1)
    segment.config(config_word(size=2, count=2, flush=1), gap=5, last=0)
    for _ in range(2):
        segment.sector(text_sector(rng), rng.getrandbits(40))
    expect_records(segment, records + 5, 'geometry: flush in the hunt')

    # a geometry change as the first word of the hunt, with sec_last high
    slip(segment, rng, 1023, stop=1023)
    segment.config(config_word(size=3, count=1), last=1)
    for _ in range(2):
        segment.sector(text_sector(rng), rng.getrandbits(40))
    expect_records(segment, records + 7, 'geometry: geometry change in the hunt')

    # a hunt of one word, ended by sec_last
    slip(segment, rng, 1023)
    segment.sector(text_sector(rng), rng.getrandbits(40))
    expect_records(segment, records + 8, 'geometry: hunt of one word')

    # the dropped words leave the recorded index alone, so a repeat in the first sector after a hunt
    # hunts again through the next sector
    hunts = len(segment.hunts)
    slip(segment, rng, 500)
    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=523, missing_last=1)
    segment.sector(text_sector(rng), rng.getrandbits(40))
    segment.sector(text_sector(rng), rng.getrandbits(40))
    expect_hunts(segment, hunts + 2, 'geometry: hunt after a hunt')
    expect_records(segment, records + 9, 'geometry: hunt after a hunt')

    # flag errors that start no hunt: a repeat with sec_last on word 1,023, a repeat after a clean
    # sector, another index
    hunts = len(segment.hunts)
    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=517)
    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=517)
    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=518, missing_last=1)
    segment.sector(text_sector(rng), rng.getrandbits(40))
    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=518, missing_last=1)
    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=517, missing_last=1)

    # a repeat with sec_last on word 1,023 after a recorded index, and a repeat after a sector whose only
    # flag error is word 1,023 low
    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=517)
    segment.sector(text_sector(rng), rng.getrandbits(40))
    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=519, missing_last=1)
    segment.sector(text_sector(rng), rng.getrandbits(40), missing_last=1)
    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=519, missing_last=1)
    segment.sector(text_sector(rng), rng.getrandbits(40))
    expect_records(segment, records + 12, 'geometry: flag errors')
    expect_hunts(segment, hunts, 'geometry: flag errors')

    # A sector with sec_last on word 1,023 leaves no index, so the same early index with word 1,023 low
    # in the next sector starts no hunt. Both are bad, and the two clean sectors behind them get records.
    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=100)
    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=100, missing_last=1)
    segment.sector(text_sector(rng), rng.getrandbits(40))
    segment.sector(text_sector(rng), rng.getrandbits(40))
    expect_records(segment, records + 14, 'geometry: repeat after sec_last on word 1,023')
    expect_hunts(segment, hunts, 'geometry: repeat after sec_last on word 1,023')

    # only the first early sec_last counts: 100 and 523, then 523 starts no hunt, a second 523 does
    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=100, omit=500)
    segment.sector(text_sector(rng), rng.getrandbits(40))
    segment.sector(text_sector(rng), rng.getrandbits(40))
    expect_hunts(segment, hunts, 'geometry: first early sec_last')
    segment.sector(text_sector(rng), rng.getrandbits(40))
    expect_hunts(segment, hunts + 1, 'geometry: first early sec_last')
    segment.sector(text_sector(rng), rng.getrandbits(40))
    expect_records(segment, records + 15, 'geometry: first early sec_last')

    # repeats across configuration words, which leave the recorded index as it is
    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=517)
    segment.config(config_word(depth=2, size=3, count=1))
    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=517, missing_last=1)
    expect_hunts(segment, hunts + 1, 'geometry: repeat after sec_last on word 1,023 and a configuration word')

    # The second repeat hunts through the next sector, which is lost although the source is in step.
    segment.config(config_word(depth=3, size=3, count=1, flush=1))
    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=517, missing_last=1)
    segment.sector(text_sector(rng), rng.getrandbits(40))
    segment.sector(text_sector(rng), rng.getrandbits(40))
    expect_hunts(segment, hunts + 2, 'geometry: repeat across a configuration word')
    expect_records(segment, records + 16, 'geometry: repeat across a configuration word')

    # A repeat with sec_last on word 1,023 starts no hunt and clears the index. The sector after it has no
    # sec_last at all, so it starts none either, and the two clean sectors behind it get records.
    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=611, missing_last=1)
    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=611)
    segment.sector(text_sector(rng), rng.getrandbits(40), missing_last=1)
    segment.sector(text_sector(rng), rng.getrandbits(40))
    segment.sector(text_sector(rng), rng.getrandbits(40))
    expect_hunts(segment, hunts + 2, 'geometry: sector without sec_last after a repeat')
    expect_records(segment, records + 18, 'geometry: sector without sec_last after a repeat')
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

    # Hold unit_ready low from 400 words ahead of each hunt, except while the source is held off. The FIFO
    # is then full when the hunt starts, and the packer stalls until it ends.
    segment.trickle = 400
    records = len(segment.block.records)
    segment.sector(random_sector(rng), rng.getrandbits(40))
    slip(segment, rng, 500, make=random_sector)
    segment.sector(random_sector(rng), rng.getrandbits(40), bubbles=1)
    segment.sector(text_sector(rng), rng.getrandbits(40))
    expect_records(segment, records + 3, 'backpressure: slip of 500 words')

    # a flush word in the hunt, which waits for the stall
    slip(segment, rng, 200, stop=900, make=random_sector)
    segment.config(config_word(size=1, count=1, flush=1))
    segment.sector(random_sector(rng), rng.getrandbits(40))
    expect_records(segment, records + 4, 'backpressure: flush in the hunt')

    # a hunt of 1,023 words
    slip(segment, rng, 1, make=random_sector)
    segment.sector(random_sector(rng), rng.getrandbits(40))
    segment.sector(zero_sector(), rng.getrandbits(40))
    expect_records(segment, records + 6, 'backpressure: hunt of 1,023 words')

    # Two flag errors at different indexes, with unit_ready held low from 400 words ahead of the second
    # sector to its end. The packer then stalls at about every eleventh word, and the second sector's early
    # sec_last on word 770 is one that waits, as the hunt probe counts, at a core period of 1.000 ns and of
    # 1.111 ns. No hunt starts.
    hunts = len(segment.hunts)
    start = segment.words
    segment.sector(random_sector(rng), rng.getrandbits(40), early_last=769, missing_last=1)
    segment.sector(random_sector(rng), rng.getrandbits(40), early_last=770, missing_last=1)
    segment.hold_unit_ready(start + model.SECTOR_WORDS - 400, start + 2 * model.SECTOR_WORDS - 1)
    segment.sector(random_sector(rng), rng.getrandbits(40))
    segment.sector(text_sector(rng), rng.getrandbits(40))
    expect_hunts(segment, hunts, 'backpressure: flag errors behind a stalled packer')
    expect_records(segment, records + 8, 'backpressure: flag errors behind a stalled packer')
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

    # core reset just after a unit has left, with two small sectors of the next unit held in the FIFO
    segment = case.segment(cut=CUT_UNIT_WORDS, pin=PIN_CORE, hold=5, records_needed=3)
    segment.config(config_word(size=1, count=2))
    segment.sector(text_sector(rng), rng.getrandbits(40))
    segment.config(config_word(size=1, count=2, flush=1))
    held_unit = segment.block.packer.unit
    held = [segment.sector(pattern_sector(rng, 17), rng.getrandbits(40)) for _ in range(2)]
    segment.hold_in_unit(held_unit, held)
    segment.sector(random_sector(rng), rng.getrandbits(40))
    segment.param = segment.unit_word_index(held_unit)
    segment.units_at_cut = held_unit
    segment.min_discards = segment.max_discards = 2

    # unit reset with the last 100 words of a finished unit still in the FIFO
    segment = case.segment(cut=CUT_UNIT_WORDS, pin=PIN_UNIT, hold=4, records_needed=3)
    segment.config(config_word(size=1, count=2))
    segment.sector(text_sector(rng), rng.getrandbits(40))
    segment.config(config_word(size=1, count=2, flush=1))
    held_unit = segment.block.packer.unit
    held = [segment.sector(pattern_sector(rng, 17), rng.getrandbits(40)) for _ in range(2)]
    segment.hold_in_unit(held_unit, held)
    segment.config(config_word(size=1, count=2, flush=1))
    segment.sector(random_sector(rng), rng.getrandbits(40))
    segment.param = segment.unit_word_index(held_unit, segment.block.config.unit_bytes() // 8 - 100)
    segment.units_at_cut = held_unit
    segment.min_discards = segment.max_discards = 2

    # resets in the cycle of a map record, one on each pin
    for pin, record in ((PIN_CORE, 1), (PIN_UNIT, 0)):
        segment = case.segment(cut=CUT_AT_RECORD, pin=pin, param=record, hold=3)
        segment.config(config_word(size=1, count=2))
        for _ in range(record + 2):
            segment.sector(text_sector(rng), rng.getrandbits(40))

    # resets with scan_mode high, which takes the synchronizers out of the path
    for pin, words in ((PIN_UNIT, 1300), (PIN_CORE, 700)):
        segment = case.segment(cut=CUT_AFTER_WORDS, pin=pin, param=words, hold=4, scan=1)
        segment.sector(text_sector(rng), rng.getrandbits(40))
        segment.sector(zero_sector(), rng.getrandbits(40))

    # core reset after 500 words of a sector, then the source carries on from word 500
    source = [text_sector(rng) for _ in range(4)]
    segment = case.segment(cut=CUT_AFTER_WORDS, pin=PIN_CORE, param=model.SECTOR_WORDS + 500, hold=4)
    segment.sector(random_sector(rng), rng.getrandbits(40))
    segment.sector(source[0], rng.getrandbits(40))

    # the source ignores the restart, the hunt finds its fourth sector, and after another slip
    # rst_core_n asserts in the hunt
    segment = case.segment(cut=CUT_AFTER_WORDS, pin=PIN_CORE, hold=6)
    segment.sector(source[0], 0, start=500)
    for data in source[1:]:
        segment.sector(data, rng.getrandbits(40))
    expect_records(segment, 1, 'reset: source out of step')
    segment.sector(text_sector(rng), rng.getrandbits(40))
    slip(segment, rng, 500)
    segment.param = segment.hunts[-1][0] + 250

    # the reset has cleared the recorded index, so the same first early sec_last starts no hunt, and
    # after a slip rst_unit_n asserts in the hunt
    segment = case.segment(cut=CUT_AFTER_WORDS, pin=PIN_UNIT, hold=5)
    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=523, missing_last=1)
    segment.sector(text_sector(rng), rng.getrandbits(40))
    expect_records(segment, 1, 'reset: first sector after rst_core_n in the hunt')
    slip(segment, rng, 500)
    segment.param = segment.hunts[-1][0] + 300

    # the same after rst_unit_n, then a configuration word with sec_last high ends a hunt, and a source
    # of 1,000-word packets stays out of step until rst_core_n
    segment = case.segment(cut=CUT_AFTER_WORDS, pin=PIN_CORE, hold=4)
    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=523, missing_last=1)
    segment.sector(text_sector(rng), rng.getrandbits(40))
    expect_records(segment, 1, 'reset: first sector after rst_unit_n in the hunt')
    slip(segment, rng, 700, stop=800)
    segment.config(config_word(enable=0), last=1)
    segment.sector(text_sector(rng), rng.getrandbits(40))
    segment.config(config_word(depth=2))
    segment.sector(text_sector(rng), rng.getrandbits(40))
    expect_records(segment, 3, 'reset: configuration word with sec_last high in the hunt')
    start = segment.words
    for _ in range(5):
        segment.sector(text_sector(rng), rng.getrandbits(40), omit=24)
    expect_records(segment, 3, 'reset: source of 1,000-word packets')
    expect_hunts(segment, 1, 'reset: source of 1,000-word packets')

    # cut in the fourth of its sectors, which the model completes, as the testbench checks a prefix
    segment.param = start + 3 * model.SECTOR_WORDS + 800

    # The third sector of 1,000-word packets left index 951 recorded when rst_core_n asserted. The reset
    # clears the index to word 0 and its validity, so a first sector with sec_last on word 0 alone starts no
    # hunt. Then rst_unit_n asserts after the records of the next two sectors.
    segment = case.segment(cut=CUT_AFTER_RECORD, pin=PIN_UNIT, param=1, hold=4)
    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=0, missing_last=1)
    for _ in range(3):
        segment.sector(text_sector(rng), rng.getrandbits(40))
    expect_hunts(segment, 0, 'reset: sec_last on word 0 after rst_core_n')
    expect_records(segment, 3, 'reset: sec_last on word 0 after rst_core_n')

    # traffic after the last reset, checked in full
    segment = case.segment()
    segment.config(config_word(size=1, count=2))
    segment.sector(text_sector(rng), rng.getrandbits(40))
    segment.sector(zero_sector(), rng.getrandbits(40))
    segment.sector(random_sector(rng), rng.getrandbits(40))
    segment.config(config_word(size=1, count=2, flush=1))

    # At full rate with unit_ready high and no idle cycle anywhere: the slip of 500 words, whose hunt ends on
    # D's word 1,023 with E's word 0 offered in the next cycle, then a configuration word right after word
    # 1,023 of a sector in step, and a second slip with a configuration word right after the word 1,023
    # that ends its hunt
    records = len(segment.block.records)
    hunts = len(segment.hunts)
    segment.sector(text_sector(rng), rng.getrandbits(40))
    slip(segment, rng, 500)
    segment.sector(text_sector(rng), rng.getrandbits(40))
    segment.config(config_word(depth=2, size=1, count=2))
    segment.sector(text_sector(rng), rng.getrandbits(40))
    slip(segment, rng, 500)
    segment.config(config_word(depth=3, size=1, count=2))
    segment.sector(text_sector(rng), rng.getrandbits(40))
    segment.sector(random_sector(rng), rng.getrandbits(40))
    expect_hunts(segment, hunts + 2, 'reset: slips at full rate')
    if any(end is None for _, end, _ in segment.hunts[hunts:]):
        raise SystemExit('reset: a slip at full rate leaves the block in the hunt')
    expect_records(segment, records + 5, 'reset: slips at full rate')
    if any(p['gap'] or p.get('bubbles') for p in segment.packets):
        raise SystemExit('reset: the traffic after the last reset has an idle cycle')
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
