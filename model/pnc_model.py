import math
import os
import sys

# REGISTERS
ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_MU_SHIFT = 0x008
ADDR_EPS = 0x00C
ADDR_SYMBOL = 0x010
ADDR_HOP_SEQ = 0x014
ADDR_HOP_LINE = 0x018
ADDR_GAP_LIMIT = 0x01C
ADDR_PINC = (0x020, 0x024, 0x028, 0x02C)
ADDR_THRESH = 0x030
ADDR_LINE_MASK = (0x034, 0x038)
ID_VALUE = 0x504E4302

REGISTER_RESET = {
    ADDR_CTRL: 0x7,
    ADDR_MU_SHIFT: 6,
    ADDR_EPS: 0x400,
    ADDR_SYMBOL: 0,
    ADDR_HOP_SEQ: 0xE4,
    ADDR_HOP_LINE: 0,
    ADDR_GAP_LIMIT: 0x200,
    ADDR_PINC[0]: 0x2000,
    ADDR_PINC[1]: 0x2800,
    ADDR_PINC[2]: 0x3000,
    ADDR_PINC[3]: 0x3800,
    ADDR_THRESH: 0x1000,
    ADDR_LINE_MASK[0]: 0,
    ADDR_LINE_MASK[1]: 0,
}

REGISTER_MASK = {
    ADDR_CTRL: 0x7,
    ADDR_MU_SHIFT: 0xF,
    ADDR_EPS: 0xFFFFFF,
    ADDR_SYMBOL: 0x3,
    ADDR_HOP_SEQ: 0xFF,
    ADDR_HOP_LINE: 0xFFF,
    ADDR_GAP_LIMIT: 0xFFF,
    ADDR_PINC[0]: 0xFFFF,
    ADDR_PINC[1]: 0xFFFF,
    ADDR_PINC[2]: 0xFFFF,
    ADDR_PINC[3]: 0xFFFF,
    ADDR_THRESH: 0x1FFFFFF,
    ADDR_LINE_MASK[0]: 0xFFFFFFFF,
    ADDR_LINE_MASK[1]: 0xFFFFFFFF,
}

# SET FLAGS
FLAG_FRAME = 1 << 0
FLAG_LINE = 1 << 1
FLAG_RST_AFE = 1 << 2
FLAG_BAD_ORDER = 1 << 3
FLAG_RST_DSP_BEFORE = 1 << 4
FLAG_IDLE_BEFORE = 1 << 5
FLAG_CLEAR_BEFORE = 1 << 6
FLAG_CLEAR_HOP_BEFORE = 1 << 7
FLAG_AFE_IDLE_BEFORE = 1 << 10

# SIZES
LINES = 64
LINES_PER_PART = 16
TAPS = 32
TAPS_PER_REF = 16
HOPS = 4
HISTORY = 17
SET_CYCLES = 128
BUFFER_WORDS = 256
COUNTER_MAX = (1 << 32) - 1

# Bench waits in clk_dsp cycles, used only to decide whether an interval exceeds GAP_LIMIT.
RESET_WAIT_CYCLES = 3000 + 1000 + 13 + 1500
IDLE_WAIT_CYCLES = 2000
CLEAR_WAIT_CYCLES = 400
AFE_IDLE_CYCLES = 3000 + 2 * 5

# MASK TIMING
# In clk_dsp cycles from line 0 of a set. A mask write started at w has landed by w + COPY_CYCLES (setup,
# access and the 16 pclk cycles of the copy). The lanes take a set TAKE_CYCLES after its line 0, and the
# lines of a symbol are taken to have reached the position unit ARRIVAL_CYCLES after its last set was
# taken. The interface note bounds that only by the report write, so the figure is an allowance.
COPY_CYCLES = 48
TAKE_CYCLES = 64
ARRIVAL_CYCLES = 3 * 128

# STEP TIMING
# CTRL and SYMBOL written while a case plays apply from the first set taken after the copy lands. The take
# follows line 15 through the FIFOs and set assembly, so it is allowed TAKE_SPREAD cycles past TAKE_CYCLES,
# and a step whose landing window meets that span has no single outcome.
STEP_ADDRESSES = (ADDR_CTRL, ADDR_SYMBOL)
TAKE_SPREAD = 16


# INTEGER HELPERS
def clamp(value, low, high):
    return max(low, min(high, value))


def floor_shift(value, shift):
    return value >> shift


def sat16(value):
    return clamp(value, -(1 << 15), (1 << 15) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sign(value):
    return (value > 0) - (value < 0)


# CARRIER TABLE
def quarter_value(index):
    return math.floor(511 * math.sin(math.pi * index / 128) + 0.5)


QUARTER = [quarter_value(index) for index in range(65)]


def table_sin(angle, table=QUARTER):
    quadrant = (angle >> 6) & 3
    offset = angle & 63
    if quadrant == 0:
        return table[offset]
    if quadrant == 1:
        return table[64 - offset]
    if quadrant == 2:
        return -table[offset]
    return -table[64 - offset]


def carrier(phase, table=QUARTER):
    angle = (phase >> 8) & 0xFF
    return table_sin((angle + 64) & 0xFF, table), table_sin(angle, table)


# GAIN AND UPDATE TERM
def gain(power, eps):
    divisor = max(power + eps, 1)
    return min((1 << 32) // divisor, 65535)


def update_term(gain_value, reference, mu_shift):
    return sat16(floor_shift(gain_value * reference, mu_shift))


# LANE ARITHMETIC
def filter_output(references, taps):
    accumulator = 0
    for reference, tap in zip(references, taps):
        accumulator += reference * floor_shift(tap, 16)
    return clamp(floor_shift(accumulator + (1 << 13), 14), -2048, 2047)


def pen_estimate(estimate_i, estimate_q, cosine, sine):
    return clamp(floor_shift(estimate_i * cosine + estimate_q * sine + (1 << 8), 9), -2048, 2047)


def updated_tap(tap, error, term):
    return clamp(tap + error * term, -(1 << 31), (1 << 31) - 1)


# POSITION AND REPORT WORD
def masked_magnitudes(magnitudes, mask):
    return [0 if (mask >> line) & 1 else magnitude for line, magnitude in enumerate(magnitudes)]


def interpolate(magnitudes, mask=0):
    lines = len(magnitudes)
    values = masked_magnitudes(magnitudes, mask)
    peak = 0
    for line, value in enumerate(values):
        if value > values[peak]:
            peak = line

    # neighbours: None for a masked one, 0 off the edge
    def neighbour(line):
        if line < 0 or line >= lines:
            return 0
        if (mask >> line) & 1:
            return None
        return values[line]

    left = neighbour(peak - 1)
    right = neighbour(peak + 1)
    if left is None:
        left = 0 if right is None else right
    if right is None:
        right = left

    denominator = values[peak] - min(left, right)
    numerator = 128 * (right - left)
    fraction = 0
    if denominator != 0:
        fraction = sign(numerator) * (abs(numerator) // denominator)
    position = clamp(256 * peak + fraction, 0, 16383)
    return peak, position


# BIT takes the sign of the peak line's own dem_i, masked or not.
def report_word(dem_i, dem_q, hop, threshold, mask=0):
    magnitudes = masked_magnitudes([abs(i) + abs(q) for i, q in zip(dem_i, dem_q)], mask)
    peak, position = interpolate(magnitudes, mask)
    present = int(magnitudes[peak] >= threshold)
    bit = int(dem_i[peak] < 0)
    magnitude = min(magnitudes[peak] >> 10, 16383)
    return (present << 31) | (bit << 30) | ((hop & 3) << 28) | (position << 14) | magnitude


def decode_report(word):
    return {
        "present": (word >> 31) & 1,
        "bit": (word >> 30) & 1,
        "hop": (word >> 28) & 3,
        "pos": (word >> 14) & 0x3FFF,
        "mag": word & 0x3FFF,
    }


# CONFIGURATION
class Config:
    def __init__(self, writes=()):
        self.registers = dict(REGISTER_RESET)
        for address, data in writes:
            self.write(address, data)

    def write(self, address, data):
        if address not in REGISTER_MASK:
            raise ValueError(f"not a configuration register: 0x{address:03X}")
        self.registers[address] = data & REGISTER_MASK[address]

    @property
    def adapt_en(self):
        return self.registers[ADDR_CTRL] & 1

    @property
    def pen_en(self):
        return (self.registers[ADDR_CTRL] >> 1) & 1

    @property
    def rpt_en(self):
        return (self.registers[ADDR_CTRL] >> 2) & 1

    @property
    def mu_shift(self):
        return self.registers[ADDR_MU_SHIFT]

    @property
    def eps(self):
        return self.registers[ADDR_EPS]

    @property
    def symbol_shift(self):
        return 6 + min(self.registers[ADDR_SYMBOL], 2)

    @property
    def hop_seq(self):
        return self.registers[ADDR_HOP_SEQ]

    @property
    def hop_line(self):
        return self.registers[ADDR_HOP_LINE]

    @property
    def gap_limit(self):
        return self.registers[ADDR_GAP_LIMIT]

    def pinc(self, hop):
        return self.registers[ADDR_PINC[hop]]

    @property
    def thresh(self):
        return self.registers[ADDR_THRESH]

    @property
    def line_mask(self):
        return self.registers[ADDR_LINE_MASK[0]] | (self.registers[ADDR_LINE_MASK[1]] << 32)


# REPORT BUFFERS
class ReportBuffers:
    """The host is taken to accept every word at once, so the read side is free at every swap."""

    def __init__(self):
        self.stream = []
        self.alternates = []
        self.reset()

    def reset(self):
        self.fill = []
        self.fill_alternates = []
        self.truncated = False
        self.truncations = 0
        self.frame_drops = 0

    def write(self, word, alternate=None):
        if len(self.fill) >= BUFFER_WORDS:
            if not self.truncated:
                self.truncated = True
                self.truncations = min(self.truncations + 1, COUNTER_MAX)
            return
        self.fill.append(word)
        self.fill_alternates.append(word if alternate is None else alternate)

    def frame(self):
        if not self.fill:
            return
        self.stream.extend(self.fill)
        self.alternates.extend(self.fill_alternates)
        self.fill = []
        self.fill_alternates = []
        self.truncated = False


# HOP SCHEDULER
class HopScheduler:
    def __init__(self):
        self.reset()

    def reset(self):
        self.sequence_index = 0
        self.hop = 0
        self.line_count = None
        self.request = False

    def frame(self, hop_line):
        self.line_count = 0
        if hop_line == 0:
            self.request = True

    def line(self, hop_line):
        if self.line_count is None or self.line_count == 0xFFF:
            return
        self.line_count += 1
        if self.line_count == hop_line:
            self.request = True

    def symbol_start(self, hop_seq):
        if self.request:
            self.request = False
            self.sequence_index = (self.sequence_index + 1) & 3
            self.hop = (hop_seq >> (2 * self.sequence_index)) & 3


# WHOLE BLOCK
class Canceller:
    def __init__(self, config):
        self.config = config
        self.reports = ReportBuffers()
        self.scheduler = HopScheduler()
        self.reset_dsp()

    def reset_dsp(self):
        self.taps = [[[0] * TAPS for _ in range(LINES)] for _ in range(HOPS)]
        self.history_s = [0] * HISTORY
        self.history_c = [0] * HISTORY
        self.gain = 0
        self.errors = [0] * LINES
        self.phases = [0] * HOPS
        self.scheduler.reset()
        self.processed = 0
        self.run_length = 0
        self.previous_hop = None
        self.last_begin = None
        self.integrator_i = [0] * LINES
        self.integrator_q = [0] * LINES
        self.estimate_i = [0] * LINES
        self.estimate_q = [0] * LINES
        self.pending_reports = []
        self.reports.reset()
        self.counters = {"SETS": 0, "OVERRUNS": 0, "DISCARDS": 0}

    def clear_taps(self, hop=None):
        hops = range(HOPS) if hop is None else [hop]
        for index in hops:
            self.taps[index] = [[0] * TAPS for _ in range(LINES)]
        self.gap()

    def gap(self):
        self.run_length = 0

    def count(self, name):
        self.counters[name] = min(self.counters[name] + 1, COUNTER_MAX)

    def references(self):
        values = []
        for tap in range(TAPS):
            if tap < TAPS_PER_REF:
                values.append(self.history_s[tap])
            else:
                values.append(self.history_c[tap - TAPS_PER_REF])
        return values

    def power(self):
        return sum(self.history_s[j] ** 2 + self.history_c[j] ** 2 for j in range(TAPS_PER_REF))

    # strobes
    def line_strobe(self):
        self.scheduler.line(self.config.hop_line)

    def frame_strobe(self, written_before=None):
        self.flush_reports(written_before)
        self.scheduler.frame(self.config.hop_line)
        self.reports.frame()

    def flush_reports(self, written_before=None):
        kept = []
        for end_index, word, alternate in self.pending_reports:
            if written_before is None or end_index < written_before:
                self.reports.write(word, alternate)
            else:
                kept.append((end_index, word, alternate))
        self.pending_reports = kept

    def discard(self):
        self.count("DISCARDS")
        self.gap()

    def begin(self, time):
        if self.last_begin is not None and time - self.last_begin > self.config.gap_limit:
            self.gap()
        self.last_begin = time

    # one set through the lanes
    def process(self, samples, reference_word, index=None, masks=None):
        config = self.config
        previous_references = self.references()
        terms = [update_term(self.gain, value, config.mu_shift) for value in previous_references]

        self.history_s = [to_signed(reference_word, 12)] + self.history_s[:-1]
        self.history_c = [to_signed(reference_word >> 12, 12)] + self.history_c[:-1]
        references = self.references()
        power = self.power()

        symbol_sets = 1 << config.symbol_shift
        if self.processed % symbol_sets == 0:
            self.scheduler.symbol_start(config.hop_seq)
        hop = self.scheduler.hop

        self.run_length = min(self.run_length + 1, 31)
        update = bool(config.adapt_en) and self.run_length >= 17 and hop == self.previous_hop
        self.previous_hop = hop

        phase = self.phases[hop]
        cosine, sine = carrier(phase)
        for index_hop in range(HOPS):
            self.phases[index_hop] = (self.phases[index_hop] + config.pinc(index_hop)) & 0xFFFF

        residuals = []
        errors = []
        for line in range(LINES):
            taps = self.taps[hop][line]
            output = filter_output(references, taps)
            residual = to_signed(samples[line], 12) - output
            estimate = 0
            if config.pen_en:
                estimate = pen_estimate(self.estimate_i[line], self.estimate_q[line], cosine, sine)
            error = clamp(residual - estimate, -4096, 4095)
            if update:
                previous_error = self.errors[line]
                self.taps[hop][line] = [updated_tap(tap, previous_error, term) for tap, term in zip(taps, terms)]
            self.errors[line] = error
            self.integrator_i[line] = to_signed(self.integrator_i[line] + residual * cosine, 32)
            self.integrator_q[line] = to_signed(self.integrator_q[line] + residual * sine, 32)
            residuals.append(residual)
            errors.append(error)

        self.gain = gain(power, config.eps)
        self.processed += 1
        self.counters["SETS"] = (self.counters["SETS"] + 1) & COUNTER_MAX

        record = {
            "index": index,
            "count": self.processed - 1,
            "hop": hop,
            "phase": phase,
            "update": update,
            "symbol_shift": config.symbol_shift,
            "residuals": residuals,
            "errors": errors,
            "symbol_end": False,
        }
        if self.processed % symbol_sets == 0:
            record["symbol_end"] = True
            record["report"] = self.end_symbol(hop, index, masks)
        return record

    def end_symbol(self, hop, index, masks=None):
        shift = self.config.symbol_shift
        dem_i = [to_signed(floor_shift(value, shift), 24) for value in self.integrator_i]
        dem_q = [to_signed(floor_shift(value, shift), 24) for value in self.integrator_q]
        self.integrator_i = [0] * LINES
        self.integrator_q = [0] * LINES
        self.estimate_i = [sat16(floor_shift(value, 8)) for value in dem_i]
        self.estimate_q = [sat16(floor_shift(value, 8)) for value in dem_q]
        if masks is None:
            masks = [self.config.line_mask]
        words = [report_word(dem_i, dem_q, hop, self.config.thresh, mask) for mask in masks]
        if self.config.rpt_en:
            self.pending_reports.append((index, words[0], words[-1]))
        return {"word": words[0], "words": words, "masks": masks, "dem_i": dem_i, "dem_q": dem_q}

    def registers(self):
        return {
            "SETS": self.counters["SETS"],
            "OVERRUNS": self.counters["OVERRUNS"],
            "DISCARDS": self.counters["DISCARDS"],
            "FRAME_DROPS": self.reports.frame_drops,
            "TRUNCATIONS": self.reports.truncations,
        }


REGISTER_ORDER = ("SETS", "OVERRUNS", "DISCARDS", "FRAME_DROPS", "TRUNCATIONS")


def delivery_times(flags, spacing, afe_cycles=4):
    """clk_dsp cycle at which the bench drives line 0 of every set."""
    times = []
    time = 0
    for index, set_flags in enumerate(flags):
        if index > 0:
            time += spacing * afe_cycles
        if set_flags & FLAG_RST_DSP_BEFORE:
            time += RESET_WAIT_CYCLES
        if set_flags & FLAG_IDLE_BEFORE:
            time += IDLE_WAIT_CYCLES
        if set_flags & FLAG_AFE_IDLE_BEFORE:
            time += AFE_IDLE_CYCLES
        if set_flags & FLAG_CLEAR_BEFORE:
            time += CLEAR_WAIT_CYCLES + 512
        if set_flags & FLAG_CLEAR_HOP_BEFORE:
            time += CLEAR_WAIT_CYCLES + 128
        times.append(time)
    return times


# MASK WRITES DURING A CASE
# Each write is (set, delay, address, data): started delay clk_dsp cycles after line 0 of the set is driven.
def symbol_masks(writes, late_writes, times, index):
    """Masks that the report of a symbol ending with set index may use, oldest first.

    A write that lands before the lanes take the set is in force, one started after the lines have
    arrived is not, and each write in between adds the mask it makes as a choice.
    """
    start = times[index] + TAKE_CYCLES - COPY_CYCLES
    end = times[index] + TAKE_CYCLES + ARRIVAL_CYCLES
    timed = sorted((times[set_index] + delay, address, data) for set_index, delay, address, data in late_writes)
    config = Config(writes)
    for cycle, address, data in timed:
        if cycle < start:
            config.write(address, data)
    masks = [config.line_mask]
    for cycle, address, data in timed:
        if start <= cycle < end:
            config.write(address, data)
            if config.line_mask != masks[-1]:
                masks.append(config.line_mask)
    if len(masks) > 2:
        raise ValueError(f"set {index}: {len(masks)} masks may meet one symbol end")
    return masks


# STEPS DURING A CASE
# Steps are writes of CTRL or SYMBOL in the same form as the mask writes.
def apply_steps(config, pending, take, index):
    """Apply the steps that have landed before the take of set index, and keep the rest pending."""
    kept = []
    for cycle, address, data in pending:
        if cycle + COPY_CYCLES < take:
            config.write(address, data)
        elif cycle < take + TAKE_SPREAD:
            raise ValueError(f"set {index}: a write of 0x{address:03X} at cycle {cycle} may land at the take")
        else:
            kept.append((cycle, address, data))
    return kept


def run_choices(writes, sets, flags, spacing, afe_cycles=4, late_writes=()):
    """Run a case: sets are (samples of lines 0 to 63, reference word), flags one word per set.

    Returns the report words in stream order, the word accepted instead of each (the same word where
    the mask is decided), the final counters and a record per set.
    """
    if spacing < 16:
        raise ValueError("spacing below one set")
    if spacing * afe_cycles < SET_CYCLES:
        raise ValueError("sets offered faster than the lanes take them: overruns are not modelled")
    for _, _, address, _ in late_writes:
        if address not in ADDR_LINE_MASK and address not in STEP_ADDRESSES:
            raise ValueError(f"only the line mask, CTRL and SYMBOL are written during a case, not 0x{address:03X}")
    mask_writes = [write for write in late_writes if write[2] in ADDR_LINE_MASK]
    config = Config(writes)
    # RPT_EN acts when a report word is written, not at a take, so a step leaves it as it is.
    for _, _, address, data in late_writes:
        if address == ADDR_CTRL and (data >> 2) & 1 != config.rpt_en:
            raise ValueError("a write of CTRL while a case plays changes RPT_EN")
    block = Canceller(config)
    trace = []
    times = delivery_times(flags, spacing, afe_cycles)
    steps = sorted((times[set_index] + delay, address, data)
                   for set_index, delay, address, data in late_writes if address in STEP_ADDRESSES)
    for index, ((samples, reference_word), set_flags) in enumerate(zip(sets, flags)):
        time = times[index]

        # before the set
        if set_flags & FLAG_RST_DSP_BEFORE:
            block.frame_strobe()
            block.reset_dsp()
        if set_flags & FLAG_AFE_IDLE_BEFORE:
            # every report is written before the first strobe, and the second finds nothing filled
            block.frame_strobe()
            block.frame_strobe()
        if set_flags & FLAG_CLEAR_BEFORE:
            block.clear_taps()
        if set_flags & FLAG_CLEAR_HOP_BEFORE:
            block.clear_taps((set_flags >> 8) & 3)

        # strobes during delivery
        if set_flags & FLAG_LINE:
            block.line_strobe()
        if set_flags & FLAG_FRAME:
            block.frame_strobe(written_before=index - 1)

        if set_flags & (FLAG_RST_AFE | FLAG_BAD_ORDER):
            block.discard()
            if set_flags & FLAG_RST_AFE:
                block.gap()
            trace.append({"index": index, "lost": True, "count": block.processed})
            continue

        if block.last_begin is not None:
            interval = time - block.last_begin
            if abs(interval - config.gap_limit) <= 8:
                raise ValueError(f"set {index}: interval {interval} too close to GAP_LIMIT")
        block.begin(time)
        steps = apply_steps(config, steps, time + TAKE_CYCLES, index)
        masks = None
        if mask_writes and (block.processed + 1) % (1 << config.symbol_shift) == 0:
            masks = symbol_masks(writes, mask_writes, times, index)
        record = block.process(samples, reference_word, index, masks)
        record["lost"] = False
        trace.append(record)

    # release after the last set
    block.frame_strobe()
    registers = block.registers()
    return block.reports.stream, block.reports.alternates, registers, trace


def run(writes, sets, flags, spacing, afe_cycles=4, late_writes=()):
    stream, _, registers, trace = run_choices(writes, sets, flags, spacing, afe_cycles, late_writes)
    return stream, registers, trace


# CASE FOLDERS
def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def load_case(folder):
    meta = read_hex(f"{folder}/meta.hex")
    count, _, spacing, writes_count = meta[:4]
    writes = [(meta[4 + 2 * index], meta[5 + 2 * index]) for index in range(writes_count)]
    words = read_hex(f"{folder}/sets.hex")
    sets = []
    for index in range(count):
        block = words[65 * index:65 * (index + 1)]
        sets.append((block[:64], block[64]))
    flags = read_hex(f"{folder}/flags.hex")
    return writes, sets, flags, spacing


# masks.hex and steps.hex: the number of writes, then set, delay, address and data of each
def load_late_writes(folder):
    writes = []
    for name in ("masks.hex", "steps.hex"):
        path = f"{folder}/{name}"
        if os.path.exists(path):
            words = read_hex(path)
            writes += [tuple(words[1 + 4 * index:5 + 4 * index]) for index in range(words[0])]
    return writes


def main(arguments):
    folder = arguments[0]
    writes, sets, flags, spacing = load_case(folder)
    late_writes = load_late_writes(folder)
    stream, alternates, registers, trace = run_choices(writes, sets, flags, spacing, late_writes=late_writes)
    if "--trace" in arguments:
        for record in trace:
            if record["lost"]:
                print(f"set {record['index']:4d} lost")
                continue
            print(f"set {record['index']:4d} count {record['count']:4d} hop {record['hop']}"
                  f" phase {record['phase']:04x} update {int(record['update'])}"
                  f" res0 {record['residuals'][0]:5d} err0 {record['errors'][0]:5d}")
    for word, alternate in zip(stream, alternates):
        other = f" or {alternate:08x} {decode_report(alternate)}" if alternate != word else ""
        print(f"{word:08x} {decode_report(word)}{other}")
    print(" ".join(f"{key} {registers[key]}" for key in REGISTER_ORDER))
    expected = read_hex(f"{folder}/expect.hex")
    expected_registers = read_hex(f"{folder}/regs.hex")
    if os.path.exists(f"{folder}/either.hex"):
        same_alternates = alternates == read_hex(f"{folder}/either.hex")
    else:
        same_alternates = alternates == stream
    same = stream == expected and same_alternates and all(
        want == 0xFFFFFFFF or want == registers[key] for key, want in zip(REGISTER_ORDER, expected_registers))
    print("matches the case files" if same else "DIFFERS from the case files")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
