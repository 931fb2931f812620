# =============================================================================
# bpe_gold.py : DMRS Gold sequence and jump-ahead
# =============================================================================

import functools

import numpy as np

# =============================================================================
# Constants
# =============================================================================

NC           = 1600
STATE_BITS   = 31
STATE_MASK   = (1 << STATE_BITS) - 1
X1_TAPS      = (0, 3)
X2_TAPS      = (0, 1, 2, 3)
X1_INIT      = 1
BLOCK_BITS   = 28
BLOCK_MASK   = (1 << BLOCK_BITS) - 1
SLOT_MAX     = 255
SYMBOL_MAX   = 15
N_ID_MAX     = 65535
SYMBOL_BITS  = 3276


# =============================================================================
# Initial value
# =============================================================================

def c_init(slot, symbol, n_id, n_scid):
    if not 0 <= slot <= SLOT_MAX:
        raise ValueError(f"slot {slot} outside 0..{SLOT_MAX}")
    if not 0 <= symbol <= SYMBOL_MAX:
        raise ValueError(f"symbol {symbol} outside 0..{SYMBOL_MAX}")
    if not 0 <= n_id <= N_ID_MAX:
        raise ValueError(f"n_id {n_id} outside 0..{N_ID_MAX}")
    if n_scid not in (0, 1):
        raise ValueError(f"n_scid {n_scid} is not 0 or 1")

    upper = (14 * slot + symbol + 1) * (2 * n_id + 1)
    return ((upper << 17) + 2 * n_id + n_scid) & STATE_MASK


# =============================================================================
# Register stepping
# =============================================================================

# A state holds x(n) in bit 0 up to x(n+30) in bit 30.

def step(state, taps):
    feedback = 0
    for tap in taps:
        feedback ^= (state >> tap) & 1
    return (state >> 1) | (feedback << (STATE_BITS - 1))


def step_many(state, taps, steps):
    for _ in range(steps):
        state = step(state, taps)
    return state


def register_bits(state, taps, count):
    # Every tap is at most 3, so 28 new bits depend only on the current state.
    blocks = (count + BLOCK_BITS - 1) // BLOCK_BITS
    words = np.empty(blocks, dtype=np.uint32)
    for index in range(blocks):
        words[index] = state & BLOCK_MASK
        feedback = 0
        for tap in taps:
            feedback ^= state >> tap
        state = (state >> BLOCK_BITS) | ((feedback & BLOCK_MASK) << (STATE_BITS - BLOCK_BITS))

    positions = np.arange(BLOCK_BITS, dtype=np.uint32)
    bits = (words[:, None] >> positions) & 1
    return bits.reshape(-1)[:count].astype(np.uint8)


# =============================================================================
# GF(2) jump-ahead
# =============================================================================

# A matrix is a list of 31 columns, column j being the image of state bit j.

def apply_matrix(columns, vector):
    result = 0
    for column in columns:
        if vector & 1:
            result ^= column
        vector >>= 1
    return result


def multiply(left, right):
    return [apply_matrix(left, column) for column in right]


def transition_matrix(taps):
    return [step(1 << j, taps) for j in range(STATE_BITS)]


@functools.lru_cache(maxsize=64)
def jump_matrix(taps, steps):
    result = [1 << j for j in range(STATE_BITS)]
    power = transition_matrix(taps)
    while steps:
        if steps & 1:
            result = multiply(power, result)
        power = multiply(power, power)
        steps >>= 1
    return tuple(result)


def jump_states(init, skip):
    x1 = apply_matrix(jump_matrix(X1_TAPS, skip), X1_INIT)
    x2 = apply_matrix(jump_matrix(X2_TAPS, skip), init)
    return x1, x2


def stepped_states(init, skip):
    return step_many(X1_INIT, X1_TAPS, skip), step_many(init, X2_TAPS, skip)


def split_jump(init, skip):
    # The engine keeps 14 columns for c_init bits 30:17 and folds bits 16:0,
    # which hold only N_ID and N_SCID, into one constant per configuration.
    columns = jump_matrix(X2_TAPS, skip)
    constant = apply_matrix(columns[:17], init & ((1 << 17) - 1))
    return constant ^ apply_matrix(columns[17:], init >> 17)


# =============================================================================
# Sequence c(n)
# =============================================================================

def gold_stepped(init, start, count):
    x1 = step_many(X1_INIT, X1_TAPS, NC + start)
    x2 = step_many(init, X2_TAPS, NC + start)
    return register_bits(x1, X1_TAPS, count) ^ register_bits(x2, X2_TAPS, count)


def gold_sequence(init, start, count):
    x1, x2 = jump_states(init, NC + start)
    return register_bits(x1, X1_TAPS, count) ^ register_bits(x2, X2_TAPS, count)


def symbol_sequence(slot, symbol, n_id, n_scid, crb_offset):
    # Subcarrier k uses c(2m) and c(2m+1) with m = 6*crb_offset + k div 2,
    # which is entry 2*(k div 2) and the one after it.
    init = c_init(slot, symbol, n_id, n_scid)
    return gold_sequence(init, 12 * crb_offset, SYMBOL_BITS)
