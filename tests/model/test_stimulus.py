# ============================================================================
# test_stimulus.py : xorshift sources and beat layout
# ============================================================================

from itertools import islice

from poteau_model.stimulus import (ActivationSource, MODE_CONSTANT, WeightSource,
                                   lane_sums, xorshift32, xorshift_stream)


def test_xorshift_steps_by_hand():
    # 1 ^ 1<<13 = 0x2001; >>17 leaves it; 0x2001 ^ 0x40020 = 0x42021
    assert xorshift32(1) == 0x00042021
    # 0x42021 ^ 0x84042000 = 0x84000021; ^ 0x4200 = 0x84004221; ^ 0x80084420
    assert xorshift32(0x00042021) == 0x04080601
    assert list(xorshift_stream(1, 3)) == [270369, 67634689, 2647435461]


def test_xorshift_mask_and_zero():
    state = 0xFFFFFFFF
    for _ in range(1000):
        state = xorshift32(state)
        assert 0 < state <= 0xFFFFFFFF


def test_weight_beat_layout():
    draws = list(xorshift_stream(0x1234, 32))
    beats = list(islice(WeightSource(0x1234).beats(), 2))
    assert beats[0] == sum(word << (32 * index) for index, word in enumerate(draws[:16]))
    assert beats[1] == sum(word << (32 * index) for index, word in enumerate(draws[16:]))


def test_weight_lane_bytes():
    first = next(WeightSource(0x1234).columns())
    word = next(xorshift_stream(0x1234, 1))
    expected = [(word >> shift) & 0xFF for shift in (0, 8, 16, 24)]
    assert [value & 0xFF for value in first[:4]] == expected
    assert all(-128 <= value <= 127 for value in first)


def test_column_window_keeps_stepping():
    full = list(WeightSource(99).columns())
    windowed = list(WeightSource(99, 5, 6).columns())
    assert windowed[5] == full[5] and windowed[6] == full[6]
    assert all(column == [0] * 64 for index, column in enumerate(windowed) if index not in (5, 6))


def test_constant_mode():
    columns = list(WeightSource(1, 10, 12, MODE_CONSTANT, -3).columns())
    assert columns[11] == [-3] * 64 and columns[9] == [0] * 64 and columns[13] == [0] * 64
    assert ActivationSource(5, MODE_CONSTANT, -128).elements() == [-128] * 2048


def test_activation_layout():
    draws = list(xorshift_stream(77, 512))
    source = ActivationSource(77)
    elements = source.elements()
    assert elements[5] == ((draws[1] >> 8) & 0xFF) - (256 if (draws[1] >> 15) & 1 else 0)
    beats = source.beats()
    assert len(beats) == 128
    assert beats[3] == draws[12] | (draws[13] << 32) | (draws[14] << 64) | (draws[15] << 96)


def test_records_round_trip():
    source = WeightSource(0xDEADBEEF, 2047, 2047, MODE_CONSTANT, -128)
    assert source.record() == 0x80_01_DEADBEEF_07FF_07FF
    assert WeightSource.from_record(source.record()) == source
    vector = ActivationSource(0xCAFE, MODE_CONSTANT, 127)
    assert vector.record() == 0x7F_01_0000CAFE
    assert ActivationSource.from_record(vector.record()) == vector


def test_lane_sums_single_column():
    weights = next(WeightSource(31).columns())
    activations = [0] * 2048
    activations[0] = -7
    assert lane_sums(WeightSource(31, 0, 0), activations, 64) == [-7 * w for w in weights]
