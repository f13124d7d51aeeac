#!/usr/bin/env python3
"""Coronet-PUA reference model"""

import argparse
import random
import sys

EMPTY = 0xFFF
SECTOR_BYTES = 4096
SECTOR_WORDS = 1024
LAST_LOOKUP = 4092
WINDOW_OFFSET = 32
MIN_MATCH = 4
RUN_CAP = 16


# configuration word

class Config:
    def __init__(self, ways=4):
        self.ways = ways
        self.enable = 1
        self.depth = ways
        self.cw_size = 8
        self.cw_count = 12

    def unit_bytes(self):
        return self.cw_size * 512 * self.cw_count

    def apply(self, word):
        """Take one configuration word; return True when it asks for a flush."""
        depth = (word >> 1) & 7
        cw_size = (word >> 4) & 15
        cw_count = (word >> 8) & 15
        depth = 1 if depth == 0 else min(depth, self.ways)
        cw_size = 8 if cw_size == 0 or cw_size > 8 else cw_size
        cw_count = 12 if cw_count == 0 or cw_count > 12 else cw_count
        geometry_change = (cw_size, cw_count) != (self.cw_size, self.cw_count)
        self.enable = word & 1
        self.depth = depth
        self.cw_size = cw_size
        self.cw_count = cw_count
        return bool((word >> 12) & 1) or geometry_change


def config_word(enable=1, depth=4, cw_size=8, cw_count=12, flush=0):
    return (enable & 1) | (depth & 7) << 1 | (cw_size & 15) << 4 | (cw_count & 15) << 8 | (flush & 1) << 12


# hash and head table

def position_hash(data, p):
    x = data[p] | data[p + 1] << 8 | data[p + 2] << 16 | data[p + 3] << 24
    h = (x ^ (x >> 11) ^ (x >> 21)) & 0x1FFF
    tag = h & 15
    bucket = h >> 4
    return bucket, tag


def find_candidates(data, depth, ways):
    """Return the verified-to-be candidate of each position, following the crossbar and bank rules."""
    table = {}
    candidate = [None] * SECTOR_BYTES
    served = [False] * SECTOR_BYTES
    for word in range(SECTOR_WORDS):
        banks_taken = set()
        for k in range(4):
            p = 4 * word + k
            if p > LAST_LOOKUP:
                continue
            bucket, tag = position_hash(data, p)
            bank = bucket & 3
            if bank in banks_taken:
                continue
            banks_taken.add(bank)
            served[p] = True
            entries = table.get(bucket, [(EMPTY, 0)] * ways)
            for way in range(depth):
                position, way_tag = entries[way]
                if position == EMPTY:
                    continue
                if ways <= 4 and way_tag != tag:
                    continue
                if position >= p:
                    continue
                candidate[p] = position
                break
            new_tag = tag if ways <= 4 else 0
            table[bucket] = [(p, new_tag)] + entries[:ways - 1]
    return candidate, served


# match lanes

def find_matches(data, candidate, enable):
    """Verify candidates under the lane rule, including reads lost to history writes."""
    matches = [None] * SECTOR_BYTES
    lost_reads = 0
    pending = [None] * 4
    for word in range(SECTOR_WORDS):
        if word >= 3 and (word - 3) % 4 == 0:
            pending = [word + 3] * 4
        for k in range(4):
            p = 4 * word + k
            c = candidate[p]
            has_candidate = enable and p <= LAST_LOOKUP and c is not None
            need_read = has_candidate and p - c > WINDOW_OFFSET
            lost = False
            if pending[k] is not None:
                if not need_read:
                    pending[k] = None
                elif word == pending[k]:
                    pending[k] = None
                    lost = True
            if not has_candidate:
                continue
            if lost:
                lost_reads += 1
                continue
            limit = min(16 - (c % 16), SECTOR_BYTES - p)
            length = 0
            while length < limit and data[c + length] == data[p + length]:
                length += 1
            if length >= MIN_MATCH:
                matches[p] = (p - c, length)
    return matches, lost_reads


# token encoder

class BitWriter:
    def __init__(self):
        self.bits = []

    def put(self, value, width):
        for i in range(width):
            self.bits.append((value >> i) & 1)

    def pad_to_byte(self):
        while len(self.bits) % 8:
            self.bits.append(0)

    def to_bytes(self):
        out = bytearray()
        for i in range(0, len(self.bits), 8):
            byte = 0
            for j, bit in enumerate(self.bits[i:i + 8]):
                byte |= bit << j
            out.append(byte)
        return bytes(out)


def parse(matches):
    """Greedy parse with merging; returns a list of ('lit', p) and ('match', offset, length)."""
    tokens = []
    p = 0
    while p < SECTOR_BYTES:
        m = matches[p]
        if m is None:
            tokens.append(('lit', p))
            p += 1
            continue
        offset, length = m
        last = tokens[-1] if tokens else None
        if last is not None and last[0] == 'match' and last[1] == offset:
            tokens[-1] = ('match', offset, last[2] + length)
        else:
            tokens.append(('match', offset, length))
        p += length
    return tokens


def encode(data, tokens):
    writer = BitWriter()
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token[0] == 'match':
            writer.put(1, 1)
            writer.put(token[1], 12)
            writer.put(token[2] - MIN_MATCH, 12)
            index += 1
            continue
        run = 1
        while run < RUN_CAP and index + run < len(tokens) and tokens[index + run][0] == 'lit':
            run += 1
        writer.put(0, 1)
        writer.put(run - 1, 4)
        for j in range(run):
            writer.put(data[tokens[index + j][1]], 8)
        index += run
    writer.pad_to_byte()
    return writer.to_bytes()


def compress_sector(data, enable=1, depth=4, ways=4, stats=None):
    assert len(data) == SECTOR_BYTES
    depth = max(1, min(depth, ways))
    candidate, served = find_candidates(data, depth, ways)
    matches, lost_reads = find_matches(data, candidate, enable)
    tokens = parse(matches)
    if stats is not None:
        stats['lost_reads'] = stats.get('lost_reads', 0) + lost_reads
        stats['matches'] = stats.get('matches', 0) + sum(1 for t in tokens if t[0] == 'match')
    return encode(data, tokens)


# decoder

def decode_sector(stream, start):
    """Decode one sector from a byte string at byte index start; return (data, bytes used)."""
    position = [start * 8]

    def get(width):
        value = 0
        for i in range(width):
            byte = stream[position[0] >> 3]
            value |= ((byte >> (position[0] & 7)) & 1) << i
            position[0] += 1
        return value

    out = bytearray()
    while len(out) < SECTOR_BYTES:
        if get(1) == 0:
            run = get(4) + 1
            for _ in range(run):
                out.append(get(8))
        else:
            offset = get(12)
            length = get(12) + MIN_MATCH
            if offset == 0 or offset > len(out):
                raise ValueError('offset %d out of the sector at byte %d' % (offset, len(out)))
            for _ in range(length):
                out.append(out[-offset])
    if len(out) != SECTOR_BYTES:
        raise ValueError('sector decodes to %d bytes' % len(out))
    while position[0] % 8:
        if get(1) != 0:
            raise ValueError('padding bit set')
    return bytes(out), (position[0] >> 3) - start


# packer and map records

class Packer:
    def __init__(self):
        self.unit = 0
        self.fill = 0
        self.unit_bytes = None
        self.word = bytearray()
        self.words = []

    def put_byte(self, value):
        self.word.append(value)
        self.fill += 1
        if len(self.word) == 8:
            last = self.fill == self.unit_bytes
            self.words.append((int.from_bytes(self.word, 'little'), int(last), 0))
            self.word = bytearray()
            if last:
                self.unit = (self.unit + 1) & 0xFFFFFF
                self.fill = 0
                self.unit_bytes = None

    def add_sector(self, payload, unit_bytes):
        if self.fill == 0:
            self.unit_bytes = unit_bytes
        start = (self.unit, self.fill)
        for value in payload:
            if self.fill == 0 and self.unit_bytes is None:
                self.unit_bytes = unit_bytes
            self.put_byte(value)
        return start

    def flush(self):
        if self.fill == 0:
            return
        while self.fill:
            self.put_byte(0)


def map_record(lba, unit, offset, length):
    return (lba & (1 << 40) - 1) | (unit & 0xFFFFFF) << 40 | (offset & 0xFFFF) << 64 | (length & 0xFFFF) << 80


class Block:
    """The whole block from reset: packets in, unit words and map records out."""

    def __init__(self, ways=4):
        self.config = Config(ways)
        self.packer = Packer()
        self.records = []
        self.sectors = []
        self.stats = {}
        self.packer.words.append((0, 1, 1))

        # framing of the sec_ port
        self.packet = bytearray()
        self.packet_lba = 0
        self.early = None
        self.recorded = None
        self.hunt = False

    def config_packet(self, word):
        if self.config.apply(word):
            self.packer.flush()

    def sector(self, lba, data, bad=False):
        c = self.config
        payload = compress_sector(data, c.enable, c.depth, c.ways, self.stats)
        unit, offset = self.packer.add_sector(payload, c.unit_bytes())
        record = map_record(lba, unit, offset, len(payload))
        self.sectors.append((lba, bytes(data), record, bad))
        if not bad:
            self.records.append(record)
        return record

    def looks_at_cfg(self):
        """True where sec_cfg of the next word counts: between packets and in the hunt."""
        return not self.packet

    def take(self, data, last, cfg, lba=0):
        """Take one word of the sec_ port and say what became of it.

        The answer is 'config', 'drop', 'start' or 'word', and for word 1,023 'sector', or 'hunt' where
        that word starts the hunt."""
        if not self.packet:
            if cfg:
                self.hunt = False
                self.config_packet(data)
                return 'config'
            if self.hunt:
                self.hunt = not last
                return 'drop'
            self.packet_lba = lba
            self.early = None

        # count the word into the sector in hand
        index = len(self.packet) // 4
        self.packet += (data & 0xFFFFFFFF).to_bytes(4, 'little')
        if index < SECTOR_WORDS - 1:
            if last and self.early is None:
                self.early = index
            return 'start' if index == 0 else 'word'

        # close the sector
        bad = self.early is not None or not last
        self.hunt = not last and self.early is not None and self.early == self.recorded

        # keep the index only where word 1,023 is low as well
        self.recorded = None if last else self.early
        self.sector(self.packet_lba, bytes(self.packet), bad)
        self.packet = bytearray()
        return 'hunt' if self.hunt else 'sector'

    def send_sector(self, lba, data, words=SECTOR_WORDS):
        """Send the first words of a sector as a source that frames its own packets."""
        for index in range(words):
            value = int.from_bytes(data[4 * index:4 * index + 4], 'little')
            self.take(value, index == words - 1, 0, lba)


# round trip

def unit_streams(words):
    """Split unit words into whole units: returns (unit index, bytes) in order, aborts dropped."""
    units = []
    current = bytearray()
    for data, last, abort in words:
        current += data.to_bytes(8, 'little')
        if last:
            if not abort:
                units.append(bytes(current))
            current = bytearray()
    return units


def check_round_trip(block, corrupt_byte=None):
    """Decode every record from the units alone and compare with the sector data."""
    units = unit_streams(block.packer.words)
    if corrupt_byte is not None:
        first = bytearray(units[0])
        first[corrupt_byte] ^= 0x10
        units[0] = bytes(first)
    stream = b''.join(units)
    starts = [0]
    for unit in units:
        starts.append(starts[-1] + len(unit))
    failures = 0
    for lba, data, record, bad in block.sectors:
        unit = (record >> 40) & 0xFFFFFF
        offset = (record >> 64) & 0xFFFF
        length = (record >> 80) & 0xFFFF
        if unit + 1 >= len(starts) or starts[unit] + offset + length > len(stream):
            failures += 1
            continue
        try:
            decoded, used = decode_sector(stream, starts[unit] + offset)
        except (ValueError, IndexError):
            failures += 1
            continue
        if decoded != data or used != length:
            failures += 1
    return failures


def random_sector(rng, kind):
    if kind == 'zero':
        return bytes(SECTOR_BYTES)
    if kind == 'random':
        return bytes(rng.getrandbits(8) for _ in range(SECTOR_BYTES))
    words = [b'flash', b'page', b'block', b'erase', b'write', b'read ', b'sector', b' ', b'\n', b'unit']
    out = bytearray()
    while len(out) < SECTOR_BYTES:
        out += rng.choice(words)
    return bytes(out[:SECTOR_BYTES])


def main():
    parser = argparse.ArgumentParser(description='Run the reference model on random sectors and decode them back.')
    parser.add_argument('--sectors', type=int, default=24)
    parser.add_argument('--ways', type=int, default=4)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--corrupt', type=int, default=None, help='flip a bit of this unit byte before decoding')
    parser.add_argument('--slip', type=int, default=0, help='leave this many words off the end of one sector')
    args = parser.parse_args()
    rng = random.Random(args.seed)
    block = Block(args.ways)
    kinds = ['zero', 'random', 'text']
    slipped = args.sectors // 4 if args.slip else None
    for index in range(args.sectors):
        kind = kinds[index % 3]
        if index == args.sectors // 2:
            block.take(config_word(depth=2, cw_size=4, cw_count=2), 0, 1)
        data = random_sector(rng, kind)
        words = SECTOR_WORDS - args.slip if index == slipped else SECTOR_WORDS
        block.send_sector(index, data, words)
    block.take(config_word(flush=1), 0, 1)
    failures = check_round_trip(block, args.corrupt)
    total_in = SECTOR_BYTES * len(block.sectors)
    total_out = sum((record >> 80) & 0xFFFF for _, _, record, _ in block.sectors)
    print('sectors %d, ratio %.3f, words %d, lost reads %d, matches %d' % (
        args.sectors, total_in / total_out, len(block.packer.words), block.stats.get('lost_reads', 0),
        block.stats.get('matches', 0)))

    # check that a slip loses the slipped sector and the two behind it
    if slipped is not None:
        lost = args.sectors - len(block.records)
        print('slip of %d words in sector %d: %d records, %d sectors lost' % (
            args.slip, slipped, len(block.records), lost))
        if lost != 3 or any(lba in (slipped, slipped + 1, slipped + 2) for lba, _, _, bad in block.sectors if not bad):
            print('MODEL FAIL: the slip should lose sectors %d to %d' % (slipped, slipped + 2))
            return 1
    if failures:
        print('MODEL FAIL: %d sectors do not decode' % failures)
        return 1
    print('MODEL PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
