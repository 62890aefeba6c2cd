# ============================================================================
# test_header.py : header packing and parsing
# ============================================================================

import random

import pytest

from poteau_model.header import (Descriptor, Flags, Header, header_beats, pack_header,
                                 parse_header)


def random_header(generator, lanes):
    scales = tuple(generator.getrandbits(21) for _ in range(lanes))
    descriptors = tuple(Descriptor(generator.randrange(4), generator.randrange(16),
                                   generator.randrange(64)) for _ in range(lanes // 16))
    flags = Flags(*(generator.random() < 0.5 for _ in range(3)), generator.randrange(64))
    return Header(scales, descriptors, flags)


@pytest.mark.parametrize("lanes, beats", [(32, 2), (48, 3), (64, 3)])
def test_round_trip(lanes, beats):
    generator = random.Random(lanes)
    for _ in range(200):
        header = random_header(generator, lanes)
        packed = pack_header(header)
        assert len(packed) == beats == header_beats(lanes)
        assert all(0 <= beat < 1 << 512 for beat in packed)
        assert parse_header(packed, lanes) == header


@pytest.mark.parametrize("lanes, beat, bit", [(32, 1, 192), (48, 2, 32), (64, 2, 384)])
def test_flag_position(lanes, beat, bit):
    header = Header((0,) * lanes, (Descriptor(0, 0, 0),) * (lanes // 16),
                    Flags(first=True, layer=63))
    packed = pack_header(header)
    assert packed[beat] == (0x1F9 << bit)
    assert all(word == 0 for index, word in enumerate(packed) if index != beat)


def test_field_positions_at_64_lanes():
    scales = [0] * 64
    scales[0] = 0x1ABCDE
    scales[63] = 0x054321
    descriptors = (Descriptor(0, 0, 0), Descriptor(0, 0, 0), Descriptor(0, 0, 0),
                   Descriptor(2, 3, 40))
    packed = pack_header(Header(tuple(scales), descriptors))
    whole = packed[0] | (packed[1] << 512) | (packed[2] << 1024)
    assert packed[0] & 0x1FFFFF == 0x1ABCDE
    assert (whole >> 1323) & 0x1FFFFF == 0x054321
    assert (whole >> 1392) & 0xFFFF == (40 << 6) | (3 << 2) | 2


def test_unused_bits_are_ignored():
    lanes = 48
    header = random_header(random.Random(7), lanes)
    packed = pack_header(header)
    packed[2] |= ((1 << 512) - 1) ^ ((1 << 41) - 1)
    assert parse_header(packed, lanes) == header


def test_parse_rejects_wrong_beat_count():
    with pytest.raises(ValueError):
        parse_header([0, 0], 64)
    with pytest.raises(ValueError):
        parse_header([0, 0, 0], 32)
