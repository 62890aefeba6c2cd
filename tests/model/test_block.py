# ============================================================================
# test_block.py : pass order, positions, KV addresses and table advance
# ============================================================================

import pytest

from poteau_model.arithmetic import COS_ONE, make_scale
from poteau_model.block import Block, kv_address, pack_word, run_sequence
from poteau_model.header import Descriptor, Flags, Header
from poteau_model.stimulus import MODE_CONSTANT, ActivationSource, WeightSource
from poteau_model.tables import state_tables, step_tables

PAGES = [0x100 + index for index in range(256)]
UNIT = make_scale(1, 0)


def flat_block(position, step_cos=0, step_sin=0, pages=PAGES):
    return Block(64, [COS_ONE] * 64, [0] * 64, [step_cos] * 64, [step_sin] * 64, pages,
                 position)


def pass_header(groups, advance=False, layer=5):
    descriptors = tuple(Descriptor(*group) for group in groups)
    return Header((UNIT,) * 64, descriptors, Flags(advance=advance, layer=layer))


def pair_sums(x, y):
    return [x, y] * 32


VALUES = [(2, 2, 8)] * 4


# ----------------------------------------------------------------------------
# KV addresses
# ----------------------------------------------------------------------------

def test_address_formula():
    descriptor = Descriptor(2, 2, 8)
    assert kv_address(PAGES, 15, 5, 14, descriptor, False) == 0x117F08
    assert kv_address(PAGES, 15, 5, 14, descriptor, True) == 0x117F48
    assert kv_address(PAGES, 15, 5, 14, Descriptor(1, 3, 63), True) == 0x117DF8
    assert kv_address(PAGES, 0x1234, 0, 14, Descriptor(3, 0, 0), False) == 0x124200


def test_address_truncates_to_40_bits():
    pages = [(1 << 28) - 1] * 256
    assert kv_address(pages, 15, 63, 31, Descriptor(2, 3, 56), True) == \
        ((((1 << 28) - 1) << 12) + (63 << 31) + (15 << 10) + 512 + 384 + 56 + 64) % (1 << 40)


@pytest.mark.parametrize("position, before, after", [
    (15, 0x117F08, 0x115308),
    (1023, 0x156F08, 0x154308),
])
def test_addresses_across_page(position, before, after):
    block = flat_block(position)
    flagged = block.run_pass(pass_header(VALUES, advance=True), pair_sums(16, 32))
    following = block.run_pass(pass_header(VALUES), pair_sums(16, 32))
    assert flagged.position == position and following.position == position + 1
    assert [word.address for word in flagged.words[:2]] == [before, before + 64]
    assert [word.address for word in following.words[:2]] == [after, after + 64]
    assert block.position == position + 1


def test_position_wraps_at_16_bits():
    block = flat_block(0xFFFF)
    block.run_pass(pass_header(VALUES, advance=True), pair_sums(0, 0))
    assert block.position == 0


# ----------------------------------------------------------------------------
# Table advance and order of words
# ----------------------------------------------------------------------------

def test_flagged_pass_uses_old_table():
    block = flat_block(3, step_cos=0, step_sin=COS_ONE)
    queries = [(0, 1, 0), (0, 1, 8), (0, 1, 16), (0, 1, 24)]
    flagged = block.run_pass(pass_header(queries, advance=True), pair_sums(160, 48))
    following = block.run_pass(pass_header(queries), pair_sums(160, 48))
    assert flagged.words[0].data == 0x0A0A0A0A0A0A0A0A
    assert flagged.words[1].data == 0x0303030303030303
    assert following.words[0].data == 0xFDFDFDFDFDFDFDFD
    assert following.words[1].data == 0x0A0A0A0A0A0A0A0A
    assert block.state_cos == [0] * 64 and block.state_sin == [COS_ONE] * 64


def test_value_rows_ignore_table():
    block = Block(64, [0] * 64, [COS_ONE] * 64, [0] * 64, [0] * 64, PAGES, 0)
    outcome = block.run_pass(pass_header(VALUES), pair_sums(160, 48))
    assert outcome.words[0].data == 0x0A0A0A0A0A0A0A0A
    assert outcome.words[1].data == 0x0303030303030303


def test_word_order_and_pair_frequencies():
    cosines = [COS_ONE] * 64
    sines = [0] * 64
    cosines[62], sines[62] = 0, COS_ONE
    block = Block(64, cosines, sines, [0] * 64, [0] * 64, PAGES, 0)
    groups = [(1, 0, 0), (0, 4, 8), (2, 1, 56), (0, 5, 60)]
    sums = [16 * (lane + 1) for lane in range(64)]
    outcome = block.run_pass(pass_header(groups), sums)

    assert [(word.group, word.word_b) for word in outcome.words] == \
        [(group, half) for group in range(4) for half in (False, True)]
    assert [word.group for word in outcome.query_words] == [1, 1, 3, 3]
    assert [word.group for word in outcome.kv_words] == [0, 0, 2, 2]

    # Pair 2 of group 3 uses frequency 62, the quarter turn
    word_a = outcome.words[6].data
    word_b = outcome.words[7].data
    x, y = 48 + 5, 48 + 6
    assert (word_a >> 16) & 0xFF == (-y) & 0xFF
    assert (word_b >> 16) & 0xFF == x
    assert word_a & 0xFF == 49 and word_b & 0xFF == 50


def test_realistic_advance_tracks_angle():
    step_cos, step_sin = step_tables()
    cosines, sines = state_tables(1000)
    block = Block(64, cosines, sines, step_cos, step_sin, PAGES, 1000)
    for _ in range(24):
        block.advance()
    expected_cos, expected_sin = state_tables(1024)
    assert max(abs(a - b) for a, b in zip(block.state_cos, expected_cos)) < 64
    assert max(abs(a - b) for a, b in zip(block.state_sin, expected_sin)) < 64


# ----------------------------------------------------------------------------
# Sequences
# ----------------------------------------------------------------------------

def sequence_pass(first, last, source):
    return (Header((make_scale(16, 0),) * 64, (Descriptor(2, 0, 0),) * 4,
                   Flags(first=first, last=last)), source)


def test_layer_reads_its_own_vector():
    block = flat_block(0)
    ones = WeightSource(1, 0, 0, MODE_CONSTANT, 1)
    passes = [sequence_pass(True, True, ones), sequence_pass(True, True, ones)]
    vectors = [ActivationSource(1, MODE_CONSTANT, 5), ActivationSource(1, MODE_CONSTANT, -9)]
    result = run_sequence(block, passes, vectors)
    assert result.kv_writes[0][1] == 0x0505050505050505
    assert result.kv_writes[8][1] == 0xF7F7F7F7F7F7F7F7


def test_sequence_rejects_bad_framing():
    ones = WeightSource(1, 0, 0, MODE_CONSTANT, 1)
    vector = [ActivationSource(1)]
    with pytest.raises(ValueError):
        run_sequence(flat_block(0), [sequence_pass(False, True, ones)], vector)
    with pytest.raises(ValueError):
        run_sequence(flat_block(0), [sequence_pass(True, False, ones)], vector)
    with pytest.raises(ValueError):
        run_sequence(flat_block(0), [sequence_pass(True, True, ones)] * 2, vector)


@pytest.mark.parametrize("lanes", [32, 48])
def test_smaller_lane_counts(lanes):
    block = Block(lanes, [COS_ONE] * 64, [0] * 64, [0] * 64, [0] * 64, PAGES, 0)
    groups = lanes // 16
    header = Header((make_scale(16, 0),) * lanes, (Descriptor(0, 0, 0),) * groups, Flags())
    outcome = block.run_pass(header, list(range(lanes)))
    assert len(outcome.words) == 2 * groups
    assert outcome.words[-1].data == pack_word(range(lanes - 15, lanes, 2))
