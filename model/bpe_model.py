# =============================================================================
# bpe_model.py : reference model of one instance and a row
# =============================================================================

import dataclasses

import numpy as np

from bpe_datapath import (
    FILL_WORD, NOISE_SUM_BITS, PORT_SUM_BITS, PORTS, PRBS, STREAM_BEAMS, SUBCARRIERS,
    accumulate, check_width, code_energies, list_word, merge_words, rank,
    slot_end_powers, stored_words,
)
from bpe_gold import symbol_sequence

# =============================================================================
# Constants
# =============================================================================

BEAMS_DEFAULT   = 8
BEAMS_MIN       = 4
BEAMS_MAX       = 8
MAX_CRB_OFFSET  = 2199
MAX_PORTS       = 7
COUNTER_MAX     = 255
EVENTS          = ("SHORT", "EXTRA", "UNPAIRED", "SKIPPED", "CUT", "MASK_REJECT")
SRAM_WORDS      = 256
ID_MAGIC        = 0x5B9E

FIELD_WIDTHS = {
    "beam_group":     4,
    "n_id":           16,
    "n_scid":         1,
    "crb_offset":     12,
    "prb_start":      9,
    "prb_count":      9,
    "port_mask":      8,
    "dmrs_last":      4,
    "despread_shift": 3,
    "code_shift":     3,
    "report_shift":   4,
    "west_timeout":   10,
}

ADDRESS = {
    "CTRL":          0x000,
    "APPLY":         0x004,
    "STATUS":        0x008,
    "BEAM_GROUP":    0x00C,
    "SCRAMBLE":      0x010,
    "CRB_OFFSET":    0x014,
    "PRB_RANGE":     0x018,
    "PORT_MASK":     0x01C,
    "DMRS_LAST":     0x020,
    "SHIFTS":        0x024,
    "WEST_TIMEOUT":  0x028,
    "ERRORS0":       0x030,
    "ERRORS1":       0x034,
    "REPORT_ERRORS": 0x038,
    "ID":            0x03C,
}


# =============================================================================
# Size and identity
# =============================================================================

def sram_count(beams):
    return -(-beams * PRBS // SRAM_WORDS)


def identity(beams):
    # ID register: magic, SRAMs and beams
    return ID_MAGIC << 16 | sram_count(beams) << 8 | beams


# =============================================================================
# Configuration set
# =============================================================================

@dataclasses.dataclass(frozen=True)
class Config:
    enable:         bool = False
    head:           bool = False
    beam_group:     int  = 0
    n_id:           int  = 0
    n_scid:         int  = 0
    crb_offset:     int  = 0
    prb_start:      int  = 0
    prb_count:      int  = PRBS
    port_mask:      int  = 0x0F
    dmrs_last:      int  = 3
    despread_shift: int  = 4
    code_shift:     int  = 5
    report_shift:   int  = 8
    west_timeout:   int  = 64

    def field_errors(self):
        errors = []
        for name, width in FIELD_WIDTHS.items():
            value = getattr(self, name)
            if not 0 <= value < (1 << width):
                errors.append(f"{name} {value} does not fit {width} bits")
        return errors

    def apply_errors(self, beams=BEAMS_DEFAULT, check_mask=True):
        errors = []
        if check_mask and bin(self.port_mask).count("1") > MAX_PORTS:
            errors.append("more than seven ports in port_mask")
        if self.prb_count == 0:
            errors.append("prb_count is 0")
        if self.prb_start + self.prb_count > PRBS:
            errors.append("prb_start + prb_count exceeds 273")
        if self.crb_offset > MAX_CRB_OFFSET:
            errors.append("crb_offset exceeds 2199")
        if (self.beam_group + 1) * beams > STREAM_BEAMS:
            errors.append("beam group beyond beam 31")
        return errors

    def register_writes(self):
        return [
            (ADDRESS["CTRL"],         int(self.enable) | int(self.head) << 1),
            (ADDRESS["BEAM_GROUP"],   self.beam_group),
            (ADDRESS["SCRAMBLE"],     self.n_id | self.n_scid << 16),
            (ADDRESS["CRB_OFFSET"],   self.crb_offset),
            (ADDRESS["PRB_RANGE"],    self.prb_start | self.prb_count << 16),
            (ADDRESS["PORT_MASK"],    self.port_mask),
            (ADDRESS["DMRS_LAST"],    self.dmrs_last),
            (ADDRESS["SHIFTS"],       self.despread_shift | self.code_shift << 4 | self.report_shift << 8),
            (ADDRESS["WEST_TIMEOUT"], self.west_timeout),
        ]


# =============================================================================
# Symbol and own list
# =============================================================================

@dataclasses.dataclass
class Symbol:
    slot:   int
    symbol: int
    dmrs:   bool
    i:      object = None
    q:      object = None
    count:  int    = None
    ready:  bool   = True


@dataclasses.dataclass(eq=False)
class OwnList:
    slot:       int
    beam_group: int
    head:       bool
    powers:     np.ndarray
    entries:    list
    words:      list


# =============================================================================
# One instance
# =============================================================================

class Instance:

    def __init__(self, beams=BEAMS_DEFAULT):
        if not BEAMS_MIN <= beams <= BEAMS_MAX:
            raise ValueError(f"beams {beams} outside {BEAMS_MIN}..{BEAMS_MAX}")
        self.beams = beams
        self.held = None
        self.pending = False
        self.lists = []
        self.reset()

    # Resets and configuration

    def reset(self):
        # The fabric side asks again for a held set when the compute side
        # leaves reset, so it is taken at the next slot start.
        self.config = None
        self.pending = self.held is not None
        self.counters = dict.fromkeys(EVENTS, 0)
        self.previous = None
        self.last_symbol = None
        self.pair_open = False
        self.first_ready = False
        self.first_words = None
        self._clear_slot()

    def fabric_reset(self):
        self.held = None
        self.pending = False

    def apply(self, config):
        # A mask of eight ports is let through here so that the check at the
        # take, which guards against a torn set, can be exercised.
        errors = config.field_errors() + config.apply_errors(self.beams, check_mask=False)
        if errors:
            raise ValueError("; ".join(errors))
        self.held = config
        self.pending = True

    def replace_held_mask(self, port_mask):
        # Stands for a holding set changed behind the handshake, as a fault
        # injection forces it. The check at the take then decides.
        if not self.pending:
            raise ValueError("no set is pending")
        if not 0 <= port_mask < 1 << FIELD_WIDTHS["port_mask"]:
            raise ValueError(f"port_mask {port_mask} does not fit 8 bits")
        self.held = dataclasses.replace(self.held, port_mask=port_mask)

    def register_words(self):
        counters = self.counters
        return {
            "ERRORS0": counters["SHORT"] | counters["EXTRA"] << 8
                       | counters["UNPAIRED"] << 16 | counters["SKIPPED"] << 24,
            "ERRORS1": counters["CUT"] | counters["MASK_REJECT"] << 8,
        }

    # Symbol processing

    def symbol(self, slot, symbol, dmrs, i=None, q=None, count=None, ready=True):
        if (slot, symbol) == self.previous:
            raise ValueError("a symbol must differ from the previous one in slot or symbol")
        if count is None:
            count = SUBCARRIERS if i is None else len(i)

        new_slot = self.previous is None or slot != self.previous[0]
        self._close_symbol()
        if new_slot:
            if self.previous is not None:
                self._close_slot()
            self._start_slot()
        self.previous = (slot, symbol)

        config = self.config
        if config is None or not config.enable:
            return None

        if not dmrs:
            if self.pair_open:
                self._close_open_pair()
            return None

        # The partner of a skipped first symbol is dropped and counted once, as UNPAIRED
        if self.pair_open and not self.first_ready:
            self._event("UNPAIRED")
            self.slot_void = True
            self.pair_open = False
            self.first_words = None
            return None

        if ready:
            if count > SUBCARRIERS:
                self._event("EXTRA")
            self.last_symbol = count
        else:
            self._event("SKIPPED")
            self.slot_void = True

        words = None
        if ready and count >= SUBCARRIERS and not self.slot_void and not self.slot_ended:
            words = self._stored_words(slot, symbol, i, q)

        if not self.pair_open:
            self.pair_open = True
            self.first_ready = ready
            self.first_words = words
            return None

        first = self.first_words
        self.pair_open = False
        self.first_words = None
        self.slot_paired = True
        if first is None or words is None or self.slot_void or self.slot_ended:
            return None

        energy = code_energies(first, words, config.code_shift)
        port_sums, noise_sums = accumulate(energy, config.prb_start, config.prb_count, config.port_mask)
        self.port_sums += port_sums
        self.noise_sums += noise_sums
        check_width(self.port_sums, PORT_SUM_BITS, signed=False)
        check_width(self.noise_sums, NOISE_SUM_BITS, signed=False)

        if symbol != config.dmrs_last:
            return None
        self.slot_ended = True
        return self._slot_end(slot)

    def run(self, symbols):
        produced = []
        for entry in symbols:
            own = self.symbol(entry.slot, entry.symbol, entry.dmrs, entry.i, entry.q, entry.count, entry.ready)
            if own is not None:
                produced.append(own)
        return produced

    # Internal steps

    def _event(self, name):
        self.counters[name] = min(self.counters[name] + 1, COUNTER_MAX)

    def _unpaired(self):
        self._event("UNPAIRED")
        self.slot_void = True
        self.pair_open = False
        self.first_words = None

    def _clear_slot(self):
        self.slot_void = False
        self.slot_paired = False
        self.slot_ended = False
        self.port_sums = np.zeros((PORTS, self.beams), dtype=np.int64)
        self.noise_sums = np.zeros(self.beams, dtype=np.int64)

    def _close_symbol(self):
        # A symbol is known to be short only when the next one starts.
        if self.last_symbol is not None and self.last_symbol < SUBCARRIERS:
            self._event("SHORT")
            self.slot_void = True
        self.last_symbol = None

    def _close_open_pair(self):
        # A skipped first symbol was counted as SKIPPED already
        if self.first_ready:
            self._unpaired()
        self.pair_open = False
        self.first_words = None

    def _close_slot(self):
        if self.pair_open:
            self._close_open_pair()
        if self.slot_paired and not self.slot_ended and not self.slot_void:
            self._event("CUT")

    def _start_slot(self):
        if self.pending:
            self.pending = False
            if bin(self.held.port_mask).count("1") > MAX_PORTS:
                self._event("MASK_REJECT")
            else:
                self.config = self.held
        self.pair_open = False
        self.first_words = None
        self._clear_slot()

    def _stored_words(self, slot, symbol, i, q):
        config = self.config
        if i is None or q is None:
            raise ValueError("a DMRS symbol needs I and Q samples")
        first = config.beam_group * self.beams
        lanes = slice(first, first + self.beams)
        lane_i = np.asarray(i, dtype=np.int64)[:SUBCARRIERS, lanes]
        lane_q = np.asarray(q, dtype=np.int64)[:SUBCARRIERS, lanes]
        if lane_i.shape != (SUBCARRIERS, self.beams) or lane_q.shape != lane_i.shape:
            raise ValueError("I and Q must hold 3276 rows of 32 beams")
        sequence = symbol_sequence(slot, symbol, config.n_id, config.n_scid, config.crb_offset)
        return stored_words(lane_i, lane_q, sequence, config.despread_shift)

    def _slot_end(self, slot):
        config = self.config
        powers = slot_end_powers(self.port_sums, self.noise_sums, config.port_mask, config.report_shift)
        entries = rank(powers, config.beam_group)
        own = OwnList(
            slot=slot,
            beam_group=config.beam_group,
            head=config.head,
            powers=powers,
            entries=entries,
            words=[list_word(port_entries) for port_entries in entries],
        )
        self.lists.append(own)
        return own


# =============================================================================
# Report chain
# =============================================================================

@dataclasses.dataclass
class MergeResult:
    words:     list
    unmerged:  int = 0
    timeouts:  int = 0


def merge_instance(own, west, head):
    # own and west are eight words or None. A None west word is one that
    # never arrived, so the own word of that port leaves alone on timeout.
    if isinstance(own, OwnList):
        own = own.words
    if head:
        if own is None:
            return MergeResult(words=[None] * PORTS)
        return MergeResult(words=[merge_words(word, FILL_WORD) for word in own])

    west = list(west) if west is not None else [None] * PORTS
    if own is None:
        unmerged = sum(word is not None for word in west)
        return MergeResult(words=west, unmerged=unmerged)

    words = []
    timeouts = 0
    for port in range(PORTS):
        if west[port] is None:
            words.append(own[port])
            timeouts += 1
        else:
            words.append(merge_words(own[port], west[port]))
    return MergeResult(words=words, timeouts=timeouts)


def merge_row(own_lists, head_first=True, west=None):
    # own_lists runs from west to east, one entry per instance for one slot.
    results = []
    for index, own in enumerate(own_lists):
        result = merge_instance(own, west, head_first and index == 0)
        results.append(result)
        west = result.words
    return results
