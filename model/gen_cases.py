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
CHECK = "--check" in sys.argv[1:]

# Carrier steps whose table angle moves by an odd number every set, so that
# 64 sets of one hop address every entry of the quarter table.
ODD_STEPS = (0x2100, 0x2900, 0x3100, 0x3700)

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
def pen_schedule(writes, flags, spacing):
    """Hop, carrier phase and symbol of every delivered set, from a run on silent inputs.

    Symbols are numbered in delivery order, so the count goes on after a reset.
    """
    silent = [([0] * model.LINES, 0)] * len(flags)
    _, _, trace = model.run(writes, silent, flags, spacing)
    config = model.Config(writes)
    schedule = []
    hop, phase, symbol, current = 0, 0, 0, 0
    for record in trace:
        if record["lost"]:
            phase = (phase + config.pinc(hop)) & 0xFFFF
        else:
            hop = record["hop"]
            phase = record["phase"]
            number = record["count"] >> config.symbol_shift
            if number != current:
                symbol += 1
                current = number
        schedule.append((hop, phase, symbol))
    return schedule


# SIGNALS
def make_signals(seed, flags, spacing, schedule, pen_amplitude, positions, echo=0.0, added_symbols=0):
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


def case_files(writes, spacing, sets, flags, stream, registers):
    meta = [len(sets), len(stream), spacing, len(writes)]
    for address, data in writes:
        meta += [address, data]
    set_words = []
    for samples, reference_word in sets:
        set_words += [f"{sample:03x}\n" for sample in samples]
        set_words.append(f"{reference_word:06x}\n")
    return {
        "meta.hex": hex_lines(meta, 8),
        "sets.hex": "".join(set_words),
        "flags.hex": hex_lines(flags, 8),
        "expect.hex": hex_lines(stream, 8),
        "regs.hex": hex_lines([registers[key] for key in model.REGISTER_ORDER], 8),
    }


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


def build(name, seed, count, spacing, writes, marks, pen_amplitude, pen_track, signals=make_signals, **options):
    flags = flag_list(count, marks)
    schedule = pen_schedule(writes, flags, spacing)
    positions = [pen_track(index, symbol) for index, (_, _, symbol) in enumerate(schedule)]
    sets, pens, bits = signals(seed, flags, spacing, schedule, pen_amplitude, positions, **options)
    stream, registers, trace = model.run(writes, sets, flags, spacing)
    config = model.Config(writes)
    symbol_sets = 1 << config.symbol_shift
    symbols = [symbol for _, _, symbol in schedule]
    power = summarize(name, trace, pens, bits, symbols, symbol_sets, positions, registers, stream)
    write_case(name, case_files(writes, spacing, sets, flags, stream, registers), CHECK)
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

    stream, _, trace, _ = build(
        "hop", 12, 256, 40,
        [(model.ADDR_CTRL, 0x7), (model.ADDR_HOP_SEQ, 0xE4), (model.ADDR_HOP_LINE, 3)]
        + [(address, step) for address, step in zip(model.ADDR_PINC, ODD_STEPS)],
        [(20, frame), (22, line), (24, line), (26, line), (28, line),
         (120, frame), (122, line), (130, line), (132, line),
         (200, frame), (202, line), (204, line), (206, line)],
        steady(260.0), stops(63, 16, 31, 40))
    assert [record["hop"] for record in trace if record["symbol_end"]] == [0, 1, 1, 2]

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


if __name__ == "__main__":
    main()
