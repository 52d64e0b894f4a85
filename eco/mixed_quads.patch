diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -81,6 +81,10 @@
     def quiesce(self):
         self.events.append(("quiesce",))
 
+    def section(self, figure):
+        """Tiles from here to the end of the run give the bench's figure of that name."""
+        self.events.append(("section", figure))
+
     # quads and tiles
 
     def tile(self, records, beats=None, last_at=None, gaps=None, first=0):
@@ -105,8 +109,12 @@
     def rank_draw(self, rank):
         return (self.draw_base + rank) % m.DRAWS
 
-    def painted(self, draws, triangles_per_draw=(1, 4), size=(6, 40), background=0.15):
-        """A tile rasterized from random triangles, later draws on top."""
+    def painted(self, draws, triangles_per_draw=(1, 4), size=(6, 40), background=0.15, mixed=False):
+        """A tile rasterized from random triangles, later draws on top.
+
+        With mixed set, a quad keeps every covered pixel, so quads on the edge between two draws
+        carry both.
+        """
         rng = self.rng
         owner = {}
         for draw in draws:
@@ -139,7 +147,7 @@
                                              rng.getrandbits(4)))
                 continue
             draw = pixels[covered[0]][0]
-            coverage = sum(1 << p for p in covered if pixels[p][0] == draw)
+            coverage = sum(1 << p for p in covered if mixed or pixels[p][0] == draw)
             records.append(m.quad_record(
                 [pixels[p][0] if pixels[p] else rng.getrandbits(10) for p in range(4)],
                 [pixels[p][1] if pixels[p] else rng.getrandbits(20) for p in range(4)],
@@ -160,6 +168,29 @@
         assert len(records) <= m.QUADS
         return records + [0] * (m.QUADS - len(records))
 
+    def mix(self, records, share, draws):
+        """Give one covered pixel after the lowest a draw of draws other than the quad's own.
+
+        Each quad with two or more covered pixels is picked with probability share. The lowest
+        covered pixel keeps its draw, so sort keys and bank conflicts stay as they were.
+        """
+        rng = self.rng
+        result = []
+        for record in records:
+            coverage = m.field(record, 120, 4)
+            covered = [p for p in range(4) if coverage >> p & 1]
+            if len(covered) > 1 and rng.random() < share:
+                own = m.quad_draw(record)
+                pixel = rng.choice(covered[1:])
+                record = with_draw(record, pixel, rng.choice([d for d in draws if d != own]))
+            result.append(record)
+        return result
+
+
+def with_draw(record, pixel, draw):
+    low = 30 * pixel + 20
+    return record & ~(0x3FF << low) | (draw & 0x3FF) << low
+
 
 def shifted(source, rank, offset):
     """A fine draw on quads 0 to 255-offset, behind offset quads of the rank below.
@@ -347,7 +378,16 @@
         source.set_states({source.rank_draw(d): source.random_state() for d in draws})
         source.tile(source.painted([source.rank_draw(d) for d in draws]),
                     gaps=lambda k: rng.choice([0, 0, 0, 1, 2]))
-    return source.events, "out_ready random in every cycle, one-cycle pulses included"
+
+    # back-to-back tiles whose edge quads carry two draws, mostly coarse
+    for mode in [(2, 50, 0), (2, 50, 0), (3, 1, 1), (2, 20, 0)]:
+        source.ready(*mode)
+        draws = [source.rank_draw(d) for d in rng.sample(range(0, 64), rng.randint(3, 6))]
+        source.set_states({d: source.random_state(coarse=rng.random() < 0.7) for d in draws})
+        records = source.painted(draws, size=(6, 24), mixed=True)
+        source.tile(source.mix(records, 0.1, draws))
+    return source.events, ("out_ready random in every cycle, one-cycle pulses included, also behind "
+                           "back-to-back tiles of mixed quads")
 
 
 def coarse():
@@ -381,7 +421,110 @@
         draws = [30 + i for i in range(4)]
         source.set_states({d: source.random_state(coarse=rng.random() < 0.7) for d in draws})
         source.tile(source.painted(draws, triangles_per_draw=(1, 2), size=(8, 30)))
-    return source.events, "coarse draws with partly covered edge quads and mixed triangles"
+
+    mixed_quads(source)
+    mixed_share(source)
+    return source.events, ("coarse draws with partly covered edge quads and mixed triangles, "
+                           "quads of several draws, and the tile rate with a share of them")
+
+
+def mixed_quads(source):
+    """Quads whose covered pixels carry more than one draw, with coarse draw 5 and fine draw 22."""
+    rng = source.rng
+    source.set_states({5: 0x105 << 2 | COARSE, 7: 0x107 << 2, 2: 0x102 << 2})
+
+    def e1():
+        triangle = source.triangle
+        source.triangle += 2
+        return m.quad_record([5, 5, 7, 7], [triangle, triangle, triangle + 1, triangle + 1], FULL)
+
+    # E1 alone in block 9, beside three plain quads in block 20, twice in block 33
+    records = [0] * m.QUADS
+    records[37] = e1()
+    source.tile(records)
+    records = [0] * m.QUADS
+    records[80:84] = [source.quad(5), e1(), source.quad(5), source.quad(5)]
+    source.tile(records)
+    records = [0] * m.QUADS
+    records[132:136] = [source.quad(5), e1(), source.quad(5), e1()]
+    records[160:164] = [e1(), e1(), source.quad(5), source.quad(5)]
+    source.tile(records)
+
+    # Block 10 of draw 5 behind six or seven quads of draw 2, so the group boundary cuts it
+    # after its second or first quad and the block's coarse slot may be left open.
+    for lead, pattern in ((6, "PPMP"), (6, "PMPP"), (6, "PMMM"), (6, "MMMM"), (7, "MPPP"), (7, "PMPM")):
+        records = [source.quad(2) for _ in range(lead)] + [0] * (m.QUADS - lead)
+        records[40:44] = [e1() if kind == "M" else source.quad(5) for kind in pattern]
+        records[44:48] = [source.quad(5), e1(), source.quad(5), source.quad(5)]
+        source.tile(records)
+
+    # every pair of covered pixels, alike and apart in draw ID, and one differing bit at a time
+    for draw in (22, 5):
+        records = []
+        for first in range(4):
+            for second in range(first + 1, 4):
+                for other in (draw, draw ^ 1, draw ^ 0x200):
+                    draws = [rng.getrandbits(10) for _ in range(4)]
+                    draws[first], draws[second] = draw, other
+                    triangles = [rng.getrandbits(20) for _ in range(4)]
+                    records.append(m.quad_record(draws, triangles, 1 << first | 1 << second))
+        for bit in range(10):
+            draws = [draw] * 4
+            draws[1 + bit % 3] = draw ^ (1 << bit)
+            records.append(m.quad_record(draws, [rng.getrandbits(20) for _ in range(4)], FULL))
+            records.append(source.quad(draw))
+        # one covered pixel, and uncovered pixels of other draws
+        for pixel in range(4):
+            draws = [rng.getrandbits(10) for _ in range(4)]
+            draws[pixel] = draw
+            records.append(m.quad_record(draws, [rng.getrandbits(20) for _ in range(4)], 1 << pixel))
+        for coverage in (0b0011, 0b0101, 0b1001, 0b0110, 0b1110, 0b0111):
+            records.append(source.quad(draw, coverage))
+        records += [0] * (m.QUADS // 2 - len(records))
+        rng.shuffle(records)
+        source.tile(records + [0] * (m.QUADS - len(records)))
+
+    # reserved bit 124 set in every quad, empty ones included, which must neither flag nor split
+    records = source.aligned([(5, 10), (22, 6), (20, 8), (None, 8)], partial=0.2)
+    source.tile([record | 1 << 124 for record in records])
+
+    # mixed quads in a short tile, and in a tile that a packet ends
+    records = source.mix(source.aligned([(5, 3), (22, 2), (7, 3)]), 0.5, [5, 7, 22])
+    source.tile(records, beats=21)
+    source.tile(records, beats=9, last_at=-1)
+    source.set_states({7: 0x107 << 2 | COARSE})
+    source.tile(records, first=9)
+
+    # a mixed quad whose own draw is dropped gives no slot
+    source.set_base(4)
+    records = [source.quad(5) for _ in range(m.QUADS)]
+    records[100] = m.quad_record([3, 5, 5, 5], [1, 2, 3, 4], FULL)
+    records[101] = m.quad_record([5, 3, 5, 5], [5, 6, 7, 8], FULL)
+    source.tile(records)
+    source.set_base(0)
+
+
+def mixed_share(source, tiles=16, share=0.25):
+    """Back-to-back tiles of coarse draws where a share of the quads carry a second draw.
+
+    Each draw covers whole aligned groups of eight, as in the workload, so no bank conflict adds
+    to the tile rate.
+    """
+    rng = source.rng
+    source.ready(1)
+    source.section("mixed_tile_cycles")
+    first = 40
+    for _ in range(tiles):
+        draws = list(range(first, first + rng.randint(2, 5)))
+        first += len(draws)
+        source.set_states({d: source.random_state(coarse=rng.random() < 0.8) for d in draws})
+        sizes = split_groups(rng, len(draws) + 1)
+        spans = [(draw, size) for draw, size in zip(draws, sizes)] + [(None, sizes[-1])]
+        rng.shuffle(spans)
+        records = source.aligned(spans, partial=0.1)
+        source.tile(source.mix(records, share, draws))
+    counts = m.stream_conflicts(source.events)[-tiles:]
+    assert all(c == (0, 0, 0) for c in counts), counts
 
 
 def reset():
@@ -440,7 +583,28 @@
     source.quiesce()
     source.ready(1, clock=0)
     source.tile(tile())
-    return source.events, "minimum-length resets in mid-tile, mid-sort and mid-gather, also in test mode"
+
+    # Mixed quads in flight at a reset in mid-tile, then with their warps held at the output.
+    # Both times the next beat is held through the reset and taken in the first cycle that
+    # in_ready is high again.
+    def mixed_tile():
+        draws = [source.rank_draw(d) for d in rng.sample(range(0, 20), 4)]
+        source.set_states({d: COARSE * (rng.random() < 0.7) | d << 2 for d in draws})
+        return source.mix(source.painted(draws, mixed=True), 0.2, draws)
+
+    source.quiesce()
+    source.tile(mixed_tile())
+    records = mixed_tile()
+    source.tile(records, beats=40, last_at=-1)
+    source.reset(delay=0, length=4, offer=1)
+    source.tile(records, first=40)
+    source.tile(mixed_tile())
+    source.ready(4, 200)
+    source.idle(90)
+    source.reset(delay=0, length=4, offer=1)
+    source.tile(mixed_tile())
+    return source.events, ("minimum-length resets in mid-tile, mid-sort and mid-gather, also in test mode "
+                           "and with mixed quads in flight")
 
 
 def tile_length():
diff -ruN a/model/test_vbs_model.py b/model/test_vbs_model.py
--- a/model/test_vbs_model.py
+++ b/model/test_vbs_model.py
@@ -91,6 +91,81 @@
         self.assertEqual(m.field(slots[1], 34, 20), records[1] & 0xFFFFF)
 
 
+# E1: coarse draw 5, quad 13 covered by triangle A of draw 5 (pixels 0, 1) and B of draw 7
+TRIANGLE_A, TRIANGLE_B = 0x1A1A1, 0xB0B0B
+E1 = m.quad_record([5, 5, 7, 7], [TRIANGLE_A, TRIANGLE_A, TRIANGLE_B, TRIANGLE_B], FULL)
+E1_SLOT = m.fine_slot(13, E1)
+
+
+def e1_slots(records):
+    events = [("beat", 0, 1, 0, m.state_packet(1, [0, 1, 0, 0]))]
+    _, warps, _ = m.run(events + tile_events(records))
+    return [(w[4], slots_of(w[6])) for w in warps]
+
+
+def e1_problems():
+    """Differences from the expected slots of E1 alone, beside plain quads, and twice in a block."""
+    plain = [quad(5, triangle=100 * j) for j in range(4)]
+    alone = [0] * 13 + [E1]
+    beside = [0] * 12 + [plain[0], E1, plain[2], plain[3]]
+    twice = [0] * 12 + [plain[0], E1, plain[2], E1]
+    expected = {
+        "alone": [E1_SLOT],
+        "beside": [m.coarse_slot(3, {0: plain[0], 2: plain[2], 3: plain[3]}), E1_SLOT],
+        "twice": [m.coarse_slot(3, {0: plain[0], 2: plain[2]}), E1_SLOT, m.fine_slot(15, E1)],
+    }
+    problems = []
+    for name, records in (("alone", alone), ("beside", beside), ("twice", twice)):
+        seen = e1_slots(records)
+        if seen != [(5, expected[name])]:
+            problems.append(f"{name}: {seen}")
+    return problems
+
+
+class Mixed(unittest.TestCase):
+    def test_e1_slot_fields(self):
+        self.assertEqual(m.field(E1_SLOT, 1, 1), 0)
+        self.assertEqual(m.field(E1_SLOT, 2, 8), 13)
+        self.assertEqual(m.field(E1_SLOT, 10, 4), FULL)
+        self.assertEqual([m.field(E1_SLOT, 14 + 20 * p, 20) for p in range(4)],
+                         [TRIANGLE_A, TRIANGLE_A, TRIANGLE_B, TRIANGLE_B])
+        self.assertEqual((m.field(E1_SLOT, 94, 1), m.field(E1_SLOT, 95, 1)), (1, 0))
+
+    def test_e1_in_coarse_blocks(self):
+        self.assertEqual(e1_problems(), [])
+
+    def test_merging_mixed_quad_is_caught(self):
+        with mock.patch.object(m, "quad_mixed", lambda record: False):
+            self.assertEqual(len(e1_problems()), 3)
+
+    def test_mixed_in_fine_draw(self):
+        record = m.quad_record([9, 4, 9, 9], [1, 2, 3, 4], FULL)
+        _, warps, _ = m.run(tile_events([0, record]))
+        self.assertEqual(slots_of(warps[0][6]), [m.fine_slot(1, record)])
+        self.assertEqual(m.field(slots_of(warps[0][6])[0], 94, 1), 1)
+
+    def test_pairs_of_covered_pixels(self):
+        for first in range(4):
+            for second in range(first + 1, 4):
+                draws = [3] * 4
+                draws[second] = 3 ^ 0x200
+                coverage = 1 << first | 1 << second
+                self.assertTrue(m.quad_mixed(m.quad_record(draws, [0] * 4, coverage)))
+                self.assertFalse(m.quad_mixed(m.quad_record([3] * 4, [0] * 4, coverage)))
+
+    def test_uncovered_pixels_and_single_pixel(self):
+        self.assertFalse(m.quad_mixed(m.quad_record([5, 8, 5, 9], [0] * 4, 0b0101)))
+        for pixel in range(4):
+            self.assertFalse(m.quad_mixed(m.quad_record([1, 2, 3, 4], [0] * 4, 1 << pixel)))
+        self.assertFalse(m.quad_mixed(m.quad_record([1, 2, 3, 4], [0] * 4, 0)))
+
+    def test_reserved_bits_neither_flag_nor_split(self):
+        records = [m.quad_record([5] * 4, [p] * 4, FULL, reserved=0xF) for p in range(4)]
+        self.assertEqual(e1_slots(records), [(5, [m.coarse_slot(0, dict(enumerate(records)))])])
+        record = m.quad_record([9] * 4, [1, 2, 3, 4], 0b0011, reserved=1)
+        self.assertEqual(m.field(m.fine_slot(0, record), 94, 2), 0)
+
+
 class Stream(unittest.TestCase):
     def test_burst_of_65_beats(self):
         events = tile_events([quad(1)] * 8)
diff -ruN a/model/vbs_model.py b/model/vbs_model.py
--- a/model/vbs_model.py
+++ b/model/vbs_model.py
@@ -60,6 +60,13 @@
     return None
 
 
+def quad_mixed(record):
+    """Covered pixels of more than one draw. Uncovered pixels and the reserved bits play no part."""
+    coverage = field(record, 120, 4)
+    draws = {field(record, 30 * pixel + 20, 10) for pixel in range(4) if coverage >> pixel & 1}
+    return len(draws) > 1
+
+
 def rank(draw, draw_base):
     if draw is None:
         return EMPTY_RANK
@@ -69,7 +76,7 @@
 # slots and warps
 
 def fine_slot(quad, record):
-    slot = 1 | quad << 2 | field(record, 120, 4) << 10
+    slot = 1 | quad << 2 | field(record, 120, 4) << 10 | int(quad_mixed(record)) << 94
     for pixel in range(4):
         slot |= field(record, 30 * pixel, 20) << (20 * pixel + 14)
     return slot
@@ -101,7 +108,7 @@
         blocks = {}
         for quad in quads:
             record = records[quad]
-            if coarse and field(record, 120, 4) == 0xF:
+            if coarse and field(record, 120, 4) == 0xF and not quad_mixed(record):
                 blocks.setdefault(quad >> 2, {})[quad & 3] = record
             else:
                 keyed.append(((key, quad), draw, fine_slot(quad, record)))
@@ -184,7 +191,7 @@
     """Annotate an event stream for the bench and give the expected warps.
 
     Events are tuples: ('beat', gap, cfg, last, data), ('reset', delay, length, offer),
-    ('quiesce',), ('idle', cycles), ('ready', mode, a, b).
+    ('quiesce',), ('idle', cycles), ('ready', mode, a, b), ('section', figure).
     Returns (input lines, warp lines, per-tile records of the tiles that finished).
     """
     block = Block()
@@ -224,6 +231,10 @@
             inputs.append(["D", event[1]])
         elif kind == "ready":
             inputs.append(["Y"] + list(event[1:]))
+        elif kind == "section":
+            if block.records is not None:
+                raise ValueError("section starts inside a tile")
+            inputs.append(["S", block.tiles, event[1]])
         else:
             raise ValueError(f"unknown event {kind}")
     if block.records is not None:
@@ -268,6 +279,8 @@
                 events.append(("idle", int(values[0])))
             elif tag == "Y":
                 events.append(("ready",) + tuple(int(v) for v in values))
+            elif tag == "S":
+                events.append(("section", values[1]))
             elif tag == "W":
                 warps.append([int(v) for v in values[:6]] + [int(values[6], 16)])
             else:
diff -ruN a/rtl/vbs_compactor.sv b/rtl/vbs_compactor.sv
--- a/rtl/vbs_compactor.sv
+++ b/rtl/vbs_compactor.sv
@@ -3,6 +3,8 @@
 // reads that draw's table entry on its way down the pipeline. Stage 2 ORs the slot
 // images into rank order, so the fully covered quads of a coarse block share one slot,
 // and stage 3 rotates them into the warp register behind the slots already there.
+// A quad whose covered pixels carry more than one draw (record bit 124) never merges,
+// and its fine slot carries the flag in bit 94.
 module vbs_compactor #(
   parameter int LANES = 8
 ) (
@@ -47,6 +49,8 @@
   logic                  group_last;
   logic                  group_fresh;
   logic [LANES-1:0]      pending;
+  logic [LANES-1:0]      incoming_mixed;
+  logic [LANES-1:0]      group_mixed;
 
   for (genvar i = 0; i < LANES; i++) begin : incoming
     logic [127:0] record;
@@ -54,6 +58,7 @@
     assign record = sorted_record[128*i +: 128];
     assign incoming_lanes[QUAD*i +: QUAD] = {sorted_draw[10*i +: 10], sorted_index[8*i +: 8], record[123:120],
                                              record[109:90], record[79:60], record[49:30], record[19:0]};
+    assign incoming_mixed[i] = record[124];
 
     if (i == 0) begin : first
       assign incoming_boundary[i] = 1'b0;
@@ -77,6 +82,19 @@
     .data_out ({group_boundary, group_lanes})
   );
 
+  // mixed flags beside the lanes, in vectors of their own so that no lane word moves
+  vbs_gated_register #(
+    .WIDTH      (LANES),
+    .GATE_WIDTH (16)
+  ) u_group_mixed (
+    .clk      (clk),
+    .reset    (reset),
+    .scan_en  (scan_en),
+    .enable   (group_load),
+    .data_in  (incoming_mixed),
+    .data_out (group_mixed)
+  );
+
   // head segment of the group
   logic [LANES-1:0] segment_mask;
   logic [LANES-1:0] cut;
@@ -195,6 +213,7 @@
   logic                  stage1_trailing;
   logic                  stage1_tile_end;
   logic [LANES*QUAD-1:0] stage1_lanes;
+  logic [LANES-1:0]      stage1_mixed;
   logic                  stage2_accept;
 
   assign stage1_accept = !stage1_valid || stage2_accept;
@@ -230,6 +249,18 @@
     .data_out (stage1_lanes)
   );
 
+  vbs_gated_register #(
+    .WIDTH      (LANES),
+    .GATE_WIDTH (16)
+  ) u_stage1_mixed (
+    .clk      (clk),
+    .reset    (reset),
+    .scan_en  (scan_en),
+    .enable   (advance),
+    .data_in  (group_mixed),
+    .data_out (stage1_mixed)
+  );
+
   // Slot ranks for a fine draw (F), a coarse draw (A), and a coarse draw whose first
   // block goes on from an open coarse slot of the previous group (B). A rank is kept
   // one-hot and moves up one place past each lane that makes a slot, which is one
@@ -272,7 +303,7 @@
 
   always_comb begin
     for (int i = 0; i < LANES; i++) begin
-      full[i] = stage1_lanes[QUAD*i + 80 +: 4] == 4'hf;
+      full[i] = stage1_lanes[QUAD*i + 80 +: 4] == 4'hf && !stage1_mixed[i];
       block[i] = stage1_lanes[QUAD*i + 86 +: 6];
       coarse_full[i] = stage1_mask[i] && full[i];
     end
@@ -354,6 +385,7 @@
   logic                  stage2_trailing;
   logic                  stage2_tile_end;
   logic [LANES*QUAD-1:0] stage2_lanes;
+  logic [LANES-1:0]      stage2_mixed;
   logic [7:0]            stage2_place_a [LANES];
   logic [7:0]            stage2_place_b [LANES];
   logic [7:0]            stage2_place_f [LANES];
@@ -421,6 +453,18 @@
     .data_out (stage2_lanes)
   );
 
+  vbs_gated_register #(
+    .WIDTH      (LANES),
+    .GATE_WIDTH (16)
+  ) u_stage2_mixed (
+    .clk      (clk),
+    .reset    (reset),
+    .scan_en  (scan_en),
+    .enable   (stage2_accept && stage1_valid),
+    .data_in  (stage1_mixed),
+    .data_out (stage2_mixed)
+  );
+
   // draw-state entries, in the order of the reads
   logic [15:0] entry_queue [4];
   logic [1:0]  entry_head;
@@ -496,7 +540,7 @@
 
       lane = stage2_lanes[QUAD*i +: QUAD];
       quad = lane[85:84];
-      fine_image = {2'b00, lane[79:0], lane[83:80], lane[91:84], 1'b0, 1'b1};
+      fine_image = {1'b0, stage2_mixed[i], lane[79:0], lane[83:80], lane[91:84], 1'b0, 1'b1};
       coarse_image = '0;
       coarse_image[0] = 1'b1;
       coarse_image[1] = 1'b1;
diff -ruN a/rtl/vbs_writer.sv b/rtl/vbs_writer.sv
--- a/rtl/vbs_writer.sv
+++ b/rtl/vbs_writer.sv
@@ -248,6 +248,31 @@
     end
   end
 
+  // mixed quads: covered pixels of more than one draw, flagged in record bit 124.
+  // The flags are worked out for the input register and the first skid entry
+  // apart and picked like the beat, so that the compares start from registers
+  // and not from the skid select.
+  function automatic logic [3:0] mixed_quads(input logic [511:0] data);
+    logic [127:0] record;
+
+    for (int quad = 0; quad < 4; quad++) begin
+      record = data[quad*128 +: 128];
+      mixed_quads[quad] = 1'b0;
+      for (int first = 0; first < 3; first++) begin
+        for (int second = first + 1; second < 4; second++) begin
+          if (record[120 + first] && record[120 + second]
+              && record[first*30 + 20 +: 10] != record[second*30 + 20 +: 10]) begin
+            mixed_quads[quad] = 1'b1;
+          end
+        end
+      end
+    end
+  endfunction
+
+  logic [3:0] mixed;
+
+  assign mixed = (skid_count != 2'd0) ? mixed_quads(skid_beat[0][511:0]) : mixed_quads(input_beat[511:0]);
+
   // key row to the key buffer and the histogram
   logic       key_first;
   logic       key_close;
@@ -325,7 +350,8 @@
       .reset    (reset),
       .scan_en  (scan_en),
       .enable   (bank_write[b]),
-      .data_in  ({write_slot, beat[5:1], head_data[(b % 4)*128 +: 128]}),
+      .data_in  ({write_slot, beat[5:1], head_data[(b % 4)*128 + 125 +: 3], mixed[b % 4],
+                  head_data[(b % 4)*128 +: 124]}),
       .data_out ({record_write_address[b*6 +: 6], record_write_data[b*128 +: 128]})
     );
   end
diff -ruN a/tb/busselton_vbs_tb.sv b/tb/busselton_vbs_tb.sv
--- a/tb/busselton_vbs_tb.sv
+++ b/tb/busselton_vbs_tb.sv
@@ -1,4 +1,4 @@
-// Self-checking bench of busselton_vbs, driven by the case files in tests/cases
+// Self-checking bench of busselton_vbs, driven by the case files in tests/cases or +cases=DIR
 `timescale 1ns/1ps
 
 module busselton_vbs_tb;
@@ -77,6 +77,7 @@
   // case file
   string test_name = "workload";
   int    seed = 0;
+  string case_dir = "tests/cases";
   string case_path;
 
   byte          rec_tag[$];
@@ -112,6 +113,10 @@
   int     tile_order[$];
   longint first_warp_max = 0;
 
+  // measured section: its first tile and the name of its figure
+  int     section_first = -1;
+  string  section_figure;
+
   bit stopped = 1'b0;
 
   // only the first verdict counts; the simulator may finish the current time step after $finish
@@ -128,7 +133,7 @@
 
   task automatic read_case();
     int           fd, count, fields, a, b, c, d, e, f;
-    string        line, rest;
+    string        line, rest, name;
     logic [767:0] wide;
     fd = $fopen(case_path, "r");
     if (fd == 0) begin
@@ -144,6 +149,7 @@
         "B": begin fields = 6; count = $sscanf(rest, "%d %d %d %d %d %h", a, b, c, d, e, wide); end
         "R": begin fields = 4; count = $sscanf(rest, "%d %d %d %d", a, b, c, d); end
         "Q", "D": begin fields = 1; count = $sscanf(rest, "%d", a); end
+        "S": begin fields = 2; count = $sscanf(rest, "%d %s", a, name); end
         "Y": begin
           fields = 4;
           count = $sscanf(rest, "%d %d %d %d", a, b, c, d);
@@ -160,7 +166,10 @@
         stop({"BENCH FAIL unreadable line in ", case_path, ": ", line});
         return;
       end
-      if (line.getc(0) == "W") begin
+      if (line.getc(0) == "S") begin
+        section_first = a;
+        section_figure = name;
+      end else if (line.getc(0) == "W") begin
         exp_seg.push_back(a);
         exp_tile.push_back(b);
         exp_index.push_back(c);
@@ -184,8 +193,9 @@
   endtask
 
   function automatic string slot_text(logic [95:0] slot);
-    return $sformatf("v%0d c%0d pos %0d cov %h tri %h %h %h %h", slot[0], slot[1], slot[9:2],
-                     slot[13:10], slot[33:14], slot[53:34], slot[73:54], slot[93:74]);
+    return $sformatf("v%0d c%0d pos %0d cov %h tri %h %h %h %h mix %0d res %0d", slot[0], slot[1],
+                     slot[9:2], slot[13:10], slot[33:14], slot[53:34], slot[73:54], slot[93:74],
+                     slot[94], slot[95]);
   endfunction
 
   // A warp of eight fine slots whose quad indices follow one another
@@ -412,6 +422,21 @@
     ready_count = 0;
   endtask
 
+  // Mean cycles between the last warps of the section's tiles, after the same pipeline fill as
+  // the workload's figure. Tiles lost to a reset are not in tile_order.
+  task automatic section_run();
+    int tiles[$];
+    foreach (tile_order[k])
+      if (tile_order[k] >= section_first) tiles.push_back(tile_order[k]);
+    if (tiles.size() <= WARMUP_TILES + 1) begin
+      fail($sformatf("section %s has %0d tiles, too few to measure", section_figure, tiles.size()));
+      return;
+    end
+    $display("FIGURE %s %0d", section_figure,
+             $rtoi($ceil(real'(last_cycle[tiles[tiles.size() - 1]] - last_cycle[tiles[WARMUP_TILES]]) /
+                         (tiles.size() - 1 - WARMUP_TILES))));
+  endtask
+
   task automatic finish_run();
     real tile_cycles;
     int  first, last;
@@ -433,6 +458,7 @@
         $display("mean tile cycles %.1f, largest first-warp latency %0d", tile_cycles, first_warp_max);
       end
     end
+    if (section_first >= 0) section_run();
     if (errors != 0) stop($sformatf("BENCH FAIL %0d errors", errors));
     else stop("BENCH PASS");
   endtask
@@ -466,8 +492,9 @@
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
-    if ($value$plusargs("seed=%d", seed)) case_path = $sformatf("tests/cases/%s_%0d.txt", test_name, seed);
-    else case_path = $sformatf("tests/cases/%s.txt", test_name);
+    void'($value$plusargs("cases=%s", case_dir));
+    if ($value$plusargs("seed=%d", seed)) case_path = $sformatf("%s/%s_%0d.txt", case_dir, test_name, seed);
+    else case_path = $sformatf("%s/%s.txt", case_dir, test_name);
     lfsr = 32'h9E37_79B9 ^ seed;
     read_case();
     if (!stopped) drive_case();
