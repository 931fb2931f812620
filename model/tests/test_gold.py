# =============================================================================
# test_gold.py : Gold sequence, c_init and jump-ahead
# =============================================================================

import numpy as np
import pytest

from bpe_gold import (
    NC, X1_TAPS, X2_TAPS, apply_matrix, c_init, gold_sequence, gold_stepped,
    jump_matrix, jump_states, split_jump, step_many, stepped_states, symbol_sequence,
)

# =============================================================================
# Independent generator
# =============================================================================

# Written from the recursions of TS 38.211 section 5.2.1 as lists of bits,
# apart from the model, so that the model is checked against the equations.

def literal_gold(init, length):
    x1 = [1] + [0] * 30
    x2 = [(init >> bit) & 1 for bit in range(31)]
    for n in range(NC + length):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + NC] + x2[n + NC]) % 2 for n in range(length)]


def word(bits):
    return sum(int(bit) << position for position, bit in enumerate(bits))


# =============================================================================
# c_init
# =============================================================================

@pytest.mark.parametrize("fields, expected", [
    ((0, 0, 0, 0),         0x00020000),
    ((0, 0, 0, 1),         0x00020001),
    ((1, 13, 0, 0),        0x00380000),
    ((19, 3, 1007, 1),     0x1A6407DF),
    ((7, 2, 500, 0),       0x15DA03E8),
    ((255, 15, 65535, 1),  0x63FDFFFF),
])
def test_c_init_examples(fields, expected):
    assert c_init(*fields) == expected


def test_c_init_formula():
    for slot, symbol, n_id, n_scid in [(3, 11, 12345, 1), (200, 9, 40000, 0)]:
        full = 2 ** 17 * (14 * slot + symbol + 1) * (2 * n_id + 1) + 2 * n_id + n_scid
        assert c_init(slot, symbol, n_id, n_scid) == full % 2 ** 31


@pytest.mark.parametrize("fields", [(256, 0, 0, 0), (0, 16, 0, 0), (0, 0, 65536, 0), (0, 0, 0, 2)])
def test_c_init_rejects_out_of_range(fields):
    with pytest.raises(ValueError):
        c_init(*fields)


# =============================================================================
# Sequence
# =============================================================================

@pytest.mark.parametrize("init, first, second", [
    (0x00000000, 0x5E485840, 0x6AC0A9A4),
    (0x00000001, 0x2EC0C140, 0x47BF59D4),
    (0x00020000, 0x9F899A62, 0x7E741C5B),
    (0x00020001, 0xEF010362, 0x530BEC2B),
    (0x7FFFFFFF, 0x71CFD0BF, 0x71EA0674),
    (0x075BCD15, 0x971E2597, 0x5981A05D),
])
def test_sequence_regression_words(init, first, second):
    bits = gold_sequence(init, 0, 64)
    assert word(bits[:32]) == first
    assert word(bits[32:]) == second


@pytest.mark.parametrize("init", [0, 1, 0x7FFFFFFF, 0x1A6407DF, 0x2AAAAAAA])
def test_sequence_matches_equations(init):
    expected = literal_gold(init, 700)
    assert gold_sequence(init, 0, 700).tolist() == expected
    assert gold_sequence(init, 123, 577).tolist() == expected[123:]
    assert gold_stepped(init, 45, 100).tolist() == expected[45:145]


def test_symbol_sequence_at_largest_offset():
    init = c_init(19, 3, 1007, 1)
    start = 12 * 2199
    expected = literal_gold(init, start + 3276)[start:]
    bits = symbol_sequence(19, 3, 1007, 1, 2199)
    assert bits.tolist() == expected
    assert word(bits[:32]) == 0x5E68C855
    assert word(bits[-32:]) == 0xE23F2B34


# =============================================================================
# Jump-ahead
# =============================================================================

@pytest.mark.parametrize("skip", [0, 1, 30, 31, 32, 1000, NC, NC + 12, NC + 12 * 1024, NC + 12 * 2199])
def test_jump_equals_stepping(skip):
    for init in (0, 1, 0x00380000, 0x63FDFFFF):
        assert jump_states(init, skip) == stepped_states(init, skip)


def test_split_jump_equals_full_matrix():
    skip = NC + 12 * 2199
    for fields in [(0, 0, 0, 0), (19, 3, 1007, 1), (255, 15, 65535, 1)]:
        init = c_init(*fields)
        assert split_jump(init, skip) == jump_states(init, skip)[1]


def test_jump_matrix_composes():
    rng = np.random.default_rng(7)
    for taps in (X1_TAPS, X2_TAPS):
        for _ in range(4):
            first, second = (int(value) for value in rng.integers(0, 5000, 2))
            init = int(rng.integers(1, 2 ** 31))
            composed = apply_matrix(jump_matrix(taps, second), apply_matrix(jump_matrix(taps, first), init))
            assert composed == apply_matrix(jump_matrix(taps, first + second), init)
            assert composed == step_many(init, taps, first + second)


def test_jump_sequence_equals_stepped_sequence():
    init = c_init(9, 12, 777, 0)
    start = 12 * 2199
    assert np.array_equal(gold_sequence(init, start, 3276), gold_stepped(init, start, 3276))
