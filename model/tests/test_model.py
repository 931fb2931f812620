# =============================================================================
# test_model.py : instance rules, voiding, counters and the report row
# =============================================================================

import time

import numpy as np
import pytest

from bpe_datapath import (
    FILL_WORD, SUBCARRIERS, list_entries, list_word, narrow_signed, narrow_unsigned,
)
from bpe_gold import symbol_sequence
from bpe_model import Config, Instance, Symbol, identity, merge_instance, merge_row, sram_count

# =============================================================================
# Stimulus
# =============================================================================

def port_signal(config, slot, symbol, port, amplitudes, second):
    # Transmitted type 1 DMRS of one port, scaled per beam: the descrambled
    # sample is then 2 * amplitude * w_f(k') * w_t(l'), real.
    t, comb, cover = port >> 2, (port >> 1) & 1, port & 1
    sequence = symbol_sequence(slot, symbol, config.n_id, config.n_scid, config.crb_offset)
    k = np.arange(SUBCARRIERS)
    a = 1 - 2 * sequence[2 * (k // 2)].astype(np.int64)
    b = 1 - 2 * sequence[2 * (k // 2) + 1].astype(np.int64)
    weight = np.where(((k // 2) % 2 == 1) & (cover == 1), -1, 1)
    if second and t:
        weight = -weight
    weight = np.where(k % 2 == comb, weight, 0)
    scale = np.asarray(amplitudes, dtype=np.int64)[None, :]
    return (a * weight)[:, None] * scale, (b * weight)[:, None] * scale


def random_samples(rng, rows=SUBCARRIERS):
    return rng.integers(-32768, 32768, (rows, 32)), rng.integers(-32768, 32768, (rows, 32))


def run_pair(instance, slot, first, second, samples, ready=(True, True), counts=(None, None)):
    results = []
    for symbol, (i, q), is_ready, count in zip((first, second), samples, ready, counts):
        results.append(instance.symbol(slot, symbol, True, i, q, count=count, ready=is_ready))
    return results


def configured(config, beams=8):
    instance = Instance(beams)
    instance.apply(config)
    return instance


ENABLED = Config(enable=True)


# =============================================================================
# Scalar reference for one beam
# =============================================================================

def scalar_words(i, q, sequence, shift):
    words = np.zeros((273, 2, 2, 2), dtype=np.int64)
    for k in range(SUBCARRIERS):
        a = 1 - 2 * int(sequence[2 * (k // 2)])
        b = 1 - 2 * int(sequence[2 * (k // 2) + 1])
        y = (a * int(i[k]) + b * int(q[k]), a * int(q[k]) - b * int(i[k]))
        position = (k // 2) % 2
        for cover in range(2):
            weight = -1 if cover and position else 1
            for part in range(2):
                words[k // 12, k % 2, cover, part] += weight * y[part]
    return narrow_signed(words, shift, 16)


def scalar_slot(pairs, beam, config):
    port_sums = [0] * 8
    for slot, symbols, samples in pairs:
        stored = []
        for symbol, (i, q) in zip(symbols, samples):
            sequence = symbol_sequence(slot, symbol, config.n_id, config.n_scid, config.crb_offset)
            stored.append(scalar_words(i[:, beam], q[:, beam], sequence, config.despread_shift))
        for prb in range(config.prb_start, config.prb_start + config.prb_count):
            for t in range(2):
                for comb in range(2):
                    for cover in range(2):
                        first = stored[0][prb, comb, cover]
                        second = stored[1][prb, comb, cover]
                        code = first + second if t == 0 else first - second
                        code_i = narrow_signed(int(code[0]), config.code_shift, 12)
                        code_q = narrow_signed(int(code[1]), config.code_shift, 12)
                        port_sums[4 * t + 2 * comb + cover] += code_i ** 2 + code_q ** 2

    unused = [port for port in range(8) if not (config.port_mask >> port) & 1]
    noise = sum(port_sums[port] for port in unused)
    mean = (2 * noise + len(unused)) // (2 * len(unused))
    powers = []
    for port in range(8):
        if port in unused:
            powers.append(0)
        else:
            powers.append(narrow_unsigned(max(0, port_sums[port] - mean), config.report_shift, 26))
    return powers


# =============================================================================
# Data path through the instance
# =============================================================================

@pytest.mark.parametrize("port", range(8))
def test_port_signal_reaches_its_port(port):
    config = Config(enable=True, beam_group=1, port_mask=1 << port, n_id=321, crb_offset=3)
    instance = configured(config)
    amplitudes = np.zeros(32, dtype=np.int64)
    amplitudes[8:16] = [100 * (lane + 1) for lane in range(8)]
    samples = [port_signal(config, 4, symbol, port, amplitudes, second) for symbol, second in ((2, False), (3, True))]
    _, own = run_pair(instance, 4, 2, 3, samples)

    lane = 7
    stored = narrow_signed(12 * amplitudes[8 + lane], 4, 16)
    code = narrow_signed(2 * stored, 5, 12)
    expected = narrow_unsigned(273 * code * code, 8, 26)
    assert own.entries[port][0] == (15, expected)
    assert [beam for beam, _ in own.entries[port]] == [15, 14, 13, 12]
    for other in range(8):
        if other != port:
            assert own.entries[other] == [(8, 0), (9, 0), (10, 0), (11, 0)]


def test_slot_matches_scalar_reference():
    rng = np.random.default_rng(5)
    config = Config(enable=True, beam_group=3, n_id=1007, n_scid=1, crb_offset=57,
                    prb_start=10, prb_count=200, port_mask=0x35, dmrs_last=12,
                    despread_shift=2, code_shift=6, report_shift=3)
    instance = configured(config)
    pairs = []
    for symbols in ((2, 3), (11, 12)):
        samples = [random_samples(rng) for _ in symbols]
        for i, q in samples:
            i[:, 24] = -32768
            q[:, 24] = -32768
            i[:, 31] //= 64
            q[:, 31] //= 64
        pairs.append((9, symbols, samples))

    results = []
    for slot, symbols, samples in pairs:
        results += run_pair(instance, slot, *symbols, samples)
    assert results[:3] == [None, None, None]
    own = results[3]
    assert own.slot == 9
    for lane in (0, 7):
        assert own.powers[:, lane].tolist() == scalar_slot(pairs, 24 + lane, config)


def test_last_prb_counts():
    rng = np.random.default_rng(3)
    config = Config(enable=True, dmrs_last=6, port_mask=0x01)
    samples = []
    for _ in range(4):
        i = np.zeros((SUBCARRIERS, 32), dtype=np.int64)
        q = np.zeros_like(i)
        i[-12:] = rng.integers(-32768, 32768, (12, 32))
        q[-12:] = rng.integers(-32768, 32768, (12, 32))
        samples.append((i, q))

    one_pair = configured(config)
    run_pair(one_pair, 1, 5, 6, samples[:2])
    one_pair.symbol(1, 7, False)
    two_pairs = configured(config)
    run_pair(two_pairs, 1, 2, 3, samples[2:])
    run_pair(two_pairs, 1, 5, 6, samples[:2])
    two_pairs.symbol(1, 7, False)

    assert one_pair.lists[0].powers.any()
    assert two_pairs.lists[0].powers.any()
    reference = scalar_slot([(1, (5, 6), samples[:2])], 0, config)
    assert one_pair.lists[0].powers[:, 0].tolist() == reference


def test_longest_slot_fits_sums():
    # Each comb's k' = 0 samples descramble to -32,767 (1 + j) and k' = 1 to
    # zero, so every stored value saturates at -32,768 and the codes of t = 0
    # reach the largest energy, 2^23, in all 1,911 PRB pairs of a slot.
    config = Config(enable=True, dmrs_last=13, despread_shift=0, code_shift=0, report_shift=8)
    instance = configured(config)
    k = np.arange(SUBCARRIERS)
    for symbol in range(14):
        sequence = symbol_sequence(0, symbol, 0, 0, 0)
        a = 1 - 2 * sequence[2 * (k // 2)].astype(np.int64)
        b = 1 - 2 * sequence[2 * (k // 2) + 1].astype(np.int64)
        active = (k // 2) % 2 == 0
        i = np.where(active & (a != b), -a * 32767, 0)
        q = np.where(active & (a == b), -a * 32767, 0)
        own = instance.symbol(0, symbol, True, np.tile(i[:, None], 32), np.tile(q[:, None], 32))

    assert int(instance.port_sums.max()) == 1911 * 2 ** 23
    assert own.powers[:4].tolist() == [[1911 * 2 ** 15] * 8] * 4
    assert not own.powers[4:].any()


def test_extra_samples_are_dropped():
    rng = np.random.default_rng(8)
    samples = [random_samples(rng, SUBCARRIERS + 20) for _ in range(2)]
    clean = configured(ENABLED)
    _, expected = run_pair(clean, 0, 2, 3, [(i[:SUBCARRIERS], q[:SUBCARRIERS]) for i, q in samples])
    extra = configured(ENABLED)
    _, own = run_pair(extra, 0, 2, 3, samples)
    assert own.words == expected.words
    assert extra.counters["EXTRA"] == 2
    assert sum(extra.counters.values()) == 2


def test_full_band_symbol_is_fast():
    rng = np.random.default_rng(1)
    instance = configured(Config(enable=True, crb_offset=2199))
    samples = [random_samples(rng) for _ in range(2)]
    start = time.perf_counter()
    run_pair(instance, 0, 2, 3, samples)
    assert time.perf_counter() - start < 0.5


# =============================================================================
# Pairing and voiding
# =============================================================================

@pytest.fixture
def samples():
    rng = np.random.default_rng(21)
    return [random_samples(rng) for _ in range(2)]


def test_skipped_first_symbol_voids_slot(samples):
    instance = configured(Config(enable=True, crb_offset=2199, dmrs_last=1))
    results = run_pair(instance, 0, 0, 1, samples, ready=(False, True))
    assert results == [None, None]
    instance.symbol(0, 2, False)
    assert instance.counters == {"SHORT": 0, "EXTRA": 0, "UNPAIRED": 1, "SKIPPED": 1, "CUT": 0, "MASK_REJECT": 0}
    _, own = run_pair(instance, 1, 0, 1, samples)
    assert own is not None and own.slot == 1


def test_short_symbol_counted_at_next_start(samples):
    instance = configured(ENABLED)
    instance.symbol(0, 2, True, *samples[0], count=3000)
    assert instance.counters["SHORT"] == 0
    assert instance.symbol(0, 3, True, *samples[1]) is None
    assert instance.counters["SHORT"] == 1

    instance.symbol(1, 2, True, *samples[0])
    instance.symbol(1, 3, True, *samples[1], count=SUBCARRIERS - 1)
    assert not instance.lists
    instance.symbol(1, 4, False)
    assert instance.counters["SHORT"] == 2
    assert instance.counters["CUT"] == 0


def test_unpaired_first_symbol(samples):
    instance = configured(ENABLED)
    instance.symbol(0, 2, True, *samples[0])
    instance.symbol(0, 3, False)
    instance.symbol(0, 4, True, *samples[0])
    assert instance.symbol(0, 5, True, *samples[1]) is None
    assert instance.counters["UNPAIRED"] == 1

    instance.symbol(0, 9, True, *samples[0])
    instance.symbol(1, 0, False)
    assert instance.counters["UNPAIRED"] == 2
    assert not instance.lists


def test_cut_slot(samples):
    instance = configured(Config(enable=True, dmrs_last=12))
    run_pair(instance, 0, 2, 3, samples)
    instance.symbol(0, 4, False)
    assert instance.counters["CUT"] == 0
    instance.symbol(1, 0, False)
    assert instance.counters["CUT"] == 1
    assert not instance.lists


def test_events_after_slot_end_keep_the_list(samples):
    instance = configured(ENABLED)
    _, own = run_pair(instance, 0, 2, 3, samples)
    instance.symbol(0, 11, True, *samples[0], count=100)
    instance.symbol(0, 12, False)
    instance.symbol(1, 0, False)
    assert instance.lists == [own]
    assert instance.counters["SHORT"] == 1
    assert instance.counters["UNPAIRED"] == 1
    assert instance.counters["CUT"] == 0


def test_run_takes_a_symbol_sequence(samples):
    instance = configured(Config(enable=True, dmrs_last=12))
    sequence = [Symbol(slot=3, symbol=symbol, dmrs=False) for symbol in (0, 1)]
    sequence += [Symbol(3, 2, True, *samples[0], ready=False), Symbol(3, 3, True, *samples[1])]
    sequence += [Symbol(4, 11, True, *samples[0]), Symbol(4, 12, True, *samples[1])]
    produced = instance.run(sequence)
    assert [own.slot for own in produced] == [4]
    assert instance.counters["SKIPPED"] == 1


def test_repeated_symbol_is_rejected():
    instance = configured(ENABLED)
    instance.symbol(0, 2, False)
    with pytest.raises(ValueError):
        instance.symbol(0, 2, False)


# =============================================================================
# Configuration, resets and counters
# =============================================================================

def test_set_taken_at_next_slot_start(samples):
    instance = Instance()
    instance.symbol(0, 0, False)
    instance.apply(ENABLED)
    assert run_pair(instance, 0, 2, 3, samples) == [None, None]
    assert instance.config is None

    instance.symbol(1, 0, False)
    assert instance.config == ENABLED
    instance.apply(Config(enable=True, port_mask=0x01))
    _, own = run_pair(instance, 1, 2, 3, samples)
    assert any(power for _, power in own.entries[3])
    _, own = run_pair(instance, 2, 2, 3, samples)
    assert not any(power for _, power in own.entries[3])


def test_disabled_instance_counts_nothing(samples):
    instance = configured(Config(enable=False))
    run_pair(instance, 0, 2, 3, samples, ready=(False, False))
    instance.symbol(0, 4, True, count=5)
    instance.symbol(1, 0, False)
    assert not any(instance.counters.values())
    assert not instance.lists

    unconfigured = Instance()
    run_pair(unconfigured, 0, 2, 3, samples, ready=(False, True))
    assert not any(unconfigured.counters.values())


def test_mask_of_eight_ports_rejected_at_take(samples):
    instance = configured(Config(enable=True, port_mask=0x01))
    instance.symbol(0, 0, False)
    instance.apply(Config(enable=True, port_mask=0xFF))
    _, own = run_pair(instance, 1, 2, 3, samples)
    assert instance.counters["MASK_REJECT"] == 1
    assert instance.config.port_mask == 0x01
    assert not any(power for _, power in own.entries[1])


def test_forced_mask_decided_at_take(samples):
    instance = configured(Config(enable=True, port_mask=0x0F))
    instance.symbol(0, 0, False)
    instance.apply(Config(enable=True, port_mask=0x3C))
    instance.replace_held_mask(0xFF)
    _, own = run_pair(instance, 1, 2, 3, samples)
    assert instance.counters["MASK_REJECT"] == 1
    assert not instance.pending
    assert instance.config.port_mask == 0x0F
    assert any(power for _, power in own.entries[0])
    assert not any(power for _, power in own.entries[4])

    instance.apply(Config(enable=True, port_mask=0x3C))
    instance.replace_held_mask(0x7F)
    _, own = run_pair(instance, 2, 2, 3, samples)
    assert instance.counters["MASK_REJECT"] == 1
    assert instance.config == Config(enable=True, port_mask=0x7F)
    assert any(power for _, power in own.entries[0])
    assert not any(power for _, power in own.entries[7])


def test_held_mask_needs_a_pending_set():
    instance = configured(ENABLED)
    instance.symbol(0, 0, False)
    with pytest.raises(ValueError):
        instance.replace_held_mask(0x0F)


@pytest.mark.parametrize("fields", [
    {"prb_count": 0}, {"prb_start": 200, "prb_count": 74}, {"crb_offset": 2200},
    {"beam_group": 4}, {"despread_shift": 8}, {"port_mask": 0x100},
])
def test_illegal_set_is_refused(fields):
    with pytest.raises(ValueError):
        Instance().apply(Config(enable=True, **fields))


def test_apply_errors_follow_beams():
    assert Config(beam_group=7).apply_errors(beams=4) == []
    assert Config(beam_group=4).apply_errors(beams=8) != []
    assert Config(port_mask=0xFF).apply_errors() == ["more than seven ports in port_mask"]


def test_counters_saturate():
    instance = configured(ENABLED)
    for index in range(300):
        instance.symbol(index, 0, True, ready=False)
    assert instance.counters["SKIPPED"] == 255
    assert instance.register_words() == {"ERRORS0": 255 << 24, "ERRORS1": 0}


def test_compute_reset_reloads_held_set(samples):
    instance = configured(Config(enable=True, beam_group=2))
    run_pair(instance, 0, 0, 1, samples, ready=(False, True))
    instance.reset()
    assert instance.config is None
    assert not any(instance.counters.values())
    _, own = run_pair(instance, 0, 2, 3, samples)
    assert own.beam_group == 2

    instance.fabric_reset()
    instance.reset()
    assert run_pair(instance, 1, 2, 3, samples) == [None, None]
    assert instance.config is None


def test_register_writes():
    config = Config(enable=True, head=True, beam_group=3, n_id=0xBEEF, n_scid=1, crb_offset=2199,
                    prb_start=5, prb_count=100, port_mask=0x7F, dmrs_last=12,
                    despread_shift=1, code_shift=2, report_shift=9, west_timeout=1023)
    assert config.register_writes() == [
        (0x000, 0x3), (0x00C, 3), (0x010, 0x1BEEF), (0x014, 2199), (0x018, 0x00640005),
        (0x01C, 0x7F), (0x020, 12), (0x024, 0x921), (0x028, 1023),
    ]


# =============================================================================
# Report row
# =============================================================================

def row_lists(rng, slot=6, beams=8):
    lists = []
    i, q = random_samples(rng)
    i2, q2 = random_samples(rng)
    for group in range(32 // beams):
        instance = configured(Config(enable=True, beam_group=group, head=group == 0, port_mask=0x5F), beams)
        _, own = run_pair(instance, slot, 2, 3, [(i, q), (i2, q2)])
        lists.append(own)
    return lists


@pytest.mark.parametrize("beams", (8, 4))
def test_row_gives_top_four_of_all_beams(beams):
    lists = row_lists(np.random.default_rng(2), beams=beams)
    assert len(lists) == 32 // beams
    results = merge_row(lists)
    for port in range(8):
        every = [(beams * own.beam_group + lane, int(own.powers[port, lane])) for own in lists
                 for lane in range(beams)]
        assert sorted(beam for beam, _ in every) == list(range(32))
        expected = sorted(every, key=lambda entry: (-entry[1], entry[0]))[:4]
        assert list_entries(results[-1].words[port]) == expected
    assert all(result.unmerged == 0 and result.timeouts == 0 for result in results)


def test_row_with_a_voided_instance():
    lists = row_lists(np.random.default_rng(4))
    lists[2] = None
    results = merge_row(lists)
    assert results[2].words == results[1].words
    assert results[2].unmerged == 8
    expected = merge_row([lists[0], lists[1], lists[3]])
    assert results[3].words == expected[2].words


def test_head_ignores_west_and_fills():
    lists = row_lists(np.random.default_rng(9))
    west = [FILL_WORD ^ 1] * 8
    head = merge_instance(lists[0], west, head=True)
    assert head.words == lists[0].words
    assert merge_instance(None, west, head=True).words == [None] * 8
    zero = list_word([(4, 0), (5, 0), (6, 0), (7, 0)])
    assert merge_instance([zero] * 8, None, head=True).words == [zero] * 8


def test_missing_head_times_out_next_instance():
    lists = row_lists(np.random.default_rng(10))
    lists[0] = None
    results = merge_row(lists)
    assert results[0].words == [None] * 8
    assert results[1].words == lists[1].words
    assert results[1].timeouts == 8
    partial = merge_instance(lists[1], lists[2].words[:4] + [None] * 4, head=False)
    assert partial.timeouts == 4
    assert partial.words[4:] == lists[1].words[4:]


def test_row_of_eight_with_the_head_off():
    lists = row_lists(np.random.default_rng(12), beams=4)
    lists[0] = None
    results = merge_row(lists)
    assert results[1].words == lists[1].words
    assert results[1].timeouts == 8
    assert all(result.timeouts == 0 and result.unmerged == 0 for result in results[2:])
    for port in range(8):
        every = [(4 * own.beam_group + lane, int(own.powers[port, lane])) for own in lists[1:] for lane in range(4)]
        expected = sorted(every, key=lambda entry: (-entry[1], entry[0]))[:4]
        assert list_entries(results[-1].words[port]) == expected
        assert all(beam >= 4 for beam, _ in list_entries(results[-1].words[port]))


# =============================================================================
# Beams per instance
# =============================================================================

def test_identity_and_sram_count():
    assert identity(8) == 0x5B9E0908
    assert identity(4) == 0x5B9E0504
    assert [sram_count(beams) for beams in range(4, 9)] == [5, 6, 7, 8, 9]


@pytest.mark.parametrize("beams", range(4, 9))
def test_legal_groups_follow_beams(beams):
    legal = [group for group in range(16) if not Config(beam_group=group).apply_errors(beams)]
    assert legal == list(range(32 // beams))


@pytest.mark.parametrize("group", (8, 15))
def test_group_beyond_the_stream_is_refused(group):
    with pytest.raises(ValueError, match="beyond beam 31"):
        Instance(beams=4).apply(Config(enable=True, beam_group=group))


def test_group_sixteen_does_not_fit():
    assert Config(beam_group=15).field_errors() == []
    assert Config(beam_group=16).field_errors() == ["beam_group 16 does not fit 4 bits"]


@pytest.mark.parametrize("group", (0, 4, 7))
def test_four_beam_lane_takes_its_beam(group):
    port = 5
    first = 4 * group
    config = Config(enable=True, beam_group=group, port_mask=1 << port, n_id=321, crb_offset=3)
    instance = configured(config, beams=4)
    amplitudes = np.zeros(32, dtype=np.int64)
    amplitudes[first:first + 4] = [100 * (lane + 1) for lane in range(4)]
    amplitudes[(first + 4) % 32] = 5000
    samples = [port_signal(config, 4, symbol, port, amplitudes, second) for symbol, second in ((2, False), (3, True))]
    _, own = run_pair(instance, 4, 2, 3, samples)

    stored = narrow_signed(12 * 400, 4, 16)
    code = narrow_signed(2 * stored, 5, 12)
    expected = narrow_unsigned(273 * code * code, 8, 26)
    assert own.powers.shape == (8, 4)
    assert own.entries[port][0] == (first + 3, expected)
    assert [beam for beam, _ in own.entries[port]] == [first + 3, first + 2, first + 1, first]
