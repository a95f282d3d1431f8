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
