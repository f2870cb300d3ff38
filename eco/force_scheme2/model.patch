diff -ruN a/model/sldc.py b/model/sldc.py
--- a/model/sldc.py	2026-12-23 11:55:07.836314684 +0000
+++ b/model/sldc.py	2026-12-23 11:55:07.837542998 +0000
@@ -137,12 +137,18 @@
     return 1 if cost1 < cost2 else 2
 
 
-def encode_blocks(records, window_depth=WINDOW_DEPTH):
+def encode_blocks(records, window_depth=WINDOW_DEPTH, forced=None):
     """Encode one segment and return its Block list in stream order.
 
     records is a list of non-empty bytes objects that follow one history reset.
     Each record is cut into blocks of BLOCK_BYTES from its first byte.
+    forced holds one flag per record, the FORCE_SCHEME2 sample taken at its
+    first byte. Every block of a forced record is committed in Scheme 2.
     """
+    forced = [False] * len(records) if forced is None else [bool(flag) for flag in forced]
+    if len(forced) != len(records):
+        raise ValueError("forced needs one flag per record")
+
     history = b"".join(bytes(record) for record in records)
     occurrences = {value: [] for value in range(256)}
     for position, byte in enumerate(history):
@@ -161,7 +167,7 @@
             end = min(start + BLOCK_BYTES, base + len(record))
             form1 = scheme1_bits(history, occurrences, start, end, window_depth)
             form2 = scheme2_bits(history[start:end])
-            scheme = choose_scheme(len(form1), len(form2), in_force)
+            scheme = 2 if forced[record_index] else choose_scheme(len(form1), len(form2), in_force)
 
             if in_force is None:
                 control = f"Reset {scheme}"
@@ -209,12 +215,12 @@
     return words
 
 
-def encode_segment(records, window_depth=WINDOW_DEPTH):
+def encode_segment(records, window_depth=WINDOW_DEPTH, forced=None):
     """Encode a segment of records; return per record its words as (data, last, record_end).
 
     data is a 32-bit int whose bit 31 is sent first.
     """
-    return blocks_to_words(encode_blocks(records, window_depth), len(records))
+    return blocks_to_words(encode_blocks(records, window_depth, forced), len(records))
 
 
 # decoder
diff -ruN a/model/test_sldc.py b/model/test_sldc.py
--- a/model/test_sldc.py	2026-12-23 11:55:07.836336617 +0000
+++ b/model/test_sldc.py	2026-12-23 11:55:07.837516368 +0000
@@ -360,5 +360,88 @@
                 sldc.decode_stream(words_of(bits))
 
 
+class ForcedTests(unittest.TestCase):
+
+    def check_forced(self, records, forced):
+        blocks = sldc.encode_blocks(records, forced=forced)
+        words = sldc.encode_segment(records, forced=forced)
+        self.assertEqual(sldc.decode_stream(flat(words)), records)
+        self.assertEqual([data for data, _, _ in flat(words)], words_of(segment_bits(blocks)))
+
+        # sizes of both forms do not depend on the flags, since the history advances under both
+        plain = sldc.encode_blocks(records)
+        self.assertEqual([(b.b1, b.b2) for b in blocks], [(b.b1, b.b2) for b in plain])
+
+        # forced blocks in Scheme 2, the others by the guard rule from the scheme in force
+        in_force = None
+        for block in blocks:
+            if forced[block.record]:
+                scheme = 2
+            else:
+                scheme = sldc.choose_scheme(block.b1, block.b2, in_force)
+            control = f"Reset {scheme}" if in_force is None else (None if scheme == in_force else f"Scheme {scheme}")
+            self.assertEqual((block.scheme, block.control), (scheme, control), (block.record, block.index))
+            self.assertTrue(block.bits.startswith(CONTROLS[control]))
+            self.assertEqual(len(payload(block)), block.b1 if scheme == 1 else block.b2)
+            in_force = scheme
+        return blocks
+
+    def test_reset_2_after_history_reset(self):
+        # zeros would go to Scheme 1 as a literal and a copy of 19, 28 bits against 160
+        block, = sldc.encode_blocks([bytes(20)])
+        self.assertEqual((block.scheme, block.control), (1, "Reset 1"))
+        block, = sldc.encode_blocks([bytes(20)], forced=[True])
+        self.assertEqual((block.b1, block.b2, block.scheme, block.control), (28, 160, 2, "Reset 2"))
+        bits = RESET_2 + "00000000" * 20 + END_OF_RECORD
+        self.assertEqual(block.bits, pad(bits))
+
+    def test_scheme_2_symbol_after_scheme_1(self):
+        blocks = sldc.encode_blocks([bytes(40), bytes(40)], forced=[False, True])
+        self.assertEqual([(b.scheme, b.control) for b in blocks], [(1, "Reset 1"), (2, "Scheme 2")])
+        self.assertEqual(blocks[1].bits, pad(SCHEME_2 + "00000000" * 40 + END_OF_RECORD))
+
+    def test_no_symbol_after_scheme_2(self):
+        distinct = bytes(range(0x41, 0x61))
+        blocks = sldc.encode_blocks([distinct, bytes(40), bytes(40)], forced=[False, True, True])
+        self.assertEqual([(b.scheme, b.control) for b in blocks], [(2, "Reset 2"), (2, None), (2, None)])
+        self.assertEqual(blocks[1].bits, pad("00000000" * 40 + END_OF_RECORD))
+
+    def test_every_block_of_a_forced_record(self):
+        blocks = sldc.encode_blocks([bytes(40), bytes(1300), bytes(40)], forced=[False, True, False])
+        self.assertEqual([(b.record, b.scheme, b.control) for b in blocks],
+                         [(0, 1, "Reset 1"), (1, 2, "Scheme 2"), (1, 2, None), (1, 2, None), (2, 1, "Scheme 1")])
+
+    def test_unforced_record_copies_from_forced_history(self):
+        # the second record is one copy pointer into the forced record's bytes
+        record = bytes(range(0x41, 0x61))
+        blocks = self.check_forced([record, record], [True, False])
+        self.assertEqual((blocks[1].b1, blocks[1].scheme, blocks[1].control), (23, 1, "Scheme 1"))
+
+    def test_longest_forced_form(self):
+        # 512 escaped bytes behind Reset 2 fill 145 words
+        block = sldc.encode_blocks([b"\xff" * 600], forced=[True])[0]
+        self.assertEqual((block.b2, block.control, block.record_end), (4608, "Reset 2", False))
+        self.assertEqual(len(block.bits), 13 + 4608)
+        self.assertEqual(-(-len(block.bits) // 32), 145)
+
+    def test_decode_forced_streams(self):
+        rng = random.Random(1202)
+        for _ in range(12):
+            lengths = [rng.choice((1, 16, 17, 511, 512, 513, 1100)) for _ in range(6)]
+            records = [make_record(rng.choice(KINDS), length, rng) for length in lengths]
+            forced = [rng.random() < 0.5 for _ in records]
+            self.check_forced(records, forced)
+
+    def test_flags_off_is_unforced(self):
+        rng = random.Random(5)
+        records = [make_record(kind, 700, rng) for kind in KINDS]
+        self.assertEqual(sldc.encode_segment(records, forced=[False] * len(records)), sldc.encode_segment(records))
+        self.assertNotEqual(sldc.encode_segment(records, forced=[True] * len(records)), sldc.encode_segment(records))
+
+    def test_one_flag_per_record(self):
+        with self.assertRaises(ValueError):
+            sldc.encode_blocks([b"abc", b"def"], forced=[True])
+
+
 if __name__ == "__main__":
     unittest.main()
