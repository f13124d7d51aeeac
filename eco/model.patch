--- a/model/coronet_model.py
+++ b/model/coronet_model.py
@@ -294,6 +294,13 @@
         self.stats = {}
         self.packer.words.append((0, 1, 1))
 
+        # framing of the sec_ port
+        self.packet = bytearray()
+        self.packet_lba = 0
+        self.early = None
+        self.recorded = None
+        self.hunt = False
+
     def config_packet(self, word):
         if self.config.apply(word):
             self.packer.flush()
@@ -308,6 +315,50 @@
             self.records.append(record)
         return record
 
+    def looks_at_cfg(self):
+        """True where sec_cfg of the next word counts: between packets and in the hunt."""
+        return not self.packet
+
+    def take(self, data, last, cfg, lba=0):
+        """Take one word of the sec_ port and say what became of it.
+
+        The answer is 'config', 'drop', 'start' or 'word', and for word 1,023 'sector', or 'hunt' where
+        that word starts the hunt."""
+        if not self.packet:
+            if cfg:
+                self.hunt = False
+                self.config_packet(data)
+                return 'config'
+            if self.hunt:
+                self.hunt = not last
+                return 'drop'
+            self.packet_lba = lba
+            self.early = None
+
+        # count the word into the sector in hand
+        index = len(self.packet) // 4
+        self.packet += (data & 0xFFFFFFFF).to_bytes(4, 'little')
+        if index < SECTOR_WORDS - 1:
+            if last and self.early is None:
+                self.early = index
+            return 'start' if index == 0 else 'word'
+
+        # close the sector
+        bad = self.early is not None or not last
+        self.hunt = not last and self.early is not None and self.early == self.recorded
+
+        # keep the index only where word 1,023 is low as well
+        self.recorded = None if last else self.early
+        self.sector(self.packet_lba, bytes(self.packet), bad)
+        self.packet = bytearray()
+        return 'hunt' if self.hunt else 'sector'
+
+    def send_sector(self, lba, data, words=SECTOR_WORDS):
+        """Send the first words of a sector as a source that frames its own packets."""
+        for index in range(words):
+            value = int.from_bytes(data[4 * index:4 * index + 4], 'little')
+            self.take(value, index == words - 1, 0, lba)
+
 
 # round trip
 
@@ -371,25 +422,35 @@
     parser.add_argument('--ways', type=int, default=4)
     parser.add_argument('--seed', type=int, default=1)
     parser.add_argument('--corrupt', type=int, default=None, help='flip a bit of this unit byte before decoding')
+    parser.add_argument('--slip', type=int, default=0, help='leave this many words off the end of one sector')
     args = parser.parse_args()
     rng = random.Random(args.seed)
     block = Block(args.ways)
     kinds = ['zero', 'random', 'text']
-    total_in = 0
-    total_out = 0
+    slipped = args.sectors // 4 if args.slip else None
     for index in range(args.sectors):
         kind = kinds[index % 3]
         if index == args.sectors // 2:
-            block.config_packet(config_word(depth=2, cw_size=4, cw_count=2))
+            block.take(config_word(depth=2, cw_size=4, cw_count=2), 0, 1)
         data = random_sector(rng, kind)
-        record = block.sector(index, data)
-        total_in += SECTOR_BYTES
-        total_out += (record >> 80) & 0xFFFF
-    block.config_packet(config_word(flush=1))
+        words = SECTOR_WORDS - args.slip if index == slipped else SECTOR_WORDS
+        block.send_sector(index, data, words)
+    block.take(config_word(flush=1), 0, 1)
     failures = check_round_trip(block, args.corrupt)
+    total_in = SECTOR_BYTES * len(block.sectors)
+    total_out = sum((record >> 80) & 0xFFFF for _, _, record, _ in block.sectors)
     print('sectors %d, ratio %.3f, words %d, lost reads %d, matches %d' % (
         args.sectors, total_in / total_out, len(block.packer.words), block.stats.get('lost_reads', 0),
         block.stats.get('matches', 0)))
+
+    # check that a slip loses the slipped sector and the two behind it
+    if slipped is not None:
+        lost = args.sectors - len(block.records)
+        print('slip of %d words in sector %d: %d records, %d sectors lost' % (
+            args.slip, slipped, len(block.records), lost))
+        if lost != 3 or any(lba in (slipped, slipped + 1, slipped + 2) for lba, _, _, bad in block.sectors if not bad):
+            print('MODEL FAIL: the slip should lose sectors %d to %d' % (slipped, slipped + 2))
+            return 1
     if failures:
         print('MODEL FAIL: %d sectors do not decode' % failures)
         return 1
