import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pnc_model as model  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# Display noise tones in cycles per set, kept clear of the four carriers (0.125 to 0.219).
TONES = (0.0113, 0.0469, 0.0938, 0.1406, 0.2344, 0.2813, 0.3301)
REFERENCE_NOISE = 3.0
REFERENCE_PEAK = 1800.0
LINE_NOISE = 4.0
COUPLING_TAPS = 4
ECHO_DELAY = 15

PEN_WIDTH = 1.3
PEN_PHASE = 0.4
STUCK_PHASE = 1.1

# Mask writes stepped across a symbol's line arrival: clk_dsp cycles after line 0 of the symbol's last set
MASK_STEPS = 8
MASK_STEP_START = 208

# CTRL and SYMBOL writes 30 to 58 cycles after the take of their set, in clk_dsp cycles after its line 0
STEP_DELAYS = tuple(range(model.TAKE_CYCLES + 30, model.TAKE_CYCLES + 59, 4))
STEP_PEN = 1500.0
# Every bit unlike PINC2's reset value 0x3000, at nearly its carrier frequency with the phase running backwards
STEP_PINC2 = 0xCFFF

CHECK = "--check" in sys.argv[1:]

# Carrier steps whose table angle moves by an odd number every set, so that
# 64 sets of one hop address every entry of the quarter table.
ODD_STEPS = (0x2100, 0x2900, 0x3100, 0x3700)
# PINC2 bits that the hop case must show stuck at 0
PINC2_HIGH_BITS = (12, 13)

# Saturation case: full-scale pen square wave, and a reference pattern with
# period 16 whose power is 65538. With EPS = 0 and MU_SHIFT = 1 that gives
# g = 65534 and gx = -32767, one step inside the lower limit.
STRESS_PEN = 1900.0
STRESS_LINE = 5
STRESS_OFFSET = 1800
STRESS_PATTERN = ((-1, 256), (0, 1))
STRESS_TONE = 0.0469


class Noise:
    def __init__(self, seed):
        self.rng = random.Random(seed)

    def uniform(self, low, high):
        return low + (high - low) * self.rng.random()

    def gauss(self, sigma):
        radius = math.sqrt(-2.0 * math.log(1.0 - self.rng.random()))
        return sigma * radius * math.cos(2.0 * math.pi * self.rng.random())

    def bit(self):
        return 1 if self.rng.random() < 0.5 else -1


def to_word(value, bits):
    return value & ((1 << bits) - 1)


def quantize(value, what):
    sample = int(math.floor(value + 0.5))
    if not -2048 <= sample <= 2047:
        raise ValueError(f"{what} out of 12-bit range: {sample}")
    return sample


# TIMING OF DELIVERED SETS
def set_times(flags, spacing):
    times = []
    time = 0
    for index, set_flags in enumerate(flags):
        if index > 0:
            time += spacing * 4
        if set_flags & model.FLAG_RST_DSP_BEFORE:
            time += model.RESET_WAIT_CYCLES
        if set_flags & model.FLAG_IDLE_BEFORE:
            time += model.IDLE_WAIT_CYCLES
        if set_flags & model.FLAG_AFE_IDLE_BEFORE:
            time += model.AFE_IDLE_CYCLES
        if set_flags & model.FLAG_CLEAR_BEFORE:
            time += model.CLEAR_WAIT_CYCLES + 512
        if set_flags & model.FLAG_CLEAR_HOP_BEFORE:
            time += model.CLEAR_WAIT_CYCLES + 128
        times.append(time / (spacing * 4))
    return times


# CARRIER SEEN BY THE PEN
def pen_schedule(writes, flags, spacing, late_writes=()):
    """Hop, carrier phase and symbol of every delivered set, from a run on silent inputs.

    Symbols are numbered in delivery order, so the count goes on after a reset. A symbol is known by
    its length and its number at that length, since SYMBOL may change while a case plays.
    """
    silent = [([0] * model.LINES, 0)] * len(flags)
    _, _, trace = model.run(writes, silent, flags, spacing, late_writes=late_writes)
    config = model.Config(writes)
    schedule = []
    hop, phase, symbol, current = 0, 0, 0, (config.symbol_shift, 0)
    for record in trace:
        if record["lost"]:
            phase = (phase + config.pinc(hop)) & 0xFFFF
        else:
            hop = record["hop"]
            phase = record["phase"]
            shift = record["symbol_shift"]
            number = (shift, record["count"] >> shift)
            if number != current:
                symbol += 1
                current = number
        schedule.append((hop, phase, symbol))
    return schedule


# SIGNALS
def make_signals(seed, flags, spacing, schedule, pen_amplitude, positions, echo=0.0, added_symbols=0, stuck=None):
    noise = Noise(seed)
    count = len(flags)
    times = set_times(flags, spacing)

    source_amplitude = [(noise.uniform(300, 520), noise.uniform(150, 420)) for _ in TONES]
    source_amplitude[0] = (160.0, 90.0)
    source_phase = [(noise.uniform(0, 2 * math.pi), noise.uniform(0, 2 * math.pi)) for _ in TONES]

    coupling = []
    for line in range(model.LINES):
        scale = noise.uniform(0.12, 0.3)
        source = [noise.uniform(-1, 1) * scale for _ in range(COUPLING_TAPS)]
        common = [noise.uniform(-1, 1) * scale for _ in range(COUPLING_TAPS)]
        coupling.append((source, common))

    # The echo reaches every line ECHO_DELAY sets late, so that the last tap of
    # each reference is trained to a weight of its own.
    echoes = []
    if echo:
        echoes = [(noise.bit() * noise.uniform(0.6, 1.0) * echo, noise.bit() * noise.uniform(0.6, 1.0) * echo)
                  for _ in range(model.LINES)]

    clean_source = []
    clean_common = []
    for time in times:
        value_source = 0.0
        value_common = 0.0
        for tone, (amplitude_s, amplitude_c), (phase_s, phase_c) in zip(TONES, source_amplitude, source_phase):
            angle = 2 * math.pi * tone * time
            value_source += amplitude_s * math.cos(angle + phase_s)
            value_common += amplitude_c * math.cos(angle + phase_c)
        clean_source.append(value_source)
        clean_common.append(value_common)
    for clean in (clean_source, clean_common):
        scale = min(1.0, REFERENCE_PEAK / max(abs(value) for value in clean))
        clean[:] = [value * scale for value in clean]

    # Symbols appended to a case draw their bits after the samples of the
    # sets before them, so that the earlier stimulus stays as it was.
    symbols = max(entry[2] for entry in schedule) + 1
    bits = [noise.bit() for _ in range(symbols - added_symbols)]

    sets = []
    pens = []
    for index in range(count):
        reference_s = quantize(clean_source[index] + noise.gauss(REFERENCE_NOISE), "reference")
        reference_c = quantize(clean_common[index] + noise.gauss(REFERENCE_NOISE), "reference")
        reference_word = (to_word(reference_c, 12) << 12) | to_word(reference_s, 12)

        hop, phase, symbol = schedule[index]
        while symbol >= len(bits):
            bits.append(noise.bit())
        amplitude = pen_amplitude(index)
        position = positions[index]
        carrier = math.cos(2 * math.pi * phase / 65536 + PEN_PHASE) * bits[symbol]

        samples = []
        pen_line = []
        for line in range(model.LINES):
            source, common = coupling[line]
            value = 0.0
            for tap in range(COUPLING_TAPS):
                if index - tap >= 0:
                    value += source[tap] * clean_source[index - tap] + common[tap] * clean_common[index - tap]
            if echoes and index >= ECHO_DELAY:
                echo_source, echo_common = echoes[line]
                value += echo_source * clean_source[index - ECHO_DELAY] + echo_common * clean_common[index - ECHO_DELAY]
            distance = line - position
            pen = 0.0
            if abs(distance) < 3.5:
                pen = amplitude * math.exp(-((distance / PEN_WIDTH) ** 2)) * carrier
            # A stuck line carries a steady tone at the carrier, with no bits, so its magnitude stays large.
            if stuck:
                value += stuck(symbol).get(line, 0.0) * math.cos(2 * math.pi * phase / 65536 + STUCK_PHASE)
            value += pen + noise.gauss(LINE_NOISE)
            samples.append(to_word(quantize(value, f"set {index} line {line}"), 12))
            pen_line.append(pen)
        sets.append((samples, reference_word))
        pens.append(pen_line)
    return sets, pens, bits


# SATURATION SIGNALS
# One symbol per segment. The last one has no pen, so that its report
# follows small differences in the saturated taps.
def stress_signals(seed, flags, spacing, schedule, pen_amplitude, positions):
    noise = Noise(seed)
    bits = [1, 1, -1, 1, -1, 1]
    sets = []
    pens = []
    segment_start = {}
    for index, (_, phase, symbol) in enumerate(schedule):
        segment = min(symbol, len(bits) - 1)
        offset = index - segment_start.setdefault(segment, index)
        if segment == 0:
            source, common = 0, 0
        elif segment == 1:
            source, common = dict(enumerate(STRESS_PATTERN)).get(offset % 16, (0, 0))
        elif segment == 3:
            source, common = -1, 1
        else:
            angle = 2 * math.pi * STRESS_TONE * index
            source = quantize(1500 * math.cos(angle) + noise.gauss(40), "reference")
            common = quantize(1200 * math.cos(1.7 * angle + 1.0) + noise.gauss(40), "reference")
        reference_word = (to_word(common, 12) << 12) | to_word(source, 12)

        square = 1.0 if math.cos(2 * math.pi * phase / 65536 + PEN_PHASE) >= 0 else -1.0
        samples = []
        pen_line = []
        for line in range(model.LINES):
            distance = line - positions[index]
            pen = 0.0
            if 0 < segment < 3 and abs(distance) < 1.5:
                pen = pen_amplitude(index) * math.exp(-((distance / PEN_WIDTH) ** 2)) * square * bits[segment]
            value = pen
            if segment > 0:
                value += noise.gauss(LINE_NOISE)
            if segment >= 3 and line >= 16:
                value += STRESS_OFFSET if line % 2 else -STRESS_OFFSET
            samples.append(to_word(quantize(value, f"set {index} line {line}"), 12))
            pen_line.append(pen)
        sets.append((samples, reference_word))
        pens.append(pen_line)
    return sets, pens, bits


# FILES
def hex_lines(words, digits):
    return "".join(f"{word:0{digits}x}\n" for word in words)


def write_words(writes):
    words = [len(writes)]
    for write in writes:
        words += list(write)
    return words


def case_files(writes, spacing, sets, flags, stream, registers, late_writes=(), alternates=None):
    meta = [len(sets), len(stream), spacing, len(writes)]
    for address, data in writes:
        meta += [address, data]
    set_words = []
    for samples, reference_word in sets:
        set_words += [f"{sample:03x}\n" for sample in samples]
        set_words.append(f"{reference_word:06x}\n")
    files = {
        "meta.hex": hex_lines(meta, 8),
        "sets.hex": "".join(set_words),
        "flags.hex": hex_lines(flags, 8),
        "expect.hex": hex_lines(stream, 8),
        "regs.hex": hex_lines([registers[key] for key in model.REGISTER_ORDER], 8),
    }
    mask_writes = [write for write in late_writes if write[2] in model.ADDR_LINE_MASK]
    steps = [write for write in late_writes if write[2] in model.STEP_ADDRESSES]
    if mask_writes:
        files["masks.hex"] = hex_lines(write_words(mask_writes), 8)
        files["either.hex"] = hex_lines(alternates, 8)
    if steps:
        files["steps.hex"] = hex_lines(write_words(steps), 8)
    return files


def write_case(name, files, check):
    folder = os.path.join(CASES_DIR, name)
    if check:
        for file_name, text in files.items():
            path = os.path.join(folder, file_name)
            if not os.path.exists(path) or open(path).read() != text:
                raise SystemExit(f"{name}/{file_name} differs from the generator")
        return
    os.makedirs(folder, exist_ok=True)
    for file_name, text in files.items():
        with open(os.path.join(folder, file_name), "w") as handle:
            handle.write(text)


# SUMMARY
def symbol_power(trace, pens, symbol_sets):
    groups = []
    previous = None
    for record in trace:
        if record["lost"]:
            continue
        symbol = record["count"] // symbol_sets
        if symbol != previous:
            groups.append([0.0, 0])
            previous = symbol
        residual = sum((value - pen) ** 2 for value, pen in zip(record["residuals"], pens[record["index"]]))
        groups[-1][0] += residual / model.LINES
        groups[-1][1] += 1
    return [total / sets for total, sets in groups]


def summarize(name, trace, pens, bits, symbols, symbol_sets, positions, registers, stream):
    print(f"{name}: {len(trace)} sets, {len(stream)} report words, registers "
          + ", ".join(f"{key} {registers[key]}" for key in model.REGISTER_ORDER))
    for record in trace:
        if record.get("symbol_end"):
            fields = model.decode_report(record["report"]["word"])
            index = record["index"]
            sent = int(bits[symbols[index]] < 0)
            print(f"  set {index:3d} hop {fields['hop']} present {fields['present']} bit {fields['bit']}"
                  f" (sent {sent}) pos {fields['pos'] / 256:6.2f} (pen {positions[index]:6.2f})"
                  f" mag {fields['mag']}")
    power = symbol_power(trace, pens, symbol_sets)
    print(f"  residual power without pen: first symbol {power[0]:.1f}, last symbol {power[-1]:.1f}")
    return power


# CASES
def flag_list(count, marks):
    flags = [0] * count
    for index, value in marks:
        flags[index] |= value
    return flags


def build(name, seed, count, spacing, writes, marks, pen_amplitude, pen_track, signals=make_signals,
          late_writes=(), **options):
    flags = flag_list(count, marks)
    schedule = pen_schedule(writes, flags, spacing, late_writes)
    positions = [pen_track(index, symbol) for index, (_, _, symbol) in enumerate(schedule)]
    sets, pens, bits = signals(seed, flags, spacing, schedule, pen_amplitude, positions, **options)
    stream, alternates, registers, trace = model.run_choices(writes, sets, flags, spacing, late_writes=late_writes)
    config = model.Config(writes)
    symbol_sets = 1 << config.symbol_shift
    symbols = [symbol for _, _, symbol in schedule]
    power = summarize(name, trace, pens, bits, symbols, symbol_sets, positions, registers, stream)
    write_case(name, case_files(writes, spacing, sets, flags, stream, registers, late_writes, alternates), CHECK)
    return stream, registers, trace, power


def track(start, end, count):
    return lambda index, symbol: start + (end - start) * index / count + 0.4 * math.sin(index / 37.0)


# The pen jumps to the next line of the list at every symbol, so that the
# reports see many lines, and a line listed twice in a row has its own pen
# estimate subtracted in the second symbol.
def stops(*lines):
    return lambda index, symbol: lines[min(symbol, len(lines) - 1)] + 0.2


def steady(amplitude):
    return lambda index: amplitude


# The pen stands at one place per symbol.
def placed(*positions):
    return lambda index, symbol: positions[min(symbol, len(positions) - 1)]


def stuck_lines(*segments):
    """Amplitude of each stuck line per symbol: (first symbol, last symbol, line, amplitude) for each."""
    return lambda symbol: {line: amplitude for first, last, line, amplitude in segments if first <= symbol <= last}


def mask_words(lines):
    mask = sum(1 << line for line in lines)
    return mask & 0xFFFFFFFF, mask >> 32


def symbol_mask_writes(masks, at_set=20):
    """Writes that give symbol s the mask masks[s], made at set at_set of that symbol, away from both ends."""
    writes = []
    previous = (0, 0)
    for symbol, lines in enumerate(masks):
        words = mask_words(lines)
        for register in range(2):
            if words[register] != previous[register]:
                writes.append((64 * symbol + at_set, 40 * register, model.ADDR_LINE_MASK[register], words[register]))
        previous = words
    return writes


def main():
    frame = model.FLAG_FRAME
    line = model.FLAG_LINE

    stream, _, trace, power = build(
        "workload", 71, 448, 32,
        [(model.ADDR_HOP_SEQ, 0x44)],
        [(130, frame), (300, frame)],
        steady(300.0), stops(60, 60, 46, 19, 56, 56, 2), echo=0.4)
    assert power[-1] < power[0] / 4, "the canceller did not adapt"
    assert [record["hop"] for record in trace if record["symbol_end"]] == [0, 0, 0, 1, 1, 0, 0]

    hop_writes = ([(model.ADDR_CTRL, 0x7), (model.ADDR_HOP_SEQ, 0xE4), (model.ADDR_HOP_LINE, 3)]
                  + [(address, step) for address, step in zip(model.ADDR_PINC, ODD_STEPS)])
    stream, _, trace, _ = build(
        "hop", 12, 256, 40, hop_writes,
        [(20, frame), (22, line), (24, line), (26, line), (28, line),
         (120, frame), (122, line), (130, line), (132, line),
         (200, frame), (202, line), (204, line), (206, line)],
        steady(260.0), stops(63, 16, 31, 40))
    assert [record["hop"] for record in trace if record["symbol_end"]] == [0, 1, 1, 2]

    # PINC2 bits 12 and 13 are 0 in cfgstep, so this case must show either bit stuck at 0: the report of hop 2
    # changes when the copy loses it.
    _, sets, flags, _ = model.load_case(os.path.join(CASES_DIR, "hop"))
    for bit in PINC2_HIGH_BITS:
        assert ODD_STEPS[2] >> bit & 1, f"hop: PINC2 bit {bit} is not set"
        stuck = [(address, data & ~(1 << bit) if address == model.ADDR_PINC[2] else data)
                 for address, data in hop_writes]
        moved, _, _ = model.run(stuck, sets, flags, 40)
        assert moved[3] != stream[3], f"hop: PINC2 bit {bit} stuck at 0 leaves the reports unchanged"

    # A weak pen in the first two symbols leaves the report sensitive to a
    # small error in the pen estimate of line 5. The pen stays on line 26 from
    # the symbol cut by the clk_dsp reset into the first one after it, so that
    # integrator state kept through the reset would show in that report. The
    # front end goes idle after set 213, which ends that symbol.
    build(
        "resets", 13, 320, 32,
        [(model.ADDR_CTRL, 0x7)],
        [(40, model.FLAG_RST_AFE), (70, model.FLAG_BAD_ORDER), (100, frame),
         (150, model.FLAG_RST_DSP_BEFORE), (214, model.FLAG_AFE_IDLE_BEFORE), (220, model.FLAG_IDLE_BEFORE),
         (260, frame)],
        lambda index: 40.0 if index < 128 else 280.0, stops(5, 5, 26, 26, 0))

    # Hop 0 is trained and stays active through three clears: hop 3 alone
    # (untrained), hop 0 alone and all hops. The pen sits in partition 1 after
    # the clear of hop 0 and in partition 0 after the full clear, where taps
    # left over by either clear would cancel noise that the model leaves in.
    # The last symbol puts the pen beside line 52 of partition 3.
    clear_hop = model.FLAG_CLEAR_HOP_BEFORE
    build(
        "clear", 14, 384, 34,
        [(model.ADDR_MU_SHIFT, 4)],
        [(100, clear_hop | (3 << 8)), (130, clear_hop | (0 << 8)),
         (200, model.FLAG_CLEAR_BEFORE), (250, frame)],
        steady(240.0), stops(44, 44, 20, 4, 9, 51), added_symbols=1)

    lifted = lambda index: 0.0 if 256 <= index < 512 else 220.0
    stream, _, _, _ = build(
        "symbol", 15, 530, 32,
        [(model.ADDR_SYMBOL, 3), (model.ADDR_THRESH, 0x8000)],
        [(300, frame)],
        lifted, track(35.5, 37.0, 530))
    present = [model.decode_report(word)["present"] for word in stream]
    assert 0 in present and 1 in present, present

    build(
        "stress", 16, 640, 32,
        [(model.ADDR_MU_SHIFT, 1), (model.ADDR_EPS, 0), (model.ADDR_SYMBOL, 1)],
        [],
        steady(STRESS_PEN), lambda index, symbol: STRESS_LINE + 0.3, signals=stress_signals)


    # LINE MASK
    # A stuck line 40 wins until it is masked. The pen then stands on, beside and between masked
    # lines at line 0, line 63 and the partition boundaries 15/16 and 31/32, every line is masked
    # once, and line 40 alone again.
    masks = [[], [40], [0, 40], [0, 40], [63, 40], [63, 40], [15, 17, 40], [32, 40], [32, 40], range(64), [40]]
    stream, _, _, _ = build(
        "mask", 17, 64 * len(masks), 32, [], [],
        steady(300.0), placed(20.2, 20.2, 0.0, 1.2, 63.0, 61.8, 16.0, 31.2, 32.0, 44.3, 44.3),
        late_writes=symbol_mask_writes(masks), stuck=stuck_lines((0, 10, 40, 1000.0)))
    peaks = [model.decode_report(word)["pos"] >> 8 for word in stream]
    assert peaks == [40, 20, 1, 1, 62, 62, 16, 31, 33, 0, 44], peaks
    assert stream[9] & 0xBFFF_FFFF == 0, f"{stream[9]:08x}"

    # Mask moved from line 31 to 32 with the new bit first, across the end of symbol 1. A clk_dsp
    # reset cuts symbol 3 halfway with the pen on line 31, after which the copy must be sent again
    # and the integrators start from 0. From symbol 4 on, LINE_MASK0 changes between line 1 and
    # line 30 (both stuck) at the end of every symbol, each write 8 cycles later than the one
    # before. Line 1 arrives ahead of line 30 both in its partition and over the block, so a report
    # that mixes the masks in arrival order shows the pen or line 1 where the whole masks show line
    # 30 and line 1 in turn.
    first, second = mask_words([1])[0], mask_words([30])[0]
    restart = 224
    late = [(64 + 61, 0, model.ADDR_LINE_MASK[1], 1), (128 + 4, 0, model.ADDR_LINE_MASK[0], 0),
            (restart + 20, 0, model.ADDR_LINE_MASK[0], first)]
    for step in range(MASK_STEPS):
        late.append((restart + 64 * (1 + step) + 63, MASK_STEP_START + 8 * step, model.ADDR_LINE_MASK[0],
                     second if step % 2 == 0 else first))
    last = 5 + MASK_STEPS
    stream, _, trace, _ = build(
        "maskstep", 18, restart + 64 * (2 + MASK_STEPS), 32, [(model.ADDR_LINE_MASK[0], 1 << 31)],
        [(restart, model.FLAG_RST_DSP_BEFORE)],
        steady(300.0), placed(31.2, 31.2, 31.2, 31.2, 23.2),
        late_writes=late, stuck=stuck_lines((0, last, 32, 800.0), (4, last, 1, 900.0), (4, last, 30, 700.0)))
    peaks = [model.decode_report(word)["pos"] >> 8 for word in stream]
    assert peaks[:4] == [32, 30, 31, 30], peaks
    reports = [record["report"]["words"] for record in trace if record.get("symbol_end")]
    choices = [index for index, words in enumerate(reports) if len(set(words)) > 1]
    assert choices == list(range(4, 4 + MASK_STEPS)), choices

    # CONFIGURATION STEPS
    # SYMBOL goes from 64 to 128 sets in the last set of symbol 1 and back in the last set of symbol 2.
    # A clk_dsp reset follows, and then CTRL switches PEN_EN off and on every fourth set over symbols
    # 1 and 2, with a strong pen whose estimate makes every switch count. Each write starts 30 to 58
    # cycles after the take of its set, so it lands inside that set and applies from the next one.
    # A frame strobe in symbol 0 moves symbols 1 and 2 to hop 2, whose carrier then shows every bit of
    # PINC2. The clk_dsp reset brings the hop back to 0, so the case ends there.
    restart = 256
    steps = [(127, STEP_DELAYS[0], model.ADDR_SYMBOL, 1), (255, STEP_DELAYS[2], model.ADDR_SYMBOL, 0)]
    for step, index in enumerate(range(restart + 66, restart + 194, 4)):
        steps.append((index, STEP_DELAYS[step % len(STEP_DELAYS)], model.ADDR_CTRL, 0x5 if step % 2 == 0 else 0x7))
    writes = [(model.ADDR_MU_SHIFT, 3), (model.ADDR_HOP_SEQ, 0xD8), (model.ADDR_PINC[2], STEP_PINC2)]
    marks = [(32, frame), (restart, model.FLAG_RST_DSP_BEFORE)]
    stream, _, trace, _ = build(
        "cfgstep", 19, restart + 256, 32, writes, marks,
        steady(STEP_PEN), placed(37.0, 37.0, 37.0, 21.0), late_writes=steps)
    ends = [record["index"] for record in trace if record.get("symbol_end")]
    assert ends == [63, 127, 255, 319, 383, 447, 511], ends
    hops = [record["hop"] for record in trace if record.get("symbol_end")]
    assert hops == [0, 2, 2, 0, 0, 0, 0], hops

    # The same writes applied to the set in progress must change a report of each part.
    _, sets, flags, _ = model.load_case(os.path.join(CASES_DIR, "cfgstep"))
    early = [(index, 0, address, data) for index, _, address, data in steps]
    moved, _, _ = model.run(writes, sets, flags, 32, late_writes=early)
    differ = [index for index, (word, other) in enumerate(zip(stream, moved)) if word != other]
    assert 1 in differ and 4 in differ, differ

    # A PINC2 copy with any one bit left at its reset value must change a report of hop 2.
    assert STEP_PINC2 ^ model.REGISTER_RESET[model.ADDR_PINC[2]] == 0xFFFF
    for bit in range(16):
        stuck = [(address, data ^ (1 << bit) if address == model.ADDR_PINC[2] else data) for address, data in writes]
        moved, _, _ = model.run(stuck, sets, flags, 32, late_writes=steps)
        assert moved[1:3] != stream[1:3], f"PINC2 bit {bit}"


if __name__ == "__main__":
    main()
