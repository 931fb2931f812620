# =============================================================================
# test_datapath.py : number formats, despreading, power, ranking, words
# =============================================================================

import numpy as np
import pytest

from bpe_datapath import (
    FILL_WORD, PRBS, SUBCARRIERS, check_width, code_energies, descramble, despread,
    entry_word, list_entries, list_word, merge_words, narrow_signed, narrow_unsigned,
    noise_mean, port_index, rank, signs, slot_end_powers, stored_words,
)

# =============================================================================
# Narrowing
# =============================================================================

@pytest.mark.parametrize("value, shift, width, expected", [
    (24,        4, 16,  2),
    (-24,       4, 16, -1),
    (8,         4, 16,  1),
    (-8,        4, 16,  0),
    (7,         4, 16,  0),
    (-9,        4, 16, -1),
    (-5,        0, 16, -5),
    (393216,    4, 16,  24576),
    (524279,    4, 16,  32767),
    (524280,    4, 16,  32767),
    (524287,    0, 16,  32767),
    (-524288,   4, 16, -32768),
    (-524288,   0, 16, -32768),
    (65534,     5, 12,  2047),
    (-65536,    5, 12, -2048),
    (65503,     5, 12,  2047),
    (-65520,    5, 12, -2047),
])
def test_narrow_signed(value, shift, width, expected):
    assert narrow_signed(value, shift, width) == expected
    assert narrow_signed(np.array([value]), shift, width)[0] == expected


@pytest.mark.parametrize("value, shift, expected", [
    (383,          8, 1),
    (384,          8, 2),
    (0,            8, 0),
    (2 ** 26 - 1,  0, 2 ** 26 - 1),
    (2 ** 26,      0, 2 ** 26 - 1),
    (2 ** 34 - 1,  8, 2 ** 26 - 1),
    (2 ** 34 - 1, 15, 524288),
])
def test_narrow_unsigned(value, shift, expected):
    assert narrow_unsigned(value, shift, 26) == expected
    assert narrow_unsigned(np.array([value]), shift, 26)[0] == expected


# =============================================================================
# Descrambler and despreader
# =============================================================================

@pytest.mark.parametrize("b, expected", [(-1, (65536, 0)), (1, (0, 65536))])
def test_descramble_most_negative_sample(b, expected):
    y_i, y_q = descramble(np.array([-32768]), np.array([-32768]), np.array([-1]), np.array([b]))
    assert (int(y_i[0]), int(y_q[0])) == expected
    check_width(y_i, 18)
    check_width(y_q, 18)
    with pytest.raises(OverflowError):
        check_width(np.concatenate([y_i, y_q]), 17)


def test_descramble_removes_sequence():
    a = np.array([1, 1, -1, -1])
    b = np.array([1, -1, 1, -1])
    y_i, y_q = descramble(3 * a, 3 * b, a, b)
    assert y_i.tolist() == [6, 6, 6, 6]
    assert y_q.tolist() == [0, 0, 0, 0]


def test_signs_follow_dmrs_index():
    sequence = np.array([0, 1, 1, 0, 1, 1])
    a, b = signs(sequence)
    assert a.tolist() == [1, 1, -1, -1, -1, -1]
    assert b.tolist() == [-1, -1, 1, 1, -1, -1]


def scalar_despread(i, q, sequence, shift):
    words = {}
    for prb in range(PRBS):
        for comb in range(2):
            for cover in range(2):
                total_i = total_q = 0
                for pair in range(3):
                    for position in range(2):
                        k = 12 * prb + 4 * pair + 2 * position + comb
                        a = 1 - 2 * int(sequence[2 * (k // 2)])
                        b = 1 - 2 * int(sequence[2 * (k // 2) + 1])
                        weight = -1 if cover and position else 1
                        total_i += weight * (a * int(i[k]) + b * int(q[k]))
                        total_q += weight * (a * int(q[k]) - b * int(i[k]))
                words[prb, comb, cover] = (narrow_signed(total_i, shift, 16), narrow_signed(total_q, shift, 16))
    return words


def test_despread_matches_scalar_loop():
    rng = np.random.default_rng(11)
    i = rng.integers(-32768, 32768, (SUBCARRIERS, 2))
    q = rng.integers(-32768, 32768, (SUBCARRIERS, 2))
    i[:12] = -32768
    q[:12] = -32768
    sequence = rng.integers(0, 2, SUBCARRIERS)
    d_i, d_q = stored_words(i, q, sequence, 3)
    for beam in range(2):
        expected = scalar_despread(i[:, beam], q[:, beam], sequence, 3)
        for (prb, comb, cover), value in expected.items():
            assert (d_i[prb, comb, cover, beam], d_q[prb, comb, cover, beam]) == value


def test_despread_width_at_full_scale():
    y = np.full((SUBCARRIERS, 1), 65536)
    d_i, _ = despread(y, y)
    assert int(d_i.max()) == 6 * 65536
    check_width(d_i, 20)
    assert int(narrow_signed(d_i, 4, 16).max()) == 24576


# =============================================================================
# Power unit
# =============================================================================

def test_port_index_table():
    expected = {
        0: (0, 0, 0), 1: (0, 0, 1), 2: (0, 1, 0), 3: (0, 1, 1),
        4: (1, 0, 0), 5: (1, 0, 1), 6: (1, 1, 0), 7: (1, 1, 1),
    }
    for port, (t, comb, cover) in expected.items():
        assert port_index(t, comb, cover) == port


@pytest.mark.parametrize("comb, cover, sign", [(0, 0, 1), (1, 0, 1), (0, 1, -1), (1, 1, -1)])
def test_code_energy_lands_on_one_port(comb, cover, sign):
    first_i = np.zeros((PRBS, 2, 2, 1), dtype=np.int64)
    first_q = np.zeros_like(first_i)
    first_i[:, comb, cover] = 640
    first_q[:, comb, cover] = -320
    energy = code_energies((first_i, first_q), (sign * first_i, sign * first_q), 5)
    t = 0 if sign > 0 else 1
    port = port_index(t, comb, cover)
    assert energy.shape == (PRBS, 8, 1)
    assert np.all(energy[:, port, 0] == 40 ** 2 + 20 ** 2)
    assert np.count_nonzero(energy.sum(axis=(0, 2))) == 1


def test_code_energy_extremes():
    full = np.full((PRBS, 2, 2, 1), 32767, dtype=np.int64)
    low = np.full_like(full, -32768)
    energy = code_energies((low, low), (low, low), 5)
    assert int(energy.max()) == 2 * 2048 ** 2
    assert int(energy[:, 4:].max()) == 0
    energy = code_energies((full, full), (low, low), 0)
    assert int(energy[0, 0, 0]) == 2
    assert int(energy[0, 4, 0]) == 2 * 2047 ** 2


# =============================================================================
# Slot end
# =============================================================================

@pytest.mark.parametrize("noise, unused, expected", [
    (5, 2, 3), (4, 3, 1), (5, 3, 2), (0, 8, 0), (7, 1, 7), (2 ** 37 - 1, 1, 2 ** 37 - 1), (12, 8, 2),
])
def test_noise_mean_rounds_half_up(noise, unused, expected):
    assert noise_mean(noise, unused) == expected


def test_slot_end_debias_clamp_and_unused():
    port_sums = np.array([[1000], [300], [2 ** 34 - 1], [0], [100], [200], [300], [400]])
    noise_sums = np.array([1000])
    powers = slot_end_powers(port_sums, noise_sums, 0x0F, 0)
    assert powers[:, 0].tolist() == [750, 50, 2 ** 26 - 1, 0, 0, 0, 0, 0]
    powers = slot_end_powers(port_sums, noise_sums, 0x0F, 2)
    assert powers[:, 0].tolist() == [188, 13, 2 ** 26 - 1, 0, 0, 0, 0, 0]


def test_slot_end_with_no_ports():
    port_sums = np.full((8, 4), 999)
    powers = slot_end_powers(port_sums, np.array([8 * 999] * 4), 0x00, 0)
    assert not powers.any()


# =============================================================================
# Ranking and words
# =============================================================================

def test_rank_ties_go_to_lower_beam():
    powers = np.zeros((8, 8), dtype=np.int64)
    powers[0] = [5, 9, 9, 1, 9, 0, 9, 3]
    entries = rank(powers, 2)
    assert entries[0] == [(17, 9), (18, 9), (20, 9), (22, 9)]
    assert entries[1] == [(16, 0), (17, 0), (18, 0), (19, 0)]


def test_rank_four_beams():
    powers = np.array([[3, 1, 4, 2]] * 8)
    assert rank(powers, 7)[5] == [(30, 4), (28, 3), (31, 2), (29, 1)]


def test_list_word_layout():
    entries = [(1, 0x3FFFFFF), (2, 5), (31, 0), (0, 1)]
    word = list_word(entries)
    assert word & 0x7FFFFFFF == (1 << 26) | 0x3FFFFFF
    assert (word >> 31) & 0x7FFFFFFF == entry_word(2, 5)
    assert (word >> 62) & 0x7FFFFFFF == 31 << 26
    assert word >> 93 == 1
    assert word < 2 ** 124
    assert list_entries(word) == entries


def test_fill_word():
    assert list_entries(FILL_WORD) == [(31, 0)] * 4
    assert FILL_WORD == sum((31 << 26) << (31 * index) for index in range(4))


def test_merge_with_fill_keeps_zero_power_beams():
    own = list_word([(4, 0), (5, 0), (6, 0), (7, 0)])
    assert merge_words(own, FILL_WORD) == own
    assert merge_words(FILL_WORD, FILL_WORD) == FILL_WORD


def test_merge_orders_power_then_beam():
    own = list_word([(12, 100), (9, 50), (8, 7), (10, 7)])
    west = list_word([(1, 100), (3, 60), (0, 7), (2, 1)])
    merged = list_entries(merge_words(own, west))
    assert merged == [(1, 100), (12, 100), (3, 60), (9, 50)]
    assert merge_words(own, west) == merge_words(west, own)
