--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -36,6 +36,9 @@
 
 NOT_CHECKED = 0xFFFF
 
+# core cycles a word may take while the testbench lets unit words out one at a time
+TRICKLE_CYCLES = 40
+
 
 # sector contents
 
@@ -189,36 +192,90 @@
         self.packets = []
         self.block = model.Block(WAYS)
         self.record_ends = []
-
-    def config(self, word, gap=0):
-        self.packets.append({'config': 1, 'word': word, 'gap': gap})
-        self.block.config_packet(word)
-
-    def sector(self, data, lba, gap=0, bubbles=0, missing_last=0, early_last=None, cfg_noise=0):
-        bad = bool(missing_last or early_last is not None)
+        self.words = 0
+        self.stray = False
+        self.hunts = []
+        self.trickle = 0
+        self.spans = []
+
+    def config(self, word, gap=0, last=None):
+        """Configuration packet. Its sec_last is random in the testbench unless given."""
+        self.packets.append({'config': 1, 'word': word, 'gap': gap, 'last': last})
+        self.take(word, last, 1, None)
+
+    def sector(self, data, lba, gap=0, bubbles=0, missing_last=0, early_last=None, cfg_noise=0, start=0, omit=0):
+        """Data packet from word start to word 1,023 - omit, with sec_last on its final word unless missing.
+
+        Returns the record of the sector that the packet's final word closes, if it closes one."""
+        end = model.SECTOR_WORDS - omit
+        if early_last is not None and not start <= early_last < end - 1:
+            raise SystemExit('early sec_last at word %d lies outside words %d to %d' % (early_last, start, end - 2))
         self.packets.append({'config': 0, 'data': data, 'lba': lba, 'gap': gap, 'bubbles': bubbles,
                              'missing_last': missing_last, 'early_last': early_last, 'cfg_noise': cfg_noise,
-                             'start': 0})
-        record = self.block.sector(lba, data, bad)
-        self.record_ends.append((record, self.block.packer.fill))
-        return record
-
-    def out_of_step(self, sectors, start):
-        """Sectors sent from word start of the first, after a reset that the source ignored.
-
-        The block counts its own 1,024-word packets from the first word it takes, so every packet
-        straddles two source sectors and is bad. Only whole packets of the block are modelled."""
-        for index, data in enumerate(sectors):
-            self.packets.append({'config': 0, 'data': data, 'lba': 0, 'gap': 0, 'bubbles': 0, 'missing_last': 0,
-                                 'early_last': None, 'cfg_noise': 0, 'start': start if index == 0 else 0})
-        stream = b''.join(sectors)[4 * start:]
-        whole = len(stream) // model.SECTOR_BYTES
-        for index in range(whole):
-            self.block.sector(0, stream[index * model.SECTOR_BYTES:(index + 1) * model.SECTOR_BYTES], True)
-        return whole * model.SECTOR_WORDS
+                             'start': start, 'omit': omit})
+        kind = None
+        for word in range(start, end):
+            last = int(not missing_last) if word == end - 1 else int(word == early_last)
+            cfg = None if cfg_noise and word != start else 0
+            value = int.from_bytes(data[4 * word:4 * word + 4], 'little')
+            kind = self.take(value, last, cfg, lba if word == 0 else None)
+        return self.block.sectors[-1][2] if kind in ('sector', 'hunt') else None
+
+    def take(self, value, last, cfg, lba):
+        """Frame one word through the model, with None for a flag or LBA that the testbench drives at random."""
+        block = self.block
+        if block.looks_at_cfg() and cfg is None:
+            raise SystemExit('word %d: noise on sec_cfg where the block looks at it' % self.words)
+        if not block.looks_at_cfg() and cfg and last is None:
+            raise SystemExit('word %d: a configuration word inside a counted sector needs a set sec_last' % self.words)
+        hunting = block.hunt
+        kind = block.take(value, last or 0, cfg or 0, lba or 0)
+
+        # a sector that starts on a word with a random LBA must be bad
+        if kind == 'start':
+            self.stray = lba is None
+        if kind in ('sector', 'hunt'):
+            record, bad = block.sectors[-1][2], block.sectors[-1][3]
+            if self.stray and not bad:
+                raise SystemExit('word %d: a good sector starts on a word with a random LBA' % self.words)
+            self.record_ends.append((record, block.packer.fill))
+
+        # note each hunt: first word dropped, word that ends it, start of the unit_ready trickle
+        if kind == 'hunt':
+            first = self.words + 1
+            self.hunts.append([first, None, first - self.trickle if self.trickle else None])
+        elif hunting and not block.hunt:
+            self.hunts[-1][1] = self.words
+        self.words += 1
+        return kind
+
+    def hold_unit_ready(self, first, last):
+        """Trickle unit_ready from word first to word last outside a hunt, so that the packer stalls there."""
+        self.spans.append((first, last))
+
+    def hunt_lines(self):
+        """Hunt table lines. The check starts at the third word dropped, as word 1,023 may still wait for its
+        beat with two words taken behind it. A trickle outside a hunt has an empty check span."""
+        lines = []
+        for first, end, trickle in self.hunts:
+            end = self.words - 1 if end is None else end
+            line = (first + 2) | end << 32
+            if trickle is not None:
+                line |= 1 << 80 | trickle << 96
+            lines.append(line)
+        for first, last in self.spans:
+            lines.append((last + 1) | last << 32 | 1 << 80 | 1 << 81 | first << 96)
+        return lines
+
+    def trickle_words(self):
+        words = sum(last + 1 - first for first, last in self.spans)
+        for _, end, trickle in self.hunts:
+            if trickle is not None:
+                words += (self.words if end is None else end) - trickle
+        return words
 
     def data_words(self):
-        return sum(1 if p['config'] else model.SECTOR_WORDS - p['start'] for p in self.packets)
+        return sum(1 if p['config'] else model.SECTOR_WORDS - p['start'] - p['omit'] for p in self.packets)
 
     def unit_word_index(self, unit, word=0):
         """Index on the unit port (abort marker included) of a word of a whole unit."""
@@ -277,7 +334,8 @@
 def packet_line(packet, data_index):
     gap = packet['gap'] & 0xFFFF
     if packet['config']:
-        return 1 << 40 | gap << 48 | (packet['word'] & 0xFFFFFFFF) << 64
+        last = packet['last']
+        return 1 << 40 | (last is not None) << 45 | (last or 0) << 46 | gap << 48 | (packet['word'] & 0xFFFFFFFF) << 64
     early = packet['early_last']
     line = packet['lba'] & (1 << 40) - 1
     line |= packet['bubbles'] << 41
@@ -286,6 +344,7 @@
     line |= packet['cfg_noise'] << 44
     line |= gap << 48
     line |= data_index << 64
+    line |= packet['omit'] << 80
     line |= (early or 0) << 96
     line |= packet['start'] << 112
     return line
@@ -295,19 +354,23 @@
 #   line 0     segment count, then the first line of the packet, unit and record tables
 #   line 1     first sector data line, sector count, ready pattern, bubble rate, flags, watchdog cycles
 #   line 2     line count and format magic
+#   line 3     first line and count of the hunt table, or 0 without a hunt
 #   line 4     three lines per segment (tables, reset that ends it, checks at the reset)
-#   packets    one line each: LBA, flags, gap, configuration word or sector index, early sec_last word,
-#              first word sent
+#   packets    one line each: LBA, flags, gap, configuration word or sector index, words left off the end,
+#              early sec_last word, first word sent; a configuration word's sec_last where it is set
 #   units      expected unit words with last, abort and a repeat count
 #   records    expected map records
+#   hunts      one line each: segment, first and last word that must be taken without a stall, start of
+#              the unit_ready trickle
 #   sectors    256 lines per distinct sector, word 4i+j in bits 32j+31..32j of line i
 def build_image(case):
     sectors = {}
     packets = []
     units = []
     records = []
+    hunts = []
     segment_lines = []
-    for segment in case.segments:
+    for number, segment in enumerate(case.segments):
         first_packet = len(packets)
         for packet in segment.packets:
             index = 0
@@ -326,11 +389,14 @@
                              | segment.min_discards << 112)
         segment_lines.append(segment.records_needed | segment.units_at_cut << 32 | segment.scan << 48
                              | segment.max_discards << 64)
+        for line in segment.hunt_lines():
+            hunts.append(line | number << 64)
 
     packet_base = 4 + len(segment_lines)
     unit_base = packet_base + len(packets)
     record_base = unit_base + len(units)
-    data_base = record_base + len(records)
+    hunt_base = record_base + len(records)
+    data_base = hunt_base + len(hunts)
     total = data_base + 256 * len(sectors)
     if total > IMAGE_LINES:
         raise SystemExit('%s: image of %d lines does not fit' % (case.name, total))
@@ -340,15 +406,16 @@
     watchdog = 3 * (1100 * sector_count + 3 * unit_words) + 40000
     if case.ready == READY_LONG_STALLS:
         watchdog *= 3
+    watchdog += TRICKLE_CYCLES * sum(segment.trickle_words() for segment in case.segments)
 
     lines = [
         len(case.segments) | packet_base << 32 | unit_base << 64 | record_base << 96,
         data_base | len(sectors) << 32 | case.ready << 64 | case.bubble_rate << 72 | case.figure << 80
         | case.expect_backpressure << 81 | watchdog << 96,
         total | IMAGE_MAGIC << 32,
-        0,
+        hunt_base | len(hunts) << 32 if hunts else 0,
     ]
-    lines += segment_lines + packets + units + records
+    lines += segment_lines + packets + units + records + hunts
     for data in sectors:
         for row in range(256):
             lines.append(int.from_bytes(data[16 * row:16 * row + 16], 'little'))
@@ -360,13 +427,47 @@
     for segment in case.segments:
         segment.check_round_trip()
     lines, sector_count, unit_words, record_count = build_image(case)
+    hunts = sum(len(segment.hunts) for segment in case.segments)
     path = os.path.join(directory, case.name + '.hex')
     with open(path, 'w') as handle:
         handle.write('// generated by: %s\n' % COMMAND)
         for line in lines:
             handle.write('%032x\n' % line)
-    print('%-16s segments %d, sectors %3d, unit words %6d, records %3d, %7d bytes' % (
-        case.name, len(case.segments), sector_count, unit_words, record_count, os.path.getsize(path)))
+    print('%-16s segments %d, sectors %3d, unit words %6d, records %3d, hunts %d, %7d bytes' % (
+        case.name, len(case.segments), sector_count, unit_words, record_count, hunts, os.path.getsize(path)))
+
+
+# slips of the source
+
+def slip(segment, rng, omit, stop=None, make=text_sector, cfg_noise=0, bubbles=0):
+    """Source that leaves omit words off sector B, with sec_last on its final word, then sends C and D.
+
+    The block counts B with the head of C and the tail of C with the head of D, both with their first
+    early sec_last at word 1,023 - omit and with word 1,023 low, so it hunts from word omit of D. Where
+    stop is given, D ends after that many words without sec_last, so the next packet finds the block still
+    in the hunt. Noise on sec_cfg goes on B, which lies inside a counted sector, and bubbles on D."""
+    records = len(segment.block.records)
+    hunts = len(segment.hunts)
+    segment.sector(make(rng), rng.getrandbits(40), omit=omit, cfg_noise=cfg_noise)
+    segment.sector(make(rng), rng.getrandbits(40))
+    if stop is None:
+        segment.sector(make(rng), rng.getrandbits(40), bubbles=bubbles)
+    else:
+        segment.sector(make(rng), rng.getrandbits(40), omit=model.SECTOR_WORDS - stop, missing_last=1,
+                       bubbles=bubbles)
+    hunting = stop is not None
+    if len(segment.block.records) != records or len(segment.hunts) != hunts + 1 or segment.block.hunt != hunting:
+        raise SystemExit('a slip of %d words does not hunt from the third sector' % omit)
+
+
+def expect_records(segment, count, what):
+    if len(segment.block.records) != count:
+        raise SystemExit('%s: %d records, where the rule gives %d' % (what, len(segment.block.records), count))
+
+
+def expect_hunts(segment, count, what):
+    if len(segment.hunts) != count:
+        raise SystemExit('%s: %d hunts, where the rule gives %d' % (what, len(segment.hunts), count))
 
 
 # cases
@@ -571,6 +672,109 @@
     segment.sector(text_sector(rng), rng.getrandbits(40))
     segment.config(config_word(size=1, count=1))
     segment.sector(runs_sector(rng), rng.getrandbits(40))
+
+    # slip of 500 words in mid-traffic: B, C and D are lost, and E's record is the first to leave
+    segment.config(config_word(size=2, count=2))
+    for _ in range(2):
+        segment.sector(text_sector(rng), rng.getrandbits(40))
+    records = len(segment.block.records)
+    slip(segment, rng, 500, cfg_noise=1)
+    for _ in range(3):
+        segment.sector(text_sector(rng), rng.getrandbits(40))
+    expect_records(segment, records + 3, 'geometry: slip of 500 words')
+
+    # a flush word in the hunt, with sec_last low, after bubbles and a gap
+    slip(segment, rng, 300, stop=700, bubbles=1)
+    segment.config(config_word(size=2, count=2, flush=1), gap=5, last=0)
+    for _ in range(2):
+        segment.sector(text_sector(rng), rng.getrandbits(40))
+    expect_records(segment, records + 5, 'geometry: flush in the hunt')
+
+    # a geometry change as the first word of the hunt, with sec_last high
+    slip(segment, rng, 1023, stop=1023)
+    segment.config(config_word(size=3, count=1), last=1)
+    for _ in range(2):
+        segment.sector(text_sector(rng), rng.getrandbits(40))
+    expect_records(segment, records + 7, 'geometry: geometry change in the hunt')
+
+    # a hunt of one word, ended by sec_last
+    slip(segment, rng, 1023)
+    segment.sector(text_sector(rng), rng.getrandbits(40))
+    expect_records(segment, records + 8, 'geometry: hunt of one word')
+
+    # the dropped words leave the recorded index alone, so a repeat in the first sector after a hunt
+    # hunts again through the next sector
+    hunts = len(segment.hunts)
+    slip(segment, rng, 500)
+    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=523, missing_last=1)
+    segment.sector(text_sector(rng), rng.getrandbits(40))
+    segment.sector(text_sector(rng), rng.getrandbits(40))
+    expect_hunts(segment, hunts + 2, 'geometry: hunt after a hunt')
+    expect_records(segment, records + 9, 'geometry: hunt after a hunt')
+
+    # flag errors that start no hunt: a repeat with sec_last on word 1,023, a repeat after a clean
+    # sector, another index
+    hunts = len(segment.hunts)
+    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=517)
+    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=517)
+    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=518, missing_last=1)
+    segment.sector(text_sector(rng), rng.getrandbits(40))
+    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=518, missing_last=1)
+    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=517, missing_last=1)
+
+    # a repeat with sec_last on word 1,023 after a recorded index, and a repeat after a sector whose only
+    # flag error is word 1,023 low
+    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=517)
+    segment.sector(text_sector(rng), rng.getrandbits(40))
+    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=519, missing_last=1)
+    segment.sector(text_sector(rng), rng.getrandbits(40), missing_last=1)
+    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=519, missing_last=1)
+    segment.sector(text_sector(rng), rng.getrandbits(40))
+    expect_records(segment, records + 12, 'geometry: flag errors')
+    expect_hunts(segment, hunts, 'geometry: flag errors')
+
+    # A sector with sec_last on word 1,023 leaves no index, so the same early index with word 1,023 low
+    # in the next sector starts no hunt. Both are bad, and the two clean sectors behind them get records.
+    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=100)
+    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=100, missing_last=1)
+    segment.sector(text_sector(rng), rng.getrandbits(40))
+    segment.sector(text_sector(rng), rng.getrandbits(40))
+    expect_records(segment, records + 14, 'geometry: repeat after sec_last on word 1,023')
+    expect_hunts(segment, hunts, 'geometry: repeat after sec_last on word 1,023')
+
+    # only the first early sec_last counts: 100 and 523, then 523 starts no hunt, a second 523 does
+    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=100, omit=500)
+    segment.sector(text_sector(rng), rng.getrandbits(40))
+    segment.sector(text_sector(rng), rng.getrandbits(40))
+    expect_hunts(segment, hunts, 'geometry: first early sec_last')
+    segment.sector(text_sector(rng), rng.getrandbits(40))
+    expect_hunts(segment, hunts + 1, 'geometry: first early sec_last')
+    segment.sector(text_sector(rng), rng.getrandbits(40))
+    expect_records(segment, records + 15, 'geometry: first early sec_last')
+
+    # repeats across configuration words, which leave the recorded index as it is
+    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=517)
+    segment.config(config_word(depth=2, size=3, count=1))
+    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=517, missing_last=1)
+    expect_hunts(segment, hunts + 1, 'geometry: repeat after sec_last on word 1,023 and a configuration word')
+
+    # The second repeat hunts through the next sector, which is lost although the source is in step.
+    segment.config(config_word(depth=3, size=3, count=1, flush=1))
+    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=517, missing_last=1)
+    segment.sector(text_sector(rng), rng.getrandbits(40))
+    segment.sector(text_sector(rng), rng.getrandbits(40))
+    expect_hunts(segment, hunts + 2, 'geometry: repeat across a configuration word')
+    expect_records(segment, records + 16, 'geometry: repeat across a configuration word')
+
+    # A repeat with sec_last on word 1,023 starts no hunt and clears the index. The sector after it has no
+    # sec_last at all, so it starts none either, and the two clean sectors behind it get records.
+    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=611, missing_last=1)
+    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=611)
+    segment.sector(text_sector(rng), rng.getrandbits(40), missing_last=1)
+    segment.sector(text_sector(rng), rng.getrandbits(40))
+    segment.sector(text_sector(rng), rng.getrandbits(40))
+    expect_hunts(segment, hunts + 2, 'geometry: sector without sec_last after a repeat')
+    expect_records(segment, records + 18, 'geometry: sector without sec_last after a repeat')
     segment.config(config_word(size=1, count=1, flush=1))
     return case
 
@@ -583,6 +787,41 @@
         data = random_sector(rng) if index % 2 == 0 else text_sector(rng)
         segment.sector(data, rng.getrandbits(40))
     segment.sector(zero_sector(), rng.getrandbits(40))
+
+    # Hold unit_ready low from 400 words ahead of each hunt, except while the source is held off. The FIFO
+    # is then full when the hunt starts, and the packer stalls until it ends.
+    segment.trickle = 400
+    records = len(segment.block.records)
+    segment.sector(random_sector(rng), rng.getrandbits(40))
+    slip(segment, rng, 500, make=random_sector)
+    segment.sector(random_sector(rng), rng.getrandbits(40), bubbles=1)
+    segment.sector(text_sector(rng), rng.getrandbits(40))
+    expect_records(segment, records + 3, 'backpressure: slip of 500 words')
+
+    # a flush word in the hunt, which waits for the stall
+    slip(segment, rng, 200, stop=900, make=random_sector)
+    segment.config(config_word(size=1, count=1, flush=1))
+    segment.sector(random_sector(rng), rng.getrandbits(40))
+    expect_records(segment, records + 4, 'backpressure: flush in the hunt')
+
+    # a hunt of 1,023 words
+    slip(segment, rng, 1, make=random_sector)
+    segment.sector(random_sector(rng), rng.getrandbits(40))
+    segment.sector(zero_sector(), rng.getrandbits(40))
+    expect_records(segment, records + 6, 'backpressure: hunt of 1,023 words')
+
+    # Two flag errors at different indexes, with unit_ready held low from 400 words ahead of the second
+    # sector to its end. The packer then stalls at about every eleventh word, and the second sector's early
+    # sec_last on word 731 is one that waits, as the hunt probe counts. No hunt starts.
+    hunts = len(segment.hunts)
+    start = segment.words
+    segment.sector(random_sector(rng), rng.getrandbits(40), early_last=730, missing_last=1)
+    segment.sector(random_sector(rng), rng.getrandbits(40), early_last=731, missing_last=1)
+    segment.hold_unit_ready(start + model.SECTOR_WORDS - 400, start + 2 * model.SECTOR_WORDS - 1)
+    segment.sector(random_sector(rng), rng.getrandbits(40))
+    segment.sector(text_sector(rng), rng.getrandbits(40))
+    expect_hunts(segment, hunts, 'backpressure: flag errors behind a stalled packer')
+    expect_records(segment, records + 8, 'backpressure: flag errors behind a stalled packer')
     segment.config(config_word(size=1, count=1, flush=1))
     return case
 
@@ -676,11 +915,56 @@
     segment.sector(random_sector(rng), rng.getrandbits(40))
     segment.sector(source[0], rng.getrandbits(40))
 
-    # out of step until a clean reset after the block's third packet
+    # the source ignores the restart, the hunt finds its fourth sector, and after another slip
+    # rst_core_n asserts in the hunt
     segment = case.segment(cut=CUT_AFTER_WORDS, pin=PIN_CORE, hold=6)
-    segment.param = segment.out_of_step(source, 500)
-    if segment.block.records:
-        raise SystemExit('reset: a packet out of step has a record')
+    segment.sector(source[0], 0, start=500)
+    for data in source[1:]:
+        segment.sector(data, rng.getrandbits(40))
+    expect_records(segment, 1, 'reset: source out of step')
+    segment.sector(text_sector(rng), rng.getrandbits(40))
+    slip(segment, rng, 500)
+    segment.param = segment.hunts[-1][0] + 250
+
+    # the reset has cleared the recorded index, so the same first early sec_last starts no hunt, and
+    # after a slip rst_unit_n asserts in the hunt
+    segment = case.segment(cut=CUT_AFTER_WORDS, pin=PIN_UNIT, hold=5)
+    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=523, missing_last=1)
+    segment.sector(text_sector(rng), rng.getrandbits(40))
+    expect_records(segment, 1, 'reset: first sector after rst_core_n in the hunt')
+    slip(segment, rng, 500)
+    segment.param = segment.hunts[-1][0] + 300
+
+    # the same after rst_unit_n, then a configuration word with sec_last high ends a hunt, and a source
+    # of 1,000-word packets stays out of step until rst_core_n
+    segment = case.segment(cut=CUT_AFTER_WORDS, pin=PIN_CORE, hold=4)
+    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=523, missing_last=1)
+    segment.sector(text_sector(rng), rng.getrandbits(40))
+    expect_records(segment, 1, 'reset: first sector after rst_unit_n in the hunt')
+    slip(segment, rng, 700, stop=800)
+    segment.config(config_word(enable=0), last=1)
+    segment.sector(text_sector(rng), rng.getrandbits(40))
+    segment.config(config_word(depth=2))
+    segment.sector(text_sector(rng), rng.getrandbits(40))
+    expect_records(segment, 3, 'reset: configuration word with sec_last high in the hunt')
+    start = segment.words
+    for _ in range(5):
+        segment.sector(text_sector(rng), rng.getrandbits(40), omit=24)
+    expect_records(segment, 3, 'reset: source of 1,000-word packets')
+    expect_hunts(segment, 1, 'reset: source of 1,000-word packets')
+
+    # cut in the fourth of its sectors, which the model completes, as the testbench checks a prefix
+    segment.param = start + 3 * model.SECTOR_WORDS + 800
+
+    # The third sector of 1,000-word packets left index 951 recorded when rst_core_n asserted. The reset
+    # clears the index to word 0 and its validity, so a first sector with sec_last on word 0 alone starts no
+    # hunt. Then rst_unit_n asserts after the records of the next two sectors.
+    segment = case.segment(cut=CUT_AFTER_RECORD, pin=PIN_UNIT, param=1, hold=4)
+    segment.sector(text_sector(rng), rng.getrandbits(40), early_last=0, missing_last=1)
+    for _ in range(3):
+        segment.sector(text_sector(rng), rng.getrandbits(40))
+    expect_hunts(segment, 0, 'reset: sec_last on word 0 after rst_core_n')
+    expect_records(segment, 3, 'reset: sec_last on word 0 after rst_core_n')
 
     # traffic after the last reset, checked in full
     segment = case.segment()
