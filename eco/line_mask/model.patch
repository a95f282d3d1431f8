diff --git a/model/gen_cases.py b/model/gen_cases.py
index e2a0f01..d5c775f 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -19,6 +19,11 @@ ECHO_DELAY = 15
 
 PEN_WIDTH = 1.3
 PEN_PHASE = 0.4
+STUCK_PHASE = 1.1
+
+# Mask writes stepped across a symbol's line arrival: clk_dsp cycles after line 0 of the symbol's last set
+MASK_STEPS = 8
+MASK_STEP_START = 208
 CHECK = "--check" in sys.argv[1:]
 
 # Carrier steps whose table angle moves by an odd number every set, so that
@@ -108,7 +113,7 @@ def pen_schedule(writes, flags, spacing):
 
 
 # SIGNALS
-def make_signals(seed, flags, spacing, schedule, pen_amplitude, positions, echo=0.0, added_symbols=0):
+def make_signals(seed, flags, spacing, schedule, pen_amplitude, positions, echo=0.0, added_symbols=0, stuck=None):
     noise = Noise(seed)
     count = len(flags)
     times = set_times(flags, spacing)
@@ -180,6 +185,9 @@ def make_signals(seed, flags, spacing, schedule, pen_amplitude, positions, echo=
             pen = 0.0
             if abs(distance) < 3.5:
                 pen = amplitude * math.exp(-((distance / PEN_WIDTH) ** 2)) * carrier
+            # A stuck line carries a steady tone at the carrier, with no bits, so its magnitude stays large.
+            if stuck:
+                value += stuck(symbol).get(line, 0.0) * math.cos(2 * math.pi * phase / 65536 + STUCK_PHASE)
             value += pen + noise.gauss(LINE_NOISE)
             samples.append(to_word(quantize(value, f"set {index} line {line}"), 12))
             pen_line.append(pen)
@@ -237,7 +245,7 @@ def hex_lines(words, digits):
     return "".join(f"{word:0{digits}x}\n" for word in words)
 
 
-def case_files(writes, spacing, sets, flags, stream, registers):
+def case_files(writes, spacing, sets, flags, stream, registers, late_writes=(), alternates=None):
     meta = [len(sets), len(stream), spacing, len(writes)]
     for address, data in writes:
         meta += [address, data]
@@ -245,13 +253,20 @@ def case_files(writes, spacing, sets, flags, stream, registers):
     for samples, reference_word in sets:
         set_words += [f"{sample:03x}\n" for sample in samples]
         set_words.append(f"{reference_word:06x}\n")
-    return {
+    files = {
         "meta.hex": hex_lines(meta, 8),
         "sets.hex": "".join(set_words),
         "flags.hex": hex_lines(flags, 8),
         "expect.hex": hex_lines(stream, 8),
         "regs.hex": hex_lines([registers[key] for key in model.REGISTER_ORDER], 8),
     }
+    if late_writes:
+        words = [len(late_writes)]
+        for write in late_writes:
+            words += list(write)
+        files["masks.hex"] = hex_lines(words, 8)
+        files["either.hex"] = hex_lines(alternates, 8)
+    return files
 
 
 def write_case(name, files, check):
@@ -309,17 +324,18 @@ def flag_list(count, marks):
     return flags
 
 
-def build(name, seed, count, spacing, writes, marks, pen_amplitude, pen_track, signals=make_signals, **options):
+def build(name, seed, count, spacing, writes, marks, pen_amplitude, pen_track, signals=make_signals,
+          late_writes=(), **options):
     flags = flag_list(count, marks)
     schedule = pen_schedule(writes, flags, spacing)
     positions = [pen_track(index, symbol) for index, (_, _, symbol) in enumerate(schedule)]
     sets, pens, bits = signals(seed, flags, spacing, schedule, pen_amplitude, positions, **options)
-    stream, registers, trace = model.run(writes, sets, flags, spacing)
+    stream, alternates, registers, trace = model.run_choices(writes, sets, flags, spacing, late_writes=late_writes)
     config = model.Config(writes)
     symbol_sets = 1 << config.symbol_shift
     symbols = [symbol for _, _, symbol in schedule]
     power = summarize(name, trace, pens, bits, symbols, symbol_sets, positions, registers, stream)
-    write_case(name, case_files(writes, spacing, sets, flags, stream, registers), CHECK)
+    write_case(name, case_files(writes, spacing, sets, flags, stream, registers, late_writes, alternates), CHECK)
     return stream, registers, trace, power
 
 
@@ -338,6 +354,34 @@ def steady(amplitude):
     return lambda index: amplitude
 
 
+# The pen stands at one place per symbol.
+def placed(*positions):
+    return lambda index, symbol: positions[min(symbol, len(positions) - 1)]
+
+
+def stuck_lines(*segments):
+    """Amplitude of each stuck line per symbol: (first symbol, last symbol, line, amplitude) for each."""
+    return lambda symbol: {line: amplitude for first, last, line, amplitude in segments if first <= symbol <= last}
+
+
+def mask_words(lines):
+    mask = sum(1 << line for line in lines)
+    return mask & 0xFFFFFFFF, mask >> 32
+
+
+def symbol_mask_writes(masks, at_set=20):
+    """Writes that give symbol s the mask masks[s], made at set at_set of that symbol, away from both ends."""
+    writes = []
+    previous = (0, 0)
+    for symbol, lines in enumerate(masks):
+        words = mask_words(lines)
+        for register in range(2):
+            if words[register] != previous[register]:
+                writes.append((64 * symbol + at_set, 40 * register, model.ADDR_LINE_MASK[register], words[register]))
+        previous = words
+    return writes
+
+
 def main():
     frame = model.FLAG_FRAME
     line = model.FLAG_LINE
@@ -402,5 +446,45 @@ def main():
         steady(STRESS_PEN), lambda index, symbol: STRESS_LINE + 0.3, signals=stress_signals)
 
 
+    # LINE MASK
+    # A stuck line 40 wins until it is masked. The pen then stands on, beside and between masked
+    # lines at line 0, line 63 and the partition boundaries 15/16 and 31/32, every line is masked
+    # once, and line 40 alone again.
+    masks = [[], [40], [0, 40], [0, 40], [63, 40], [63, 40], [15, 17, 40], [32, 40], [32, 40], range(64), [40]]
+    stream, _, _, _ = build(
+        "mask", 17, 64 * len(masks), 32, [], [],
+        steady(300.0), placed(20.2, 20.2, 0.0, 1.2, 63.0, 61.8, 16.0, 31.2, 32.0, 44.3, 44.3),
+        late_writes=symbol_mask_writes(masks), stuck=stuck_lines((0, 10, 40, 1000.0)))
+    peaks = [model.decode_report(word)["pos"] >> 8 for word in stream]
+    assert peaks == [40, 20, 1, 1, 62, 62, 16, 31, 33, 0, 44], peaks
+    assert stream[9] & 0xBFFF_FFFF == 0, f"{stream[9]:08x}"
+
+    # Mask moved from line 31 to 32 with the new bit first, across the end of symbol 1. A clk_dsp
+    # reset cuts symbol 3 halfway with the pen on line 31, after which the copy must be sent again
+    # and the integrators start from 0. From symbol 4 on, LINE_MASK0 changes between line 1 and
+    # line 30 (both stuck) at the end of every symbol, each write 8 cycles later than the one
+    # before. Line 1 arrives ahead of line 30 both in its partition and over the block, so a report
+    # that mixes the masks in arrival order shows the pen or line 1 where the whole masks show line
+    # 30 and line 1 in turn.
+    first, second = mask_words([1])[0], mask_words([30])[0]
+    restart = 224
+    late = [(64 + 61, 0, model.ADDR_LINE_MASK[1], 1), (128 + 4, 0, model.ADDR_LINE_MASK[0], 0),
+            (restart + 20, 0, model.ADDR_LINE_MASK[0], first)]
+    for step in range(MASK_STEPS):
+        late.append((restart + 64 * (1 + step) + 63, MASK_STEP_START + 8 * step, model.ADDR_LINE_MASK[0],
+                     second if step % 2 == 0 else first))
+    last = 5 + MASK_STEPS
+    stream, _, trace, _ = build(
+        "maskstep", 18, restart + 64 * (2 + MASK_STEPS), 32, [(model.ADDR_LINE_MASK[0], 1 << 31)],
+        [(restart, model.FLAG_RST_DSP_BEFORE)],
+        steady(300.0), placed(31.2, 31.2, 31.2, 31.2, 23.2),
+        late_writes=late, stuck=stuck_lines((0, last, 32, 800.0), (4, last, 1, 900.0), (4, last, 30, 700.0)))
+    peaks = [model.decode_report(word)["pos"] >> 8 for word in stream]
+    assert peaks[:4] == [32, 30, 31, 30], peaks
+    reports = [record["report"]["words"] for record in trace if record.get("symbol_end")]
+    choices = [index for index, words in enumerate(reports) if len(set(words)) > 1]
+    assert choices == list(range(4, 4 + MASK_STEPS)), choices
+
+
 if __name__ == "__main__":
     main()
diff --git a/model/pnc_model.py b/model/pnc_model.py
index 524bf85..6aee20d 100644
--- a/model/pnc_model.py
+++ b/model/pnc_model.py
@@ -1,6 +1,9 @@
 import math
+import os
+import sys
 
 # REGISTERS
+ADDR_ID = 0x000
 ADDR_CTRL = 0x004
 ADDR_MU_SHIFT = 0x008
 ADDR_EPS = 0x00C
@@ -10,6 +13,8 @@ ADDR_HOP_LINE = 0x018
 ADDR_GAP_LIMIT = 0x01C
 ADDR_PINC = (0x020, 0x024, 0x028, 0x02C)
 ADDR_THRESH = 0x030
+ADDR_LINE_MASK = (0x034, 0x038)
+ID_VALUE = 0x504E4302
 
 REGISTER_RESET = {
     ADDR_CTRL: 0x7,
@@ -24,6 +29,8 @@ REGISTER_RESET = {
     ADDR_PINC[2]: 0x3000,
     ADDR_PINC[3]: 0x3800,
     ADDR_THRESH: 0x1000,
+    ADDR_LINE_MASK[0]: 0,
+    ADDR_LINE_MASK[1]: 0,
 }
 
 REGISTER_MASK = {
@@ -39,6 +46,8 @@ REGISTER_MASK = {
     ADDR_PINC[2]: 0xFFFF,
     ADDR_PINC[3]: 0xFFFF,
     ADDR_THRESH: 0x1FFFFFF,
+    ADDR_LINE_MASK[0]: 0xFFFFFFFF,
+    ADDR_LINE_MASK[1]: 0xFFFFFFFF,
 }
 
 # SET FLAGS
@@ -69,6 +78,15 @@ IDLE_WAIT_CYCLES = 2000
 CLEAR_WAIT_CYCLES = 400
 AFE_IDLE_CYCLES = 3000 + 2 * 5
 
+# MASK TIMING
+# In clk_dsp cycles from line 0 of a set. A mask write started at w has landed by w + COPY_CYCLES (setup,
+# access and the 16 pclk cycles of the copy). The lanes take a set TAKE_CYCLES after its line 0, and the
+# lines of a symbol are taken to have reached the position unit ARRIVAL_CYCLES after its last set was
+# taken. The interface note bounds that only by the report write, so the figure is an allowance.
+COPY_CYCLES = 48
+TAKE_CYCLES = 64
+ARRIVAL_CYCLES = 3 * 128
+
 
 # INTEGER HELPERS
 def clamp(value, low, high):
@@ -146,14 +164,34 @@ def updated_tap(tap, error, term):
 
 
 # POSITION AND REPORT WORD
-def interpolate(magnitudes):
+def masked_magnitudes(magnitudes, mask):
+    return [0 if (mask >> line) & 1 else magnitude for line, magnitude in enumerate(magnitudes)]
+
+
+def interpolate(magnitudes, mask=0):
+    lines = len(magnitudes)
+    values = masked_magnitudes(magnitudes, mask)
     peak = 0
-    for line, magnitude in enumerate(magnitudes):
-        if magnitude > magnitudes[peak]:
+    for line, value in enumerate(values):
+        if value > values[peak]:
             peak = line
-    left = magnitudes[peak - 1] if peak > 0 else 0
-    right = magnitudes[peak + 1] if peak < len(magnitudes) - 1 else 0
-    denominator = magnitudes[peak] - min(left, right)
+
+    # neighbours: None for a masked one, 0 off the edge
+    def neighbour(line):
+        if line < 0 or line >= lines:
+            return 0
+        if (mask >> line) & 1:
+            return None
+        return values[line]
+
+    left = neighbour(peak - 1)
+    right = neighbour(peak + 1)
+    if left is None:
+        left = 0 if right is None else right
+    if right is None:
+        right = left
+
+    denominator = values[peak] - min(left, right)
     numerator = 128 * (right - left)
     fraction = 0
     if denominator != 0:
@@ -162,9 +200,10 @@ def interpolate(magnitudes):
     return peak, position
 
 
-def report_word(dem_i, dem_q, hop, threshold):
-    magnitudes = [abs(i) + abs(q) for i, q in zip(dem_i, dem_q)]
-    peak, position = interpolate(magnitudes)
+# BIT takes the sign of the peak line's own dem_i, masked or not.
+def report_word(dem_i, dem_q, hop, threshold, mask=0):
+    magnitudes = masked_magnitudes([abs(i) + abs(q) for i, q in zip(dem_i, dem_q)], mask)
+    peak, position = interpolate(magnitudes, mask)
     present = int(magnitudes[peak] >= threshold)
     bit = int(dem_i[peak] < 0)
     magnitude = min(magnitudes[peak] >> 10, 16383)
@@ -236,6 +275,10 @@ class Config:
     def thresh(self):
         return self.registers[ADDR_THRESH]
 
+    @property
+    def line_mask(self):
+        return self.registers[ADDR_LINE_MASK[0]] | (self.registers[ADDR_LINE_MASK[1]] << 32)
+
 
 # REPORT BUFFERS
 class ReportBuffers:
@@ -243,27 +286,32 @@ class ReportBuffers:
 
     def __init__(self):
         self.stream = []
+        self.alternates = []
         self.reset()
 
     def reset(self):
         self.fill = []
+        self.fill_alternates = []
         self.truncated = False
         self.truncations = 0
         self.frame_drops = 0
 
-    def write(self, word):
+    def write(self, word, alternate=None):
         if len(self.fill) >= BUFFER_WORDS:
             if not self.truncated:
                 self.truncated = True
                 self.truncations = min(self.truncations + 1, COUNTER_MAX)
             return
         self.fill.append(word)
+        self.fill_alternates.append(word if alternate is None else alternate)
 
     def frame(self):
         if not self.fill:
             return
         self.stream.extend(self.fill)
+        self.alternates.extend(self.fill_alternates)
         self.fill = []
+        self.fill_alternates = []
         self.truncated = False
 
 
@@ -360,11 +408,11 @@ class Canceller:
 
     def flush_reports(self, written_before=None):
         kept = []
-        for end_index, word in self.pending_reports:
+        for end_index, word, alternate in self.pending_reports:
             if written_before is None or end_index < written_before:
-                self.reports.write(word)
+                self.reports.write(word, alternate)
             else:
-                kept.append((end_index, word))
+                kept.append((end_index, word, alternate))
         self.pending_reports = kept
 
     def discard(self):
@@ -377,7 +425,7 @@ class Canceller:
         self.last_begin = time
 
     # one set through the lanes
-    def process(self, samples, reference_word, index=None):
+    def process(self, samples, reference_word, index=None, masks=None):
         config = self.config
         previous_references = self.references()
         terms = [update_term(self.gain, value, config.mu_shift) for value in previous_references]
@@ -436,10 +484,10 @@ class Canceller:
         }
         if self.processed % symbol_sets == 0:
             record["symbol_end"] = True
-            record["report"] = self.end_symbol(hop, index)
+            record["report"] = self.end_symbol(hop, index, masks)
         return record
 
-    def end_symbol(self, hop, index):
+    def end_symbol(self, hop, index, masks=None):
         shift = self.config.symbol_shift
         dem_i = [to_signed(floor_shift(value, shift), 24) for value in self.integrator_i]
         dem_q = [to_signed(floor_shift(value, shift), 24) for value in self.integrator_q]
@@ -447,10 +495,12 @@ class Canceller:
         self.integrator_q = [0] * LINES
         self.estimate_i = [sat16(floor_shift(value, 8)) for value in dem_i]
         self.estimate_q = [sat16(floor_shift(value, 8)) for value in dem_q]
-        word = report_word(dem_i, dem_q, hop, self.config.thresh)
+        if masks is None:
+            masks = [self.config.line_mask]
+        words = [report_word(dem_i, dem_q, hop, self.config.thresh, mask) for mask in masks]
         if self.config.rpt_en:
-            self.pending_reports.append((index, word))
-        return {"word": word, "dem_i": dem_i, "dem_q": dem_q}
+            self.pending_reports.append((index, words[0], words[-1]))
+        return {"word": words[0], "words": words, "masks": masks, "dem_i": dem_i, "dem_q": dem_q}
 
     def registers(self):
         return {
@@ -465,41 +515,85 @@ class Canceller:
 REGISTER_ORDER = ("SETS", "OVERRUNS", "DISCARDS", "FRAME_DROPS", "TRUNCATIONS")
 
 
-def run(writes, sets, flags, spacing, afe_cycles=4):
+def delivery_times(flags, spacing, afe_cycles=4):
+    """clk_dsp cycle at which the bench drives line 0 of every set."""
+    times = []
+    time = 0
+    for index, set_flags in enumerate(flags):
+        if index > 0:
+            time += spacing * afe_cycles
+        if set_flags & FLAG_RST_DSP_BEFORE:
+            time += RESET_WAIT_CYCLES
+        if set_flags & FLAG_IDLE_BEFORE:
+            time += IDLE_WAIT_CYCLES
+        if set_flags & FLAG_AFE_IDLE_BEFORE:
+            time += AFE_IDLE_CYCLES
+        if set_flags & FLAG_CLEAR_BEFORE:
+            time += CLEAR_WAIT_CYCLES + 512
+        if set_flags & FLAG_CLEAR_HOP_BEFORE:
+            time += CLEAR_WAIT_CYCLES + 128
+        times.append(time)
+    return times
+
+
+# MASK WRITES DURING A CASE
+# Each write is (set, delay, address, data): started delay clk_dsp cycles after line 0 of the set is driven.
+def symbol_masks(writes, late_writes, times, index):
+    """Masks that the report of a symbol ending with set index may use, oldest first.
+
+    A write that lands before the lanes take the set is in force, one started after the lines have
+    arrived is not, and each write in between adds the mask it makes as a choice.
+    """
+    start = times[index] + TAKE_CYCLES - COPY_CYCLES
+    end = times[index] + TAKE_CYCLES + ARRIVAL_CYCLES
+    timed = sorted((times[set_index] + delay, address, data) for set_index, delay, address, data in late_writes)
+    config = Config(writes)
+    for cycle, address, data in timed:
+        if cycle < start:
+            config.write(address, data)
+    masks = [config.line_mask]
+    for cycle, address, data in timed:
+        if start <= cycle < end:
+            config.write(address, data)
+            if config.line_mask != masks[-1]:
+                masks.append(config.line_mask)
+    if len(masks) > 2:
+        raise ValueError(f"set {index}: {len(masks)} masks may meet one symbol end")
+    return masks
+
+
+def run_choices(writes, sets, flags, spacing, afe_cycles=4, late_writes=()):
     """Run a case: sets are (samples of lines 0 to 63, reference word), flags one word per set.
 
-    Returns the report words in stream order, the final counters and a record per set.
+    Returns the report words in stream order, the word accepted instead of each (the same word where
+    the mask is decided), the final counters and a record per set.
     """
     if spacing < 16:
         raise ValueError("spacing below one set")
     if spacing * afe_cycles < SET_CYCLES:
         raise ValueError("sets offered faster than the lanes take them: overruns are not modelled")
+    for _, _, address, _ in late_writes:
+        if address not in ADDR_LINE_MASK:
+            raise ValueError(f"only the line mask is written during a case, not 0x{address:03X}")
     config = Config(writes)
     block = Canceller(config)
     trace = []
-    time = 0
+    times = delivery_times(flags, spacing, afe_cycles)
     for index, ((samples, reference_word), set_flags) in enumerate(zip(sets, flags)):
-        if index > 0:
-            time += spacing * afe_cycles
+        time = times[index]
 
         # before the set
         if set_flags & FLAG_RST_DSP_BEFORE:
             block.frame_strobe()
             block.reset_dsp()
-            time += RESET_WAIT_CYCLES
-        if set_flags & FLAG_IDLE_BEFORE:
-            time += IDLE_WAIT_CYCLES
         if set_flags & FLAG_AFE_IDLE_BEFORE:
             # every report is written before the first strobe, and the second finds nothing filled
             block.frame_strobe()
             block.frame_strobe()
-            time += AFE_IDLE_CYCLES
         if set_flags & FLAG_CLEAR_BEFORE:
             block.clear_taps()
-            time += CLEAR_WAIT_CYCLES + 512
         if set_flags & FLAG_CLEAR_HOP_BEFORE:
             block.clear_taps((set_flags >> 8) & 3)
-            time += CLEAR_WAIT_CYCLES + 128
 
         # strobes during delivery
         if set_flags & FLAG_LINE:
@@ -519,14 +613,22 @@ def run(writes, sets, flags, spacing, afe_cycles=4):
             if abs(interval - config.gap_limit) <= 8:
                 raise ValueError(f"set {index}: interval {interval} too close to GAP_LIMIT")
         block.begin(time)
-        record = block.process(samples, reference_word, index)
+        masks = None
+        if late_writes and (block.processed + 1) % (1 << config.symbol_shift) == 0:
+            masks = symbol_masks(writes, late_writes, times, index)
+        record = block.process(samples, reference_word, index, masks)
         record["lost"] = False
         trace.append(record)
 
     # release after the last set
     block.frame_strobe()
     registers = block.registers()
-    return block.reports.stream, registers, trace
+    return block.reports.stream, block.reports.alternates, registers, trace
+
+
+def run(writes, sets, flags, spacing, afe_cycles=4, late_writes=()):
+    stream, _, registers, trace = run_choices(writes, sets, flags, spacing, afe_cycles, late_writes)
+    return stream, registers, trace
 
 
 # CASE FOLDERS
@@ -548,10 +650,20 @@ def load_case(folder):
     return writes, sets, flags, spacing
 
 
+# masks.hex: the number of writes, then set, delay, address and data of each
+def load_late_writes(folder):
+    path = f"{folder}/masks.hex"
+    if not os.path.exists(path):
+        return []
+    words = read_hex(path)
+    return [tuple(words[1 + 4 * index:5 + 4 * index]) for index in range(words[0])]
+
+
 def main(arguments):
     folder = arguments[0]
     writes, sets, flags, spacing = load_case(folder)
-    stream, registers, trace = run(writes, sets, flags, spacing)
+    late_writes = load_late_writes(folder)
+    stream, alternates, registers, trace = run_choices(writes, sets, flags, spacing, late_writes=late_writes)
     if "--trace" in arguments:
         for record in trace:
             if record["lost"]:
@@ -560,18 +672,21 @@ def main(arguments):
             print(f"set {record['index']:4d} count {record['count']:4d} hop {record['hop']}"
                   f" phase {record['phase']:04x} update {int(record['update'])}"
                   f" res0 {record['residuals'][0]:5d} err0 {record['errors'][0]:5d}")
-    for word in stream:
-        print(f"{word:08x} {decode_report(word)}")
+    for word, alternate in zip(stream, alternates):
+        other = f" or {alternate:08x} {decode_report(alternate)}" if alternate != word else ""
+        print(f"{word:08x} {decode_report(word)}{other}")
     print(" ".join(f"{key} {registers[key]}" for key in REGISTER_ORDER))
     expected = read_hex(f"{folder}/expect.hex")
     expected_registers = read_hex(f"{folder}/regs.hex")
-    same = stream == expected and all(
+    if os.path.exists(f"{folder}/either.hex"):
+        same_alternates = alternates == read_hex(f"{folder}/either.hex")
+    else:
+        same_alternates = alternates == stream
+    same = stream == expected and same_alternates and all(
         want == 0xFFFFFFFF or want == registers[key] for key, want in zip(REGISTER_ORDER, expected_registers))
     print("matches the case files" if same else "DIFFERS from the case files")
     return 0 if same else 1
 
 
 if __name__ == "__main__":
-    import sys
-
     sys.exit(main(sys.argv[1:]))
diff --git a/model/test_model.py b/model/test_model.py
index f2e82e8..5d7f32a 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -161,6 +161,129 @@ def test_idle_front_end():
     assert registers["FRAME_DROPS"] == 0
 
 
+# LINE MASK
+def line_magnitudes(values):
+    magnitudes = [0] * 64
+    for line, value in values.items():
+        magnitudes[line] = value
+    return magnitudes
+
+
+def mask_of(*lines):
+    return sum(1 << line for line in lines)
+
+
+def test_mask_registers():
+    config = model.Config()
+    assert model.ID_VALUE == 0x504E4302
+    assert config.line_mask == 0
+    config.write(model.ADDR_LINE_MASK[0], 0x8000_0001)
+    config.write(model.ADDR_LINE_MASK[1], 0xFFFF_FFFF)
+    assert config.registers[model.ADDR_LINE_MASK[0]] == 0x8000_0001
+    assert config.line_mask == 0xFFFF_FFFF_8000_0001
+    assert config.line_mask >> 32 & 1 and config.line_mask >> 31 & 1 and not config.line_mask >> 30 & 1
+
+
+def test_stuck_line_masked():
+    # m40 stuck at 900000, pen on 20: num = 128 x 3000, den = 9000 - 3000, frac 64
+    magnitudes = line_magnitudes({19: 3000, 20: 9000, 21: 6000, 40: 900000})
+    assert model.interpolate(magnitudes) == (40, 10240)
+    assert model.interpolate(magnitudes, mask_of(40)) == (20, 5184)
+    word = model.report_word(magnitudes, [0] * 64, 1, 0x1000, mask_of(40))
+    assert model.decode_report(word) == {"present": 1, "bit": 0, "hop": 1, "pos": 5184, "mag": 8}
+
+
+def test_pen_beside_masked_line():
+    # Line 32 masked, pen on 31. A masked neighbour read as 0 would give frac -76 (30.70 lines).
+    magnitudes = line_magnitudes({30: 6000, 31: 10000, 32: 8000})
+    assert model.interpolate(magnitudes, mask_of(32)) == (31, 7936)
+    assert model.interpolate(magnitudes) == (31, 7936 + 128 * 2000 // 4000)
+
+
+def test_pen_on_masked_line():
+    # The peak moves to line 31 and frac is 0 toward 32, where 0 for line 32 would give frac -27
+    magnitudes = line_magnitudes({30: 1500, 31: 7000, 32: 10000, 33: 6000, 34: 1000})
+    assert model.interpolate(magnitudes, mask_of(32)) == (31, 7936)
+    word = model.report_word(magnitudes, [0] * 64, 0, 0x1000, mask_of(32))
+    assert model.decode_report(word)["mag"] == 7000 >> 10
+
+
+def test_pen_between_masked_lines():
+    # Both neighbours masked: num = 0 and den = m16
+    magnitudes = line_magnitudes({15: 5000, 16: 9000, 17: 4000})
+    assert model.interpolate(magnitudes, mask_of(15, 17)) == (16, 4096)
+    assert model.interpolate(magnitudes, mask_of(15)) == (16, 4096)
+    # 17 alone masked takes line 15's value
+    assert model.interpolate(magnitudes, mask_of(17)) == (16, 4096)
+
+
+def test_mask_at_line_0():
+    magnitudes = line_magnitudes({0: 9000, 1: 5000, 2: 1000})
+    assert model.interpolate(magnitudes, mask_of(0)) == (1, 256)
+    magnitudes = line_magnitudes({0: 5000, 1: 9000, 2: 3000})
+    assert model.interpolate(magnitudes, mask_of(0)) == (1, 256)
+    # off the edge on the left, masked on the right
+    magnitudes = line_magnitudes({0: 9000, 1: 5000})
+    assert model.interpolate(magnitudes, mask_of(1)) == (0, 0)
+
+
+def test_mask_at_line_63():
+    magnitudes = line_magnitudes({61: 2000, 62: 5000, 63: 9000})
+    assert model.interpolate(magnitudes, mask_of(63)) == (62, 15872)
+    magnitudes = line_magnitudes({62: 5000, 63: 9000})
+    assert model.interpolate(magnitudes, mask_of(62)) == (63, 16128)
+
+
+def test_every_line_masked():
+    # peak at line 0 with m = 0; BIT still takes line 0's own dem_i
+    dem_i = [-50000] * 64
+    dem_q = [20000] * 64
+    word = model.report_word(dem_i, dem_q, 3, 0x1000, (1 << 64) - 1)
+    assert word == 0x7000_0000
+    assert model.decode_report(word) == {"present": 0, "bit": 1, "hop": 3, "pos": 0, "mag": 0}
+
+
+def test_masked_ties_keep_lowest_line():
+    magnitudes = [7000] * 64
+    assert model.interpolate(magnitudes, mask_of(*range(10))) == (10, 2560)
+
+
+def test_mask_timing():
+    # line 0 of set n at 128 n; the symbol ending with set 63 is decided outside 8080 to 8511
+    times = [128 * index for index in range(128)]
+    old = [(model.ADDR_LINE_MASK[0], 1)]
+    assert model.symbol_masks(old, [(63, 15, model.ADDR_LINE_MASK[0], 2)], times, 63) == [2]
+    assert model.symbol_masks(old, [(63, 16, model.ADDR_LINE_MASK[0], 2)], times, 63) == [1, 2]
+    assert model.symbol_masks(old, [(63, 447, model.ADDR_LINE_MASK[0], 2)], times, 63) == [1, 2]
+    assert model.symbol_masks(old, [(63, 448, model.ADDR_LINE_MASK[0], 2)], times, 63) == [1]
+
+
+def test_mask_move_order():
+    # Moving the mask from line 31 to 32 across the symbol end at set 63: new bit first keeps
+    # one of the two lines masked, the other order can leave neither masked.
+    times = [128 * index for index in range(128)]
+    start = [(model.ADDR_LINE_MASK[0], 1 << 31)]
+    ordered = [(62, 0, model.ADDR_LINE_MASK[1], 1), (63, 100, model.ADDR_LINE_MASK[0], 0)]
+    reversed_order = [(62, 0, model.ADDR_LINE_MASK[0], 0), (63, 100, model.ADDR_LINE_MASK[1], 1)]
+    assert model.symbol_masks(start, ordered, times, 63) == [mask_of(31, 32), mask_of(32)]
+    assert model.symbol_masks(start, reversed_order, times, 63) == [0, mask_of(32)]
+
+
+def test_mask_choices_in_run():
+    writes = [(model.ADDR_LINE_MASK[1], 1)]
+    late = [(63, 100, model.ADDR_LINE_MASK[1], 2), (100, 0, model.ADDR_LINE_MASK[1], 4)]
+    silent = [([0] * 64, 0)] * 128
+    stream, alternates, _, trace = model.run_choices(writes, silent, [0] * 128, 32, late_writes=late)
+    assert trace[63]["report"]["masks"] == [1 << 32, 2 << 32]
+    assert trace[127]["report"]["masks"] == [4 << 32]
+    assert len(stream) == len(alternates) == 2
+    try:
+        model.run_choices([], silent, [0] * 128, 32, late_writes=[(1, 0, model.ADDR_THRESH, 0)])
+    except ValueError:
+        return
+    raise AssertionError("a write other than the mask was taken during a case")
+
+
 if __name__ == "__main__":
     tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
     failed = 0
