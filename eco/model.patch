diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-26 07:10:39.069081641 +0000
+++ b/model/gen_cases.py	2026-12-26 07:27:52.971102778 +0000
@@ -30,6 +30,7 @@
     "COMMIT":    0x01C,
     "STATUS":    0x020,
     "FRAMES":    0x024,
+    "RECOVERED": 0x028,
 }
 
 ID_VALUE = 0x48525501
@@ -170,7 +171,7 @@
         self.alternatives = []
         self.registers = RegisterFile()
 
-    def segment(self, ops, beats, pairs, flags=0, errors=0, alternative=None):
+    def segment(self, ops, beats, pairs, flags=0, errors=0, alternative=None, recovered=(0, 0)):
         alternative_index = 0
         if alternative is not None:
             assert len(alternative) == len(pairs)
@@ -178,7 +179,8 @@
             alternative_index = len(self.alternatives)
             self.alternatives.extend(output_word(pair) for pair in alternative)
         self.segments.append([len(self.program), len(ops), len(self.inputs), len(beats),
-                              len(self.outputs), len(pairs), flags, errors, alternative_index, 0])
+                              len(self.outputs), len(pairs), flags, errors, alternative_index, 0,
+                              recovered[0], recovered[1]])
         self.program.extend(ops)
         self.inputs.extend(input_word(*beat) for beat in beats)
         self.outputs.extend(output_word(pair) for pair in pairs)
@@ -191,22 +193,34 @@
             ops += commit_and_load()
         beats = frame_beats(rows)
         pairs = model.process_frame(cfg, width, rows)
+        recovered = model.frame_recovered(cfg, rows)
         alternative = None
+        alternative_recovered = recovered
         if alternative_cfg is not None:
             alternative = model.process_frame(alternative_cfg, width, rows)
-        self.segment(ops, beats, pairs, flags, alternative=alternative)
+            alternative_recovered = model.frame_recovered(alternative_cfg, rows)
+        self.segment(ops, beats, pairs, flags, alternative=alternative,
+                     recovered=(recovered, alternative_recovered))
         return pairs
 
     def stream(self, cfgs, width, beats, ops):
         """Beats of any shape, with the pairs and errors that the model gives."""
-        pairs, errors, _ = model.process_stream(cfgs, width, beats)
-        self.segment(ops, beats, pairs, errors=status_word(errors))
+        pairs, errors, _, counts = model.process_stream(cfgs, width, beats)
+        recovered = counts[-1] if counts else 0
+        self.segment(ops, beats, pairs, errors=status_word(errors), recovered=(recovered, recovered))
         return errors
 
+    def recovered(self, index=-1):
+        """RECOVERED after the frame of a segment, the last one by default."""
+        return self.segments[index][10]
+
+    def status_reads(self, frames, index=-1):
+        return [read("FRAMES", frames), read("RECOVERED", self.recovered(index))]
+
     def write(self):
         # array depths of the testbench
         assert len(self.inputs) <= 8192 and len(self.outputs) + len(self.alternatives) <= 8192
-        assert len(self.program) <= 1024 and len(self.segments) <= 64
+        assert len(self.program) <= 1024 and len(self.segments) <= 1024
         base = os.path.join(CASES, self.name)
         with open(base + ".in.hex", "w") as handle:
             handle.write(HEADER)
@@ -637,15 +651,15 @@
     ops = [read("ID", ID_VALUE)]
     for name, value in defaults.items():
         ops.append(read(name, value))
-    ops += [read("COMMIT", 0), read("STATUS", 0), read("FRAMES", 0)]
+    ops += [read("COMMIT", 0), read("STATUS", 0), read("FRAMES", 0), read("RECOVERED", 0)]
 
     # unmapped addresses
-    for addr in (0x028, 0x02C, 0x040, 0x100, 0x800, 0xFFC, 0x001, 0x006, 0x01E, 0x023):
+    for addr in (0x02A, 0x02C, 0x030, 0x03C, 0x040, 0x100, 0x800, 0xFFC, 0x001, 0x006, 0x01E, 0x023):
         ops.append(op(OP_READ_ERR, addr, 0))
         ops.append(op(OP_WRITE_ERR, addr, 0xFFFFFFFF))
 
     # read-only registers
-    ops += [write_error("ID", 0), write_error("FRAMES", 0x1234)]
+    ops += [write_error("ID", 0), write_error("FRAMES", 0x1234), write_error("RECOVERED", 0x123456)]
 
     # fields of every settings register
     fields = {
@@ -672,7 +686,8 @@
     ops += [read("COMMIT", 0), write("COMMIT", 0xFFFFFFFE), write("COMMIT", 0), read("COMMIT", 0),
             write("CTRL", 1), write("COMMIT", 1), read("COMMIT", PENDING_BIT),
             write_error("COMMIT", 1), read("COMMIT", PENDING_BIT)]
-    ops += [read("STATUS", 0), write("STATUS", 0x1F), read("STATUS", 0), read("FRAMES", 0)]
+    ops += [read("STATUS", 0), write("STATUS", 0x1F), read("STATUS", 0), read("FRAMES", 0),
+            read("RECOVERED", 0)]
     case.segment(ops, [], [])
     words = {name: 0x5A5A5A5A & mask for name, mask in fields.items()}
     words["CTRL"] = 1
@@ -696,16 +711,23 @@
     # STATUS is write one to clear
     stray = [(0, 0, 0, (1, 2, 3, 4), (5, 6, 7, 8))]
     beats = stray + frame_beats(small_frame(rng, width, 2))
-    case.stream(cfg, width, beats, [wait_pclk(STATUS_WAIT), read("FRAMES", 2)])
+    # RECOVERED is read-only, so a write of every bit leaves it
+    recovered = case.recovered()
+    assert recovered != 0
+    ops = [wait_pclk(STATUS_WAIT)] + case.status_reads(2)
+    ops += [write_error("RECOVERED", FULL_MASK), read("RECOVERED", recovered),
+            write_error("RECOVERED", 0), read("RECOVERED", recovered)]
+    case.stream(cfg, width, beats, ops)
     ops = [wait_pclk(STATUS_WAIT), read("STATUS", 0x10), write("STATUS", 0), read("STATUS", 0x10),
-           write("STATUS", 0x0F), read("STATUS", 0x10), write("STATUS", 0x10), read("STATUS", 0),
-           read("FRAMES", 3)]
+           write("STATUS", 0x0F), read("STATUS", 0x10), write("STATUS", 0x10), read("STATUS", 0)]
+    ops += case.status_reads(3)
     case.frame(cfg, small_frame(rng, width, 2), ops=ops)
 
     # FRAMES counts every completed frame
     for count in range(4, 7):
-        case.frame(cfg, small_frame(rng, width, 1), ops=[wait_pclk(STATUS_WAIT), read("FRAMES", count)])
-    case.segment([wait_pclk(STATUS_WAIT), read("FRAMES", 7), read("STATUS", 0), read("ID", ID_VALUE)], [], [])
+        case.frame(cfg, small_frame(rng, width, 1), ops=[wait_pclk(STATUS_WAIT)] + case.status_reads(count))
+    ops = [wait_pclk(STATUS_WAIT)] + case.status_reads(7) + [read("STATUS", 0), read("ID", ID_VALUE)]
+    case.segment(ops, [], [])
     return case
 
 
@@ -728,14 +750,14 @@
     case.frame(first, scene(rng, 64, 3, highlights=3), ops=[])
 
     # 3: frame offered during a reset in which the second settings are committed
-    ops = [wait_pclk(STATUS_WAIT), read("STATUS", 0x10, 0x10), read("FRAMES", 1),
-           write("STATUS", 0x1F)]
+    ops = [wait_pclk(STATUS_WAIT), read("STATUS", 0x10, 0x10)] + case.status_reads(1)
+    ops += [write("STATUS", 0x1F)]
     ops += case.registers.program(second)
     case.frame(second, scene(rng, 64, 3, highlights=3), ops=ops)
 
     # 4: frame offered during a reset in blanking, with the automatic load
     case.frame(second, scene(rng, 64, 2, highlights=3),
-               ops=[wait_pclk(STATUS_WAIT), read("FRAMES", 1), read("STATUS", 0)])
+               ops=[wait_pclk(STATUS_WAIT)] + case.status_reads(1) + [read("STATUS", 0)])
 
     # 5 to 14: a reset in each cycle of the commit handshake
     for step in range(10):
@@ -746,7 +768,7 @@
     # 15 to 22: a reset in each cycle of the status handshake, then 23 and 24
     for step in range(9):
         case.frame(cfg, small_frame(rng, cfg["width"], 2), ops=[])
-    case.segment([wait_pclk(STATUS_WAIT), read("FRAMES", 1)], [], [])
+    case.segment([wait_pclk(STATUS_WAIT)] + case.status_reads(1), [], [])
     return case
 
 
@@ -772,7 +794,7 @@
     ops = [read("ID", ID_VALUE)]
     for name, value in register_words(model.DEFAULT_CONFIG).items():
         ops.append(read(name, value))
-    ops += [read("STATUS", 0), read("FRAMES", 0), idle()]
+    ops += [read("STATUS", 0), read("FRAMES", 0), read("RECOVERED", 0), idle()]
     case.segment(ops, [], [])
 
     # 12: frame that runs through a reset
@@ -825,7 +847,7 @@
         case.registers.reset()
         ops = case.registers.program(first) + commit_and_load()
         case.frame(first, small_frame(rng), ops=ops)
-    case.segment([wait_pclk(STATUS_WAIT), read("FRAMES", 1), read("STATUS", 0)], [], [])
+    case.segment([wait_pclk(STATUS_WAIT)] + case.status_reads(1) + [read("STATUS", 0)], [], [])
     return case
 
 
@@ -847,7 +869,80 @@
     return case
 
 
+def case_recovered():
+    rng = random.Random(1212)
+    case = Case("recovered")
+    width = 8
+    cfg = recovery_config(width=width)
+
+    def below(start):
+        return tuple(rng.randrange(start) for _ in range(4))
+
+    def over(start, channel, value):
+        pixel = list(below(start))
+        pixel[channel] = value
+        return tuple(pixel)
+
+    def mixed(start, height, share):
+        return [[over(start, rng.randrange(4), rng.randrange(start, 4096)) if rng.random() < share
+                 else below(start) for _ in range(width)] for _ in range(height)]
+
+    # 0: no pixel at the knee start, 1: every pixel at or above it in one
+    # channel, which turns through R, G, B and W in both lanes, 2: channels
+    # on either side of it, 3: recovery off with every pixel past it
+    start = cfg["knee_start"]
+    case.frame(cfg, [[below(start) for _ in range(width)] for _ in range(3)])
+    rows = [[over(start, (x + y) % 4, rng.choice((start, 4095, rng.randrange(start, 4096))))
+             for x in range(width)] for y in range(3)]
+    case.frame(cfg, rows, ops=[wait_pclk(STATUS_WAIT)] + case.status_reads(1))
+    rows = [[over(start, rng.randrange(4), start - 1 + rng.randrange(2)) for _ in range(width)]
+            for _ in range(4)]
+    case.frame(cfg, rows, ops=[wait_pclk(STATUS_WAIT)] + case.status_reads(2))
+    off = model.make_config(width=width, knee_start=start)
+    ops = [wait_pclk(STATUS_WAIT)] + case.status_reads(3) + case.registers.program(off) + commit_and_load()
+    case.frame(off, [[over(start, rng.randrange(4), 4095) for _ in range(width)] for _ in range(2)], ops=ops)
+    assert [case.recovered(k) for k in range(4)][:2] == [0, 3 * width] and case.recovered(3) == 0
+
+    # 4: a frame of 9,216 pixels, every one recovered, so that the count
+    # carries twice into its upper half
+    wide = recovery_config(width=1024)
+    start = wide["knee_start"]
+    ops = [wait_pclk(STATUS_WAIT)] + case.status_reads(4) + case.registers.program(wide) + commit_and_load()
+    case.frame(wide, [[over(start, (x + y) % 4, 4095) for x in range(1024)] for y in range(9)], ops=ops)
+    assert case.recovered() == 9 * 1024
+
+    # 5: settings for W = 2, then frames of one pair back to back, each
+    # counting 0 to 2 pixels on either side of another knee start
+    tiny = recovery_config(width=2, knee_start=0x555)
+    start = tiny["knee_start"]
+    ops = [wait_pclk(STATUS_WAIT)] + case.status_reads(5) + case.registers.program(tiny) + commit_and_load()
+    case.segment(ops, [], [])
+    for index in range(TINY_FRAMES):
+        pair = [over(start, rng.randrange(4), start - int(rng.random() < 0.4)) for _ in range(2)]
+        case.frame(tiny, [pair], ops=[], flags=SEGMENT_OVERLAP if index else 0)
+
+    # 6 + TINY_FRAMES on: frames around each reset, in the order that the
+    # testbench runs them
+    cfg = recovery_config(width=width, knee_start=0xAAA)
+    start = cfg["knee_start"]
+    ops = [wait_pclk(STATUS_WAIT)] + case.status_reads(5 + TINY_FRAMES)
+    ops += case.registers.program(cfg) + commit_and_load()
+    case.frame(cfg, mixed(start, 4, 0.3), ops=ops)
+    case.frame(cfg, mixed(start, 6, 0.8), ops=[])
+    case.frame(cfg, mixed(start, 3, 0.3), ops=[])
+    rows = mixed(start, 3, 0.2)
+    rows[2] = [over(start, x % 4, 4095) for x in range(width)]
+    case.frame(cfg, rows, ops=[])
+    case.frame(cfg, mixed(start, 2, 0.5), ops=[])
+    case.frame(cfg, mixed(start, 2, 0.5), ops=[])
+    case.frame(cfg, mixed(start, 3, 0.5), ops=case.registers.program(cfg, force=True) + commit_and_load())
+    for index in range(6 + TINY_FRAMES, len(case.segments)):
+        assert case.recovered(index) != 0
+    return case
+
+
 STATUS_WAIT = 20
+TINY_FRAMES = 600
 # ---------------------------------------------------------------
 # main
 # ---------------------------------------------------------------
@@ -864,6 +959,7 @@
     case_reset_apb,
     case_reset_both,
     case_reset_sweep,
+    case_recovered,
 ]
 
 
diff -ruN a/model/hru_model.py b/model/hru_model.py
--- a/model/hru_model.py	2026-12-26 07:10:39.069178995 +0000
+++ b/model/hru_model.py	2026-12-26 07:10:52.928922253 +0000
@@ -24,6 +24,8 @@
 
 ERROR_NAMES = ("sof_inside", "eol_early", "eol_missing", "eof_early", "sof_missing")
 
+RECOVERED_MAX = (1 << 24) - 1
+
 
 def make_config(**changes):
     cfg = dict(DEFAULT_CONFIG)
@@ -82,19 +84,27 @@
     return pairs
 
 
+def frame_recovered(cfg, rows):
+    """Pixels of a frame whose mode select is recover, as RECOVERED gives them."""
+    count = sum(arith.mode_select(*pixel, cfg) for row in rows for pixel in row)
+    return min(count, RECOVERED_MAX)
+
+
 # stripe controller over a stream of input beats
 
 def process_stream(cfgs, width, beats):
-    """Accepted input beats to (output pairs, error flags, frames).
+    """Accepted input beats to (output pairs, error flags, frames, recovered).
 
     A beat is (sof, eol, eof, lane0, lane1). cfgs is one setting dict or a
-    list of them, one for each frame in order. A frame that has not ended
-    when the beats run out gives the output pairs that its received rows
-    complete, without the masking of the frame end.
+    list of them, one for each frame in order. recovered holds the
+    RECOVERED count of each ended frame. A frame that has not ended when the
+    beats run out gives the output pairs that its received rows complete,
+    without the masking of the frame end, and no count.
     """
     errors = set()
     outputs = []
     frames = []
+    recovered = []
     waiting = True
     rows = []
     line = []
@@ -141,12 +151,13 @@
                 cfg = frame_config(len(frames))
                 frame = process_frame(cfg, width, rows)
                 frames.append(frame)
+                recovered.append(frame_recovered(cfg, rows))
                 outputs.extend(frame)
                 waiting = True
 
     if not waiting:
         outputs.extend(partial_frame(frame_config(len(frames)), width, rows, line))
-    return outputs, errors, frames
+    return outputs, errors, frames, recovered
 
 
 def partial_frame(cfg, width, rows, line):
@@ -230,12 +241,25 @@
     # stream errors and discard before sof
     px = (1, 2, 3, 4)
     beats = [(0, 0, 0, px, px), (1, 0, 0, px, px), (0, 0, 0, px, px), (1, 1, 1, px, px), (0, 1, 0, px, px)]
-    out, errors, _ = process_stream(make_config(), 4, beats)
+    out, errors, _, _ = process_stream(make_config(), 4, beats)
     print("stream errors: %s, %d pairs" % (sorted(errors), len(out)))
     if errors != {"sof_missing", "sof_inside", "eol_missing", "eol_early", "eof_early"} or len(out) != 4:
         print("FAIL stream errors")
         failures += 1
 
+    # recovered count of each frame, pairs before sof left out
+    cfg = make_config(recover=1, width=4, knee_start=3000)
+    hot = (100, 200, 300, 3000)
+    cold = (2999, 2999, 2999, 2999)
+    beats = [(0, 0, 0, hot, hot), (1, 0, 0, hot, cold), (0, 1, 1, cold, cold),
+             (1, 0, 0, cold, cold), (0, 1, 1, cold, hot), (1, 0, 0, hot, hot)]
+    _, _, _, counts = process_stream(cfg, 4, beats)
+    off = frame_recovered(make_config(recover=0), [[hot, hot]])
+    print("recovered counts: %s, recovery off: %d" % (counts, off))
+    if counts != [1, 1] or off != 0:
+        print("FAIL recovered counts, expected [1, 1] and 0")
+        failures += 1
+
     print("model self-check %s" % ("FAIL" if failures else "PASS"))
     return failures
 
