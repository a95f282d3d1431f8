import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pnc_model as model  # noqa: E402

# Hand-computed from the specification formulas.
QUARTER_POINTS = {0: 0, 1: 13, 16: 196, 32: 361, 48: 472, 64: 511}


def check_quarter_table(table):
    assert len(table) == 65
    for index, value in QUARTER_POINTS.items():
        assert table[index] == value, f"Q({index}) is {table[index]}, expected {value}"
    for index in range(64):
        assert table[index] <= table[index + 1], f"Q({index}) above Q({index + 1})"


def test_quarter_table():
    check_quarter_table(model.QUARTER)


def test_corrupted_table_is_caught():
    corrupted = list(model.QUARTER)
    corrupted[32] += 1
    try:
        check_quarter_table(corrupted)
    except AssertionError:
        return
    raise AssertionError("a corrupted quarter table passed the check")


def test_carrier():
    # 0, 90 and 292.5 degrees
    assert model.carrier(0x0000) == (511, 0)
    assert model.carrier(0x4000) == (0, 511)
    assert model.carrier(0xD000) == (196, -472)
    assert model.carrier(0xD0FF) == (196, -472)


def test_gain():
    # P = 16 (100^2 + 200^2) = 800000, D = 801024, 2^32 / D = 5361.8
    history = [100] * 16
    power = sum(value ** 2 for value in history) + sum((2 * value) ** 2 for value in history)
    assert power == 800000
    assert model.gain(power, 0x400) == 5361
    assert model.gain(0, 0) == 65535


def test_update_term():
    # 5361 * -100 / 64 = -8376.56, floored
    assert model.update_term(5361, -100, 6) == -8377
    assert model.update_term(5361, 100, 6) == 8376
    assert model.update_term(65535, 2047, 0) == 32767
    assert model.update_term(65535, -2048, 0) == -32768


def test_filter_output():
    # 32 x 1000 x 512 / 2^14 = 1000, rounding half up
    taps = [512 << 16] * 32
    assert model.filter_output([1000] * 32, taps) == 1000
    assert model.filter_output([-1000] * 32, taps) == -1000
    assert model.filter_output([2047] * 32, [32767 << 16] * 32) == 2047


def test_updated_tap():
    assert model.updated_tap(100, -3, 7) == 79
    assert model.updated_tap((1 << 31) - 10, 4095, 32767) == (1 << 31) - 1
    assert model.updated_tap(-(1 << 31) + 10, 4095, -32768) == -(1 << 31)


def test_interpolation():
    # den = 1024000 - 307200, num = 128 x 307200, frac = 54.86 toward zero
    magnitudes = [0] * 64
    magnitudes[9] = 307200
    magnitudes[10] = 1024000
    magnitudes[11] = 614400
    assert model.interpolate(magnitudes) == (10, 2614)
    assert model.interpolate(list(reversed(magnitudes))) == (53, 256 * 53 - 54)
    assert model.interpolate([5] * 64) == (0, 128)


def test_report_word():
    dem_i = [0] * 64
    dem_q = [0] * 64
    dem_i[9] = 307200
    dem_i[10] = -819200
    dem_q[10] = 204800
    dem_q[11] = -614400
    word = model.report_word(dem_i, dem_q, 2, 1000)
    assert word == 0xE28D83E8
    assert model.decode_report(word) == {"present": 1, "bit": 1, "hop": 2, "pos": 2614, "mag": 1000}
    assert model.report_word(dem_i, dem_q, 2, 1024001) == 0x628D83E8


def test_pen_estimate():
    # (100 x 511 + 50 x 0 + 256) / 512 = 100.3
    assert model.pen_estimate(100, 50, 511, 0) == 100
    assert model.pen_estimate(-100, 50, 511, 0) == -100
    assert model.pen_estimate(32767, 32767, 511, 511) == 2047


def test_hop_schedule():
    writes = [(model.ADDR_HOP_SEQ, 0x44)]
    flags = [0] * 200
    flags[10] = model.FLAG_FRAME
    flags[70] = model.FLAG_FRAME
    silent = [([0] * 64, 0)] * 200
    _, registers, trace = model.run(writes, silent, flags, 32)
    hops = [record["hop"] for record in trace]
    assert hops[:64] == [0] * 64
    assert hops[64:128] == [1] * 64
    assert hops[128:] == [0] * 72
    assert registers["SETS"] == 200


def test_update_enable():
    flags = [0] * 40
    flags[20] = model.FLAG_BAD_ORDER
    silent = [([0] * 64, 0)] * 40
    _, registers, trace = model.run([], silent, flags, 32)
    updates = [index for index, record in enumerate(trace) if record.get("update")]
    assert updates == list(range(16, 20)) + list(range(37, 40))
    assert registers["DISCARDS"] == 1
    assert registers["SETS"] == 39


def test_first_update():
    # xs = 100, xc = 200, d = 50, no pen: P = 800000, g = 5361, gx = 8376 and 16753 from set 16 on
    writes = [(model.ADDR_CTRL, 0x5)]
    sets = [([50] * 64, (200 << 12) | 100)] * 19
    _, _, trace = model.run(writes, sets, [0] * 19, 32)
    residuals = [record["residuals"][0] for record in trace]
    assert residuals[:17] == [50] * 17
    assert residuals[17:] == [47, 44]
    assert [record["update"] for record in trace].index(True) == 16


def test_overfull_buffer():
    buffers = model.ReportBuffers()
    for word in range(model.BUFFER_WORDS + 2):
        buffers.write(word)
    assert buffers.truncations == 1
    buffers.frame()
    assert buffers.stream == list(range(model.BUFFER_WORDS))
    buffers.write(7)
    buffers.frame()
    assert buffers.stream[-1] == 7 and buffers.truncations == 1


def test_idle_front_end():
    # The symbol ends at set 63. The first strobe of the idle sends its word,
    # the second finds nothing, and the hop steps once at set 64.
    flags = [0] * 130
    flags[64] = model.FLAG_AFE_IDLE_BEFORE
    silent = [([0] * 64, 0)] * 130
    stream, registers, trace = model.run([(model.ADDR_THRESH, 0)], silent, flags, 32)
    assert len(stream) == 2
    assert [record["hop"] for record in trace][62:66] == [0, 0, 1, 1]
    assert registers["FRAME_DROPS"] == 0


# LINE MASK
def line_magnitudes(values):
    magnitudes = [0] * 64
    for line, value in values.items():
        magnitudes[line] = value
    return magnitudes


def mask_of(*lines):
    return sum(1 << line for line in lines)


def test_mask_registers():
    config = model.Config()
    assert model.ID_VALUE == 0x504E4302
    assert config.line_mask == 0
    config.write(model.ADDR_LINE_MASK[0], 0x8000_0001)
    config.write(model.ADDR_LINE_MASK[1], 0xFFFF_FFFF)
    assert config.registers[model.ADDR_LINE_MASK[0]] == 0x8000_0001
    assert config.line_mask == 0xFFFF_FFFF_8000_0001
    assert config.line_mask >> 32 & 1 and config.line_mask >> 31 & 1 and not config.line_mask >> 30 & 1


def test_stuck_line_masked():
    # m40 stuck at 900000, pen on 20: num = 128 x 3000, den = 9000 - 3000, frac 64
    magnitudes = line_magnitudes({19: 3000, 20: 9000, 21: 6000, 40: 900000})
    assert model.interpolate(magnitudes) == (40, 10240)
    assert model.interpolate(magnitudes, mask_of(40)) == (20, 5184)
    word = model.report_word(magnitudes, [0] * 64, 1, 0x1000, mask_of(40))
    assert model.decode_report(word) == {"present": 1, "bit": 0, "hop": 1, "pos": 5184, "mag": 8}


def test_pen_beside_masked_line():
    # Line 32 masked, pen on 31. A masked neighbour read as 0 would give frac -76 (30.70 lines).
    magnitudes = line_magnitudes({30: 6000, 31: 10000, 32: 8000})
    assert model.interpolate(magnitudes, mask_of(32)) == (31, 7936)
    assert model.interpolate(magnitudes) == (31, 7936 + 128 * 2000 // 4000)


def test_pen_on_masked_line():
    # The peak moves to line 31 and frac is 0 toward 32, where 0 for line 32 would give frac -27
    magnitudes = line_magnitudes({30: 1500, 31: 7000, 32: 10000, 33: 6000, 34: 1000})
    assert model.interpolate(magnitudes, mask_of(32)) == (31, 7936)
    word = model.report_word(magnitudes, [0] * 64, 0, 0x1000, mask_of(32))
    assert model.decode_report(word)["mag"] == 7000 >> 10


def test_pen_between_masked_lines():
    # Both neighbours masked: num = 0 and den = m16
    magnitudes = line_magnitudes({15: 5000, 16: 9000, 17: 4000})
    assert model.interpolate(magnitudes, mask_of(15, 17)) == (16, 4096)
    assert model.interpolate(magnitudes, mask_of(15)) == (16, 4096)
    # 17 alone masked takes line 15's value
    assert model.interpolate(magnitudes, mask_of(17)) == (16, 4096)


def test_mask_at_line_0():
    magnitudes = line_magnitudes({0: 9000, 1: 5000, 2: 1000})
    assert model.interpolate(magnitudes, mask_of(0)) == (1, 256)
    magnitudes = line_magnitudes({0: 5000, 1: 9000, 2: 3000})
    assert model.interpolate(magnitudes, mask_of(0)) == (1, 256)
    # off the edge on the left, masked on the right
    magnitudes = line_magnitudes({0: 9000, 1: 5000})
    assert model.interpolate(magnitudes, mask_of(1)) == (0, 0)


def test_mask_at_line_63():
    magnitudes = line_magnitudes({61: 2000, 62: 5000, 63: 9000})
    assert model.interpolate(magnitudes, mask_of(63)) == (62, 15872)
    magnitudes = line_magnitudes({62: 5000, 63: 9000})
    assert model.interpolate(magnitudes, mask_of(62)) == (63, 16128)


def test_every_line_masked():
    # peak at line 0 with m = 0; BIT still takes line 0's own dem_i
    dem_i = [-50000] * 64
    dem_q = [20000] * 64
    word = model.report_word(dem_i, dem_q, 3, 0x1000, (1 << 64) - 1)
    assert word == 0x7000_0000
    assert model.decode_report(word) == {"present": 0, "bit": 1, "hop": 3, "pos": 0, "mag": 0}


def test_masked_ties_keep_lowest_line():
    magnitudes = [7000] * 64
    assert model.interpolate(magnitudes, mask_of(*range(10))) == (10, 2560)


def test_mask_timing():
    # line 0 of set n at 128 n; the symbol ending with set 63 is decided outside 8080 to 8511
    times = [128 * index for index in range(128)]
    old = [(model.ADDR_LINE_MASK[0], 1)]
    assert model.symbol_masks(old, [(63, 15, model.ADDR_LINE_MASK[0], 2)], times, 63) == [2]
    assert model.symbol_masks(old, [(63, 16, model.ADDR_LINE_MASK[0], 2)], times, 63) == [1, 2]
    assert model.symbol_masks(old, [(63, 447, model.ADDR_LINE_MASK[0], 2)], times, 63) == [1, 2]
    assert model.symbol_masks(old, [(63, 448, model.ADDR_LINE_MASK[0], 2)], times, 63) == [1]


def test_mask_move_order():
    # Moving the mask from line 31 to 32 across the symbol end at set 63: new bit first keeps
    # one of the two lines masked, the other order can leave neither masked.
    times = [128 * index for index in range(128)]
    start = [(model.ADDR_LINE_MASK[0], 1 << 31)]
    ordered = [(62, 0, model.ADDR_LINE_MASK[1], 1), (63, 100, model.ADDR_LINE_MASK[0], 0)]
    reversed_order = [(62, 0, model.ADDR_LINE_MASK[0], 0), (63, 100, model.ADDR_LINE_MASK[1], 1)]
    assert model.symbol_masks(start, ordered, times, 63) == [mask_of(31, 32), mask_of(32)]
    assert model.symbol_masks(start, reversed_order, times, 63) == [0, mask_of(32)]


def test_mask_choices_in_run():
    writes = [(model.ADDR_LINE_MASK[1], 1)]
    late = [(63, 100, model.ADDR_LINE_MASK[1], 2), (100, 0, model.ADDR_LINE_MASK[1], 4)]
    silent = [([0] * 64, 0)] * 128
    stream, alternates, _, trace = model.run_choices(writes, silent, [0] * 128, 32, late_writes=late)
    assert trace[63]["report"]["masks"] == [1 << 32, 2 << 32]
    assert trace[127]["report"]["masks"] == [4 << 32]
    assert len(stream) == len(alternates) == 2
    try:
        model.run_choices([], silent, [0] * 128, 32, late_writes=[(1, 0, model.ADDR_THRESH, 0)])
    except ValueError:
        return
    raise AssertionError("a write other than the mask was taken during a case")


# CONFIGURATION STEPS
def step_errors(delay):
    # Line 0 of set n at 128 n and its take at 128 n + 64. PINC0 = 0 keeps cos at 511, so the first
    # symbol of d = 100 gives est_i = 199 and p = 199: e is -99 with PEN_EN and 100 without.
    sets = [([100] * 64, 0)] * 80
    steps = [(70, delay, model.ADDR_CTRL, 0x5)]
    _, _, trace = model.run([(model.ADDR_PINC[0], 0)], sets, [0] * 80, 32, late_writes=steps)
    return [record["errors"][0] for record in trace[69:73]]


def test_step_timing():
    assert step_errors(15) == [-99, 100, 100, 100]
    for delay in (80, 94, 143):
        assert step_errors(delay) == [-99, -99, 100, 100], delay
    for delay in (16, 79, 144):
        try:
            step_errors(delay)
        except ValueError:
            continue
        raise AssertionError(f"a write {delay} cycles after line 0 may land at a take and was accepted")
    try:
        model.run([], [([0] * 64, 0)] * 80, [0] * 80, 32, late_writes=[(70, 94, model.ADDR_CTRL, 0x3)])
    except ValueError:
        return
    raise AssertionError("a step that clears RPT_EN was accepted")


def test_symbol_step():
    # SYMBOL = 1 lands in the last set of symbol 1, which is still divided by 2^6; the next symbol has
    # 128 sets. I = 100 x 511 a set gives dem_i = 51100 for every symbol.
    sets = [([100] * 64, 0)] * 256
    steps = [(127, 94, model.ADDR_SYMBOL, 1)]
    _, _, trace = model.run([(model.ADDR_PINC[0], 0)], sets, [0] * 256, 32, late_writes=steps)
    ends = [record for record in trace if record["symbol_end"]]
    assert [record["index"] for record in ends] == [63, 127, 255]
    assert [record["report"]["dem_i"][0] for record in ends] == [51100] * 3


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAILED {test.__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
