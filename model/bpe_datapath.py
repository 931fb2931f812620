# =============================================================================
# bpe_datapath.py : bit-exact arithmetic from samples to report words
# =============================================================================

import numpy as np

# =============================================================================
# Formats
# =============================================================================

PRBS              = 273
SUBCARRIERS       = 12 * PRBS
PORTS             = 8
STREAM_BEAMS      = 32
SAMPLE_BITS       = 16
DESCRAMBLED_BITS  = 18
DESPREAD_BITS     = 20
STORED_BITS       = 16
COVER_BITS        = 17
SQUARER_BITS      = 12
ENERGY_BITS       = 24
PORT_SUM_BITS     = 34
NOISE_SUM_BITS    = 37
POWER_BITS        = 26
BEAM_BITS         = 5
ENTRY_BITS        = POWER_BITS + BEAM_BITS
LIST_ENTRIES      = 4
LIST_BITS         = LIST_ENTRIES * ENTRY_BITS
FILL_BEAM         = STREAM_BEAMS - 1
POWER_MASK        = (1 << POWER_BITS) - 1
ENTRY_MASK        = (1 << ENTRY_BITS) - 1


# =============================================================================
# Narrowing
# =============================================================================

def _shift_round(value, shift):
    if shift > 0:
        value = value + (1 << (shift - 1))
    return value >> shift


def narrow_signed(value, shift, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(_shift_round(value.astype(np.int64), shift), low, high)
    return min(max(_shift_round(int(value), shift), low), high)


def narrow_unsigned(value, shift, width):
    high = (1 << width) - 1
    if isinstance(value, np.ndarray):
        return np.clip(_shift_round(value.astype(np.int64), shift), 0, high)
    return min(max(_shift_round(int(value), shift), 0), high)


def check_width(value, width, signed=True):
    low = -(1 << (width - 1)) if signed else 0
    high = (1 << (width - 1)) - 1 if signed else (1 << width) - 1
    values = np.asarray(value)
    if values.size and (values.min() < low or values.max() > high):
        raise OverflowError(f"value outside {width}-bit range")


# =============================================================================
# Descrambler and despreader
# =============================================================================

def signs(sequence):
    # a(k) = 1 - 2c(2m) and b(k) = 1 - 2c(2m+1) for both combs of index m.
    pairs = np.asarray(sequence, dtype=np.int64).reshape(-1, 2)
    a = np.repeat(1 - 2 * pairs[:, 0], 2)
    b = np.repeat(1 - 2 * pairs[:, 1], 2)
    return a, b


def descramble(i, q, a, b):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    if i.ndim == 2:
        a = a[:, None]
        b = b[:, None]
    return a * i + b * q, a * q - b * i


def despread(y_i, y_q):
    # Rows are subcarriers k = 12p + 4j + 2k' + d. The result is indexed
    # [prb, comb d, cover f, beam].
    beams = y_i.shape[1]
    shaped_i = y_i.reshape(PRBS, 3, 2, 2, beams)
    shaped_q = y_q.reshape(PRBS, 3, 2, 2, beams)
    d_i = np.stack([shaped_i[:, :, 0] + shaped_i[:, :, 1],
                    shaped_i[:, :, 0] - shaped_i[:, :, 1]], axis=3).sum(axis=1)
    d_q = np.stack([shaped_q[:, :, 0] + shaped_q[:, :, 1],
                    shaped_q[:, :, 0] - shaped_q[:, :, 1]], axis=3).sum(axis=1)
    return d_i, d_q


def stored_words(i, q, sequence, despread_shift):
    a, b = signs(sequence)
    y_i, y_q = descramble(i, q, a, b)
    check_width(y_i, DESCRAMBLED_BITS)
    check_width(y_q, DESCRAMBLED_BITS)

    d_i, d_q = despread(y_i, y_q)
    check_width(d_i, DESPREAD_BITS)
    check_width(d_q, DESPREAD_BITS)
    return (narrow_signed(d_i, despread_shift, STORED_BITS),
            narrow_signed(d_q, despread_shift, STORED_BITS))


# =============================================================================
# Power unit
# =============================================================================

def port_index(t, comb, cover):
    return 4 * t + 2 * comb + cover


def code_energies(first, second, code_shift):
    # first and second are (I, Q) pairs indexed [prb, comb, cover, beam].
    # The result is indexed [prb, port, beam] with port = 4t + 2d + f.
    first_i, first_q = first
    second_i, second_q = second
    covered_i = np.stack([first_i + second_i, first_i - second_i], axis=1)
    covered_q = np.stack([first_q + second_q, first_q - second_q], axis=1)
    code_i = narrow_signed(covered_i, code_shift, SQUARER_BITS)
    code_q = narrow_signed(covered_q, code_shift, SQUARER_BITS)
    energy = code_i * code_i + code_q * code_q
    check_width(energy, ENERGY_BITS, signed=False)
    return energy.reshape(energy.shape[0], PORTS, energy.shape[-1])


def unused_codes(port_mask):
    return [port for port in range(PORTS) if not (port_mask >> port) & 1]


def accumulate(energy, prb_start, prb_count, port_mask):
    window = energy[prb_start:prb_start + prb_count]
    port_sums = window.sum(axis=0)
    noise_sums = port_sums[unused_codes(port_mask)].sum(axis=0)
    check_width(port_sums, PORT_SUM_BITS, signed=False)
    check_width(noise_sums, NOISE_SUM_BITS, signed=False)
    return port_sums, noise_sums


# =============================================================================
# Slot end
# =============================================================================

def noise_mean(noise_sum, unused):
    return (2 * int(noise_sum) + unused) // (2 * unused)


def slot_end_powers(port_sums, noise_sums, port_mask, report_shift):
    # Indexed [port, beam]. Codes outside PORT_MASK report 0.
    unused = len(unused_codes(port_mask))
    ports, beams = port_sums.shape
    powers = np.zeros((ports, beams), dtype=np.int64)
    for beam in range(beams):
        mean = noise_mean(noise_sums[beam], unused)
        for port in range(ports):
            if (port_mask >> port) & 1:
                value = max(0, int(port_sums[port, beam]) - mean)
                powers[port, beam] = narrow_unsigned(value, report_shift, POWER_BITS)
    return powers


# =============================================================================
# Ranking and report words
# =============================================================================

def entry_key(entry):
    beam, power = entry
    return (-power, beam)


def rank(powers, beam_group):
    # Entries are (global beam, power), strongest first.
    ports, beams = powers.shape
    lists = []
    for port in range(ports):
        entries = [(beam_group * beams + lane, int(powers[port, lane])) for lane in range(beams)]
        lists.append(sorted(entries, key=entry_key)[:LIST_ENTRIES])
    return lists


def entry_word(beam, power):
    return (beam << POWER_BITS) | power


def list_word(entries):
    word = 0
    for index, (beam, power) in enumerate(entries):
        word |= entry_word(beam, power) << (ENTRY_BITS * index)
    return word


def list_entries(word):
    entries = []
    for index in range(LIST_ENTRIES):
        entry = (word >> (ENTRY_BITS * index)) & ENTRY_MASK
        entries.append((entry >> POWER_BITS, entry & POWER_MASK))
    return entries


FILL_WORD = list_word([(FILL_BEAM, 0)] * LIST_ENTRIES)


def merge_words(own_word, west_word):
    entries = list_entries(own_word) + list_entries(west_word)
    return list_word(sorted(entries, key=entry_key)[:LIST_ENTRIES])
