#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : testbench case files from the reference model
# =============================================================================

import dataclasses
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from bpe_datapath import list_word  # noqa: E402
from bpe_model import Config, Instance, merge_instance  # noqa: E402

# =============================================================================
# Constants
# =============================================================================

SUBCARRIERS   = 3276
STREAM_BEAMS  = 32
PORTS         = 8
RECORD_BITS   = 192
MASK32        = 0xFFFFFFFF

RECORD_SET    = 0x01
RECORD_PLAN   = 0x02
RECORD_SYMBOL = 0x03
RECORD_WORD   = 0x04

ROLE_OWN      = 0
ROLE_WEST     = 1
ROLE_MERGED   = 2

HASHED_PORT   = 8
NO_NOISE      = 16

# Field layouts from bit 0 upwards, as in the testbench package
SET_FIELDS = [
    ("enable",       1),
    ("head",         1),
    ("beam_group",   3),
    ("n_id",         16),
    ("n_scid",       1),
    ("crb_offset",   12),
    ("prb_start",    9),
    ("prb_count",    9),
    ("port_mask",    8),
    ("dmrs_last",    4),
    ("shifts",       12),
    ("west_timeout", 10),
]

PLAN_FIELDS = [
    ("slot",      8),
    ("symbols",   7),
    ("own_valid", 1),
    ("errors0",   32),
    ("errors1",   32),
]

SYMBOL_FIELDS = [
    ("slot",            8),
    ("symbol",          4),
    ("dmrs",            1),
    ("second",          1),
    ("samples",         13),
    ("gap_every",       8),
    ("gap_length",      4),
    ("seed",            16),
    ("noise_shift",     5),
    ("strong_on",       1),
    ("amplitude_shift", 4),
    ("port_select",     4),
    ("prb_low",         9),
    ("prb_high",        9),
    ("const_on",        1),
    ("const_beam",      5),
    ("beam_group",      3),
    ("n_id",            16),
    ("n_scid",          1),
    ("crb_offset",      12),
    ("ready",           1),
    ("every_beam",      1),
]

WORD_FIELDS = [
    ("list", 124),
    ("port", 3),
    ("role", 2),
]


# =============================================================================
# Stimulus recipe
# =============================================================================

def mix32(value):
    x = np.asarray(value, dtype=np.uint64) & MASK32
    x = x ^ (x >> 16)
    x = (x * 0x7FEB352D) & MASK32
    x = x ^ (x >> 15)
    x = (x * 0x846CA68B) & MASK32
    x = x ^ (x >> 16)
    return x


def seed_key(seed):
    return int(mix32((seed + 0x9E3779B9) & MASK32))


def c_init(slot, symbol, n_id, n_scid):
    upper = (14 * slot + symbol + 1) * (2 * n_id + 1)
    return ((upper << 17) + 2 * n_id + n_scid) & 0x7FFFFFFF


def symbol_sequence(init, crb_offset):
    # Plain stepping of both registers, with x(n) in bit 0 of each state
    x1 = 1
    x2 = init
    skip = 1600 + 12 * crb_offset
    bits = np.zeros(SUBCARRIERS, dtype=np.int64)
    for n in range(skip + SUBCARRIERS):
        if n >= skip:
            bits[n - skip] = (x1 ^ x2) & 1
        x1 = (x1 >> 1) | ((((x1 >> 3) ^ x1) & 1) << 30)
        x2 = (x2 >> 1) | ((((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30)
    return bits


@dataclasses.dataclass
class Symbol:
    slot:            int
    symbol:          int
    dmrs:            bool = False
    second:          bool = False
    samples:         int  = SUBCARRIERS
    gap_every:       int  = 0
    gap_length:      int  = 0
    seed:            int  = 1
    noise_shift:     int  = 4
    strong_on:       bool = False
    amplitude_shift: int  = 0
    port_select:     int  = HASHED_PORT
    prb_low:         int  = 0
    prb_high:        int  = 272
    const_on:        bool = False
    const_beam:      int  = 0
    beam_group:      int  = 0
    n_id:            int  = 0
    n_scid:          int  = 0
    crb_offset:      int  = 0
    ready:           bool = True
    every_beam:      bool = False

    def iq(self, beams):
        count = self.samples
        k = np.arange(count, dtype=np.int64)
        stream = np.arange(STREAM_BEAMS, dtype=np.int64)
        key = seed_key(self.seed)

        index = (stream[None, :] << 24) | (self.slot << 16) | (self.symbol << 12) | (k[:, None] & 0xFFF)
        hashed = mix32(index ^ key).astype(np.int64)
        i = np.zeros((count, STREAM_BEAMS), dtype=np.int64)
        q = np.zeros((count, STREAM_BEAMS), dtype=np.int64)
        if self.noise_shift < NO_NOISE:
            i += (((hashed & 0xFFFF) ^ 0x8000) - 0x8000) >> self.noise_shift
            q += (((hashed >> 16) ^ 0x8000) - 0x8000) >> self.noise_shift

        if self.strong_on:
            code = symbol_sequence(c_init(self.slot, self.symbol, self.n_id, self.n_scid), self.crb_offset)
            first = beams * self.beam_group
            targets = range(STREAM_BEAMS) if self.every_beam else range(first, first + beams)
            for beam in targets:
                strong = int(mix32((0x40000000 | beam << 8 | self.slot) ^ key))
                port = strong & 7 if self.port_select >= HASHED_PORT else self.port_select
                amplitude = ((strong >> 3) & 0x1FFF | 0x400) >> self.amplitude_shift
                used = k[(k & 1) == (port >> 1 & 1)]
                used = used[used < SUBCARRIERS]
                negate = ((port & 1) & (used >> 1 & 1)) ^ ((port >> 2) & int(self.second))
                value = np.where(negate == 1, -amplitude, amplitude)
                pair = 2 * (used // 2)
                i[used, beam] += np.where(code[pair] == 1, -value, value)
                q[used, beam] += np.where(code[pair + 1] == 1, -value, value)

        i = np.clip(i, -32768, 32767)
        q = np.clip(q, -32768, 32767)
        prb = k // 12
        outside = (prb < self.prb_low) | (prb > self.prb_high)
        i[outside, :] = 0
        q[outside, :] = 0
        if self.const_on:
            i[:, self.const_beam] = -32768
            q[:, self.const_beam] = -32768
        return i, q


# =============================================================================
# Records
# =============================================================================

def pack(kind, fields, values):
    word = 0
    position = 0
    for name, width in fields:
        value = int(values[name])
        if not 0 <= value < (1 << width):
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        word |= value << position
        position += width
    if position > RECORD_BITS - 8:
        raise ValueError("record too wide")
    return word | kind << (RECORD_BITS - 8)


def set_values(config):
    values = dataclasses.asdict(config)
    values["shifts"] = config.despread_shift | config.code_shift << 4 | config.report_shift << 8
    return values


# =============================================================================
# Slots
# =============================================================================

def stimulus(config):
    return {
        "beam_group": config.beam_group,
        "n_id":       config.n_id,
        "n_scid":     config.n_scid,
        "crb_offset": config.crb_offset,
    }


def slot_symbols(slot, config, seed, layout, ready=None, **options):
    # layout holds ("data", symbol, samples) and ("dmrs", symbol) or
    # ("dmrs", symbol, samples); DMRS symbols alternate first and second.
    ready = ready or {}
    symbols = []
    second = False
    for part in layout:
        kind, number = part[0], part[1]
        samples = part[2] if len(part) > 2 else SUBCARRIERS
        if kind == "data":
            symbols.append(Symbol(slot=slot, symbol=number, samples=samples, seed=seed + number,
                                  noise_shift=0, **stimulus(config)))
            second = False
            continue
        fields = {"noise_shift": 4, "strong_on": True}
        fields.update(options)
        symbols.append(Symbol(slot=slot, symbol=number, dmrs=True, second=second, samples=samples,
                              seed=seed + number, ready=ready.get(number, True), **stimulus(config), **fields))
        second = not second
    return symbols


ONE_PAIR  = [("data", 0, 400), ("dmrs", 1), ("dmrs", 2), ("data", 3, 100)]
TWO_PAIRS = [("data", 0, 400), ("dmrs", 1), ("dmrs", 2), ("data", 3, 100), ("dmrs", 4), ("dmrs", 5),
             ("data", 6, 100)]


def west_lists(own, slot, beam_group, seed, beams):
    # Lists of a west neighbour: beams of other groups, powers around the own
    # ones, with some equal powers to exercise the order by beam index.
    others = [beam for beam in range(STREAM_BEAMS) if beam // beams != beam_group]
    words = []
    for port in range(PORTS):
        own_powers = [power for _, power in own.entries[port]] if own is not None else [0]
        scale = max(own_powers) * 2 + 64
        entries = []
        used = set()
        for index in range(4):
            hashed = int(mix32((seed * 977 + slot * 31 + port * 7 + index) & MASK32))
            beam = others[hashed % len(others)]
            while beam in used:
                beam = others[(others.index(beam) + 1) % len(others)]
            used.add(beam)
            power = (hashed >> 8) % scale
            if index == 1 and own is not None:
                power = own_powers[index]
            entries.append((beam, min(power, (1 << 26) - 1)))
        entries.sort(key=lambda entry: (-entry[1], entry[0]))
        words.append(list_word(entries))
    return words


# =============================================================================
# Case files
# =============================================================================

def feed(model, symbols):
    # Own list of the last slot end among the symbols, if any
    own = None
    for symbol in symbols:
        if symbol.dmrs:
            i, q = symbol.iq(model.beams)
            result = model.symbol(symbol.slot, symbol.symbol, True, i, q, count=symbol.samples,
                                  ready=symbol.ready)
        else:
            result = model.symbol(symbol.slot, symbol.symbol, False, count=symbol.samples)
        if result is not None:
            own = result
    return own


class CaseFile:

    def __init__(self, name, beams):
        self.name = name
        self.records = []
        self.sets = []
        self.plans = 0
        self.model = Instance(beams=beams)
        self.merged = None

    def add_set(self, **fields):
        config = Config(**fields)
        self.sets.append(config)
        self.records.append(pack(RECORD_SET, SET_FIELDS, set_values(config)))
        return len(self.sets) - 1

    def apply(self, index):
        self.model.apply(self.sets[index])

    def plan(self, symbols, west=None, head=False, model=None, west_seed=1, fed=None, reset_after=None,
             west_words=None):
        # fed symbols reach the model; the rest are cut off by a reset. With
        # reset_after the compute side is reset after that many symbols and
        # the stream runs on. west_words, if given, are the west copy's words.
        model = model or self.model
        if reset_after is None:
            own = feed(model, symbols[:fed])
        else:
            feed(model, symbols[:reset_after])
            model.reset()

            # The held set is asked for again only after the rest of the cut
            # symbol has started a slot, so that slot start does not take it.
            pending = model.pending
            model.pending = False
            own = feed(model, symbols[reset_after:])
            model.pending = pending
        slot = symbols[0].slot

        if west:
            group = model.config.beam_group if model.config is not None else 0
            west_words = west_lists(own, slot, group, west_seed, model.beams)
        merged = merge_instance(own, None if head else west_words, head).words
        self.merged = merged

        registers = model.register_words()
        self.records.append(pack(RECORD_PLAN, PLAN_FIELDS, {
            "slot":      slot,
            "symbols":   len(symbols),
            "own_valid": own is not None,
            "errors0":   registers["ERRORS0"],
            "errors1":   registers["ERRORS1"],
        }))
        for symbol in symbols:
            values = dataclasses.asdict(symbol)
            self.records.append(pack(RECORD_SYMBOL, SYMBOL_FIELDS, values))
        for port in range(PORTS):
            if own is not None:
                self.records.append(pack(RECORD_WORD, WORD_FIELDS, {"list": own.words[port], "port": port,
                                                                    "role": ROLE_OWN}))
            if west_words is not None:
                self.records.append(pack(RECORD_WORD, WORD_FIELDS, {"list": west_words[port], "port": port,
                                                                    "role": ROLE_WEST}))
            if merged[port] is not None:
                self.records.append(pack(RECORD_WORD, WORD_FIELDS, {"list": merged[port], "port": port,
                                                                    "role": ROLE_MERGED}))
        self.plans += 1
        return self.plans - 1, own

    def write(self, folder):
        digits = RECORD_BITS // 4
        lines = [f"// {self.name}.hex: generated by tests/gen_cases.py, do not edit",
                 f"// {len(self.sets)} sets, {self.plans} plans, {len(self.records)} records"]
        lines += [f"{record:0{digits}x}" for record in self.records]
        (folder / f"{self.name}.hex").write_text("\n".join(lines) + "\n")


def fresh(config, beams, take=None):
    # A model that has taken config, for a slot whose outcome has two forms
    model = Instance(beams=beams)
    model.apply(config)
    for symbol in take or []:
        model.symbol(symbol.slot, symbol.symbol, False, count=symbol.samples)
    return model


def data_symbol(slot, samples=200, seed=9):
    return Symbol(slot=slot, symbol=0, samples=samples, seed=seed, noise_shift=0)


def group_for(number, beams):
    # Groups 0 to 3 become the last four legal groups, so a block with fewer
    # beams runs on the groups that 8 beams refuses.
    return number + STREAM_BEAMS // beams - 4


# =============================================================================
# Runs
# =============================================================================

def workload(beams):
    case = CaseFile("workload", beams)
    common = dict(enable=True, beam_group=group_for(1, beams), n_id=0x2A5, crb_offset=17, port_mask=0x3B,
                  dmrs_last=5)
    head = case.add_set(head=True, **common)
    row = case.add_set(head=False, **common)
    layout = [("data", 0), ("dmrs", 1), ("dmrs", 2), ("data", 3), ("dmrs", 4), ("dmrs", 5)]

    case.apply(head)
    case.plan(slot_symbols(3, case.sets[head], 300, layout), head=True)
    case.apply(row)
    for slot in (4, 5, 6):
        case.plan(slot_symbols(slot, case.sets[row], 300 + 20 * slot, layout), west=True, west_seed=slot)
    return case


def head(beams):
    case = CaseFile("head", beams)
    first = case.add_set(enable=True, head=True, beam_group=group_for(0, beams), n_id=77, crb_offset=1, port_mask=0x7F,
                         dmrs_last=2)
    last = case.add_set(enable=True, head=True, beam_group=group_for(3, beams), n_id=1000, n_scid=1, crb_offset=100,
                        port_mask=0x81, dmrs_last=2)

    case.apply(first)
    case.plan(slot_symbols(7, case.sets[first], 700, ONE_PAIR), head=True)
    case.plan(slot_symbols(8, case.sets[first], 720, ONE_PAIR, amplitude_shift=2), head=True)
    case.apply(last)
    case.plan(slot_symbols(9, case.sets[last], 740, ONE_PAIR), head=True)
    case.plan(slot_symbols(10, case.sets[last], 760, [("data", 0, 400), ("dmrs", 1), ("data", 2, 100)]), head=True)
    return case


def west(beams):
    case = CaseFile("west", beams)
    common = dict(enable=True, n_id=4242, crb_offset=5, port_mask=0x5B, dmrs_last=2)
    head = case.add_set(head=True, beam_group=group_for(2, beams), west_timeout=64, **common)
    row = case.add_set(head=False, beam_group=group_for(2, beams), west_timeout=64, **common)
    east = case.add_set(head=False, beam_group=group_for(3, beams), west_timeout=24, **common)
    void = [("data", 0, 400), ("dmrs", 1), ("dmrs", 2, 3000), ("data", 3, 100)]

    case.apply(head)
    case.plan(slot_symbols(10, case.sets[head], 1000, ONE_PAIR), head=True)
    case.apply(row)
    for slot in range(11, 18):
        layout = void if slot == 16 else ONE_PAIR
        case.plan(slot_symbols(slot, case.sets[row], 1000 + 10 * slot, layout), west=True, west_seed=slot)
    case.apply(east)
    case.plan(slot_symbols(18, case.sets[east], 1200, ONE_PAIR), west=True, west_seed=18)
    return case


def errors(beams):
    case = CaseFile("errors", beams)
    base = dict(enable=True, head=True, beam_group=group_for(1, beams), n_id=512, crb_offset=7, port_mask=0x0F,
                dmrs_last=2)
    normal = case.add_set(**base)
    two = case.add_set(**{**base, "dmrs_last": 5})
    far = case.add_set(**{**base, "crb_offset": 2199})
    case.add_set(**{**base, "port_mask": 0xFF})
    off = case.add_set(**{**base, "enable": False, "head": False})

    case.apply(normal)
    case.plan(slot_symbols(20, case.sets[normal], 2000, ONE_PAIR), head=True)
    case.plan(slot_symbols(21, case.sets[normal], 2020, [("data", 0, 400), ("dmrs", 1), ("data", 2, 100)]), head=True)
    case.plan(slot_symbols(22, case.sets[normal], 2040, [("data", 0, 400), ("dmrs", 1), ("dmrs", 2, 3000),
                                                         ("data", 3, 100)]), head=True)
    case.plan(slot_symbols(23, case.sets[normal], 2060, [("data", 0, 400), ("dmrs", 1), ("dmrs", 2, 3300),
                                                         ("data", 3, 100)]), head=True)
    case.apply(far)
    case.plan(slot_symbols(24, case.sets[far], 2080, [("dmrs", 0), ("dmrs", 1), ("data", 2, 100)], ready={0: False}),
              head=True)
    case.apply(two)
    case.plan(slot_symbols(25, case.sets[two], 2100, [("data", 0, 400), ("dmrs", 1), ("dmrs", 2), ("data", 3, 100),
                                                      ("dmrs", 4, 3000), ("dmrs", 5), ("data", 6, 100)]), head=True)
    case.plan(slot_symbols(26, case.sets[two], 2120, ONE_PAIR), head=True)
    case.apply(normal)
    case.plan(slot_symbols(27, case.sets[normal], 2140, ONE_PAIR), head=True)
    case.apply(off)
    case.plan(slot_symbols(28, case.sets[off], 2160, [("data", 0, 400), ("dmrs", 1), ("dmrs", 2, 3000),
                                                      ("data", 3, 100)]), west=True, west_seed=28)
    return case


def ahb(beams):
    case = CaseFile("ahb", beams)
    common = dict(enable=True, head=True, beam_group=group_for(1, beams), n_id=600, dmrs_last=2)
    first = case.add_set(crb_offset=4, port_mask=0x7F, report_shift=8, **common)
    second = case.add_set(crb_offset=6, port_mask=0xFE, report_shift=7, **common)

    # A second APPLY at each offset: the set of the first is taken whole
    for index in range(8):
        chosen = first if index % 2 == 0 else second
        case.apply(chosen)
        case.plan(slot_symbols(50 + index % 2, case.sets[chosen], 5000 + 20 * index, ONE_PAIR), head=True)

    # A fabric reset at each offset: the new set or the old one is taken whole
    for index in range(8):
        slot = 60 + 3 * index
        chosen, old = (first, second) if index % 2 == 0 else (second, first)
        take = [data_symbol(slot)]
        symbols = slot_symbols(slot + 1, case.sets[chosen], 5200 + 20 * index, ONE_PAIR)
        case.apply(old)
        case.plan(take)
        case.apply(chosen)
        case.plan(symbols, head=True)
        case.plan(symbols, head=True, model=fresh(case.sets[old], beams, take))
    return case


def resets(beams):
    case = CaseFile("resets", beams)
    common = dict(enable=True, beam_group=group_for(2, beams), n_id=1234, port_mask=0x1F, dmrs_last=2)
    head = case.add_set(head=True, crb_offset=9, **common)
    row = case.add_set(head=False, crb_offset=9, **common)
    far = case.add_set(head=False, crb_offset=2199, **common)
    first = case.add_set(head=True, crb_offset=5, **{**common, "port_mask": 0x3C}, report_shift=7)
    second = case.add_set(head=True, crb_offset=8, **common)

    case.apply(head)
    case.plan(slot_symbols(70, case.sets[head], 7000, ONE_PAIR), head=True)

    # Compute reset while the west words of slot 71 arrive
    case.apply(row)
    case.plan(slot_symbols(71, case.sets[row], 7010, [("data", 0, 400), ("dmrs", 1), ("dmrs", 2), ("data", 3, 800)]),
              west=True, west_seed=71)
    case.model.reset()
    case.model.symbol(71, 3, False, count=1)
    case.plan(slot_symbols(72, case.sets[row], 7020, ONE_PAIR), west=True, west_seed=72)

    # Fabric reset in mid slot, then a compute reset without a held set
    case.plan(slot_symbols(73, case.sets[row], 7030, ONE_PAIR), west=True, west_seed=73)
    case.model.fabric_reset()
    case.model.reset()
    case.plan(slot_symbols(74, case.sets[row], 7040, ONE_PAIR), west=True, west_seed=74)
    case.apply(row)
    case.plan(slot_symbols(75, case.sets[row], 7050, ONE_PAIR), west=True, west_seed=75)

    # Skipped slot, then a compute reset in mid pair
    case.apply(far)
    case.plan(slot_symbols(76, case.sets[far], 7060, [("dmrs", 0), ("dmrs", 1), ("data", 2, 100)], ready={0: False}),
              west=True, west_seed=76)
    case.apply(row)
    interrupted = slot_symbols(77, case.sets[row], 7070, ONE_PAIR)
    case.plan(interrupted[:3], fed=2)
    case.model.reset()
    case.plan(slot_symbols(78, case.sets[row], 7080, ONE_PAIR), west=True, west_seed=78)

    # Minimum-length resets in each hclk cycle of a configuration transfer
    index = 0
    for variant in ("compute", "fabric", "both"):
        for offset in range(1, 15):
            slot = 80 + 4 * index
            take = [data_symbol(slot)]
            trigger = [data_symbol(slot + 1)]
            case.apply(second)
            case.plan(take)
            case.apply(first)
            case.plan(trigger)
            if variant == "compute":
                case.model.reset()
            elif variant == "fabric":
                case.model.fabric_reset()
            else:
                case.model.fabric_reset()
                case.model.reset()
            if variant == "both":
                case.plan([data_symbol(slot + 2)])
            else:
                symbols = slot_symbols(slot + 2, case.sets[first], 7200 + 10 * index, ONE_PAIR)
                case.plan(symbols, head=True)
                case.plan(symbols, head=True, model=fresh(case.sets[second], beams, take))
            index += 1
    return case


def band(beams):
    case = CaseFile("band", beams)
    base = dict(enable=True, head=True, beam_group=group_for(2, beams), n_id=99, crb_offset=0, port_mask=0x0F,
                dmrs_last=2)
    one = case.add_set(**base)
    two = case.add_set(**{**base, "dmrs_last": 5})
    middle = case.add_set(**{**base, "prb_start": 100, "prb_count": 50})
    lowest = case.add_set(**{**base, "prb_start": 0, "prb_count": 1})
    highest = case.add_set(**{**base, "prb_start": 272, "prb_count": 1})
    loud = case.add_set(**{**base, "despread_shift": 0, "code_shift": 0, "report_shift": 0})
    quiet = case.add_set(**{**base, "despread_shift": 7, "code_shift": 7, "report_shift": 15})

    # Power in PRB 272 alone, one and two pairs
    case.apply(one)
    _, own = case.plan(slot_symbols(40, case.sets[one], 4000, ONE_PAIR, prb_low=272, prb_high=272), head=True)
    assert own is not None and own.powers.any(), "PRB 272 case gives no power"
    case.apply(two)
    _, own = case.plan(slot_symbols(41, case.sets[two], 4020, TWO_PAIRS, prb_low=272, prb_high=272), head=True)
    assert own is not None and own.powers.any(), "PRB 272 case gives no power"

    # Every sample of one beam at I = Q = -32768
    first = beams * base["beam_group"]
    case.apply(one)
    case.plan(slot_symbols(42, case.sets[one], 4040, ONE_PAIR, const_on=True, const_beam=first + beams - 3),
              head=True)
    case.plan(slot_symbols(43, case.sets[one], 4060, ONE_PAIR, const_on=True, const_beam=first, noise_shift=NO_NOISE),
              head=True)

    # PRB ranges, with gaps in the stream
    for index, chosen in enumerate((middle, lowest, highest)):
        case.apply(chosen)
        case.plan(slot_symbols(44 + index, case.sets[chosen], 4080 + 20 * index, ONE_PAIR, gap_every=97,
                               gap_length=2), head=True)

    # Narrowing at both ends of the shifts
    case.apply(loud)
    case.plan(slot_symbols(47, case.sets[loud], 4140, ONE_PAIR, noise_shift=0), head=True)
    case.apply(quiet)
    case.plan(slot_symbols(48, case.sets[quiet], 4160, ONE_PAIR), head=True)

    # Unnarrowed reports show the rounding of the noise mean for 1 to 7 unused codes
    for index, mask in enumerate((0x7F, 0x3E, 0x1C, 0x11, 0x03, 0x40)):
        chosen = case.add_set(**{**base, "port_mask": mask, "report_shift": 0})
        case.apply(chosen)
        case.plan(slot_symbols(49 + index, case.sets[chosen], 4180 + 20 * index, ONE_PAIR, amplitude_shift=3,
                               noise_shift=5), head=True)
    return case


def configuration(beams):
    case = CaseFile("config", beams)
    base = dict(enable=True, head=True, beam_group=group_for(0, beams), n_id=31, port_mask=0x0F)
    near = case.add_set(crb_offset=3, dmrs_last=2, **base)
    far_early = case.add_set(crb_offset=2199, dmrs_last=1, **base)
    far = case.add_set(crb_offset=2199, dmrs_last=2, **base)
    before = case.add_set(crb_offset=10, dmrs_last=2, report_shift=6, **{**base, "port_mask": 0x33})
    after = case.add_set(crb_offset=10, dmrs_last=2, report_shift=9, **base)
    skipped = [("dmrs", 0), ("dmrs", 1), ("data", 2, 100)]

    case.apply(near)
    case.plan(slot_symbols(30, case.sets[near], 3000, ONE_PAIR), head=True)
    case.apply(far_early)
    case.plan(slot_symbols(31, case.sets[far_early], 3020, skipped, ready={0: False}), head=True)
    case.plan(slot_symbols(32, case.sets[far_early], 3040, skipped), head=True)
    case.model.reset()
    case.plan(slot_symbols(33, case.sets[far_early], 3060, skipped, ready={0: False}), head=True)
    case.apply(far)
    case.plan(slot_symbols(34, case.sets[far], 3080, [("data", 0), ("dmrs", 1), ("dmrs", 2), ("data", 3, 100)]),
              head=True)
    case.apply(before)
    case.plan(slot_symbols(35, case.sets[before], 3100, [("data", 0, 400), ("dmrs", 1), ("dmrs", 2)]), head=True)
    case.apply(after)
    case.plan(slot_symbols(36, case.sets[after], 3120, ONE_PAIR), head=True)

    # DMRS_LAST values that set and clear each of its bits, with a pair at the
    # value with bit 2 flipped where the source may send one
    layouts = {
        13: [("data", 0, 400), ("dmrs", 8), ("dmrs", 9), ("dmrs", 12), ("dmrs", 13)],
        6:  [("data", 0, 400), ("dmrs", 1), ("dmrs", 2), ("dmrs", 5), ("dmrs", 6), ("data", 7, 100)],
        9:  [("data", 0, 400), ("dmrs", 4), ("dmrs", 5), ("dmrs", 8), ("dmrs", 9), ("data", 10, 100)],
    }
    for index, (last, report_shift) in enumerate(((13, 8), (6, 7), (9, 10))):
        chosen = case.add_set(crb_offset=10, dmrs_last=last, report_shift=report_shift, **base)
        case.apply(chosen)
        case.plan(slot_symbols(37 + index, case.sets[chosen], 3140 + 20 * index, layouts[last]), head=True)
    return case


def short_pairs(slot, config, seed, count, ready=True):
    # count one-sample DMRS symbols, alternately first and second of a pair
    layout = [("dmrs", 1 + index % 2, 1) for index in range(count)]
    return slot_symbols(slot, config, seed, layout, ready={1: ready, 2: ready}, strong_on=False)


def counters(beams):
    case = CaseFile("counters", beams)
    base = dict(enable=True, beam_group=group_for(3, beams), n_id=965, port_mask=0x6A, dmrs_last=2)
    head = case.add_set(head=True, crb_offset=3, **base)
    far = case.add_set(head=True, crb_offset=2199, **base)
    row = case.add_set(head=False, crb_offset=3, west_timeout=40, **base)

    # Own list of slot 255
    case.apply(head)
    case.plan(slot_symbols(255, case.sets[head], 12000, ONE_PAIR), head=True)

    # SHORT to 253, to 255 with a full second symbol, then held
    for slot, count in ((128, 126), (129, 126), (130, 2)):
        case.plan(short_pairs(slot, case.sets[head], 12100, count), head=True)
    case.plan(slot_symbols(131, case.sets[head], 12200, [("dmrs", 1, 1), ("dmrs", 2)]), head=True)
    case.plan(short_pairs(132, case.sets[head], 12300, 100), head=True)

    # SKIPPED and UNPAIRED together, within the jump-ahead after one take
    case.apply(far)
    for index, count in enumerate((126, 126, 126, 126, 6, 20)):
        case.plan(short_pairs(140 + index, case.sets[far], 12400, count, ready=False), head=True)

    # Own list for DUPLICATE and LATE, ports 4 to 7 timed out
    case.apply(row)
    _, own = case.plan(slot_symbols(150, case.sets[row], 12500, ONE_PAIR), west=True, west_seed=150)
    assert own is not None, "slot 150 gives no own list"

    # Compute resets in the first and in the second DMRS symbol
    case.apply(head)
    for slot, fed in ((160, 1), (162, 2)):
        interrupted = slot_symbols(slot, case.sets[head], 12600 + 10 * slot, ONE_PAIR)
        case.plan(interrupted[:fed + 1], fed=fed)
        case.model.reset()
        case.plan(slot_symbols(slot + 1, case.sets[head], 12610 + 10 * slot, ONE_PAIR), head=True)
    return case


def inject(beams, name="inject", forced=True):
    # The masks of sets 2 and 3 are forced onto the holding set of set 1 by
    # the fault injection top. With forced False the first of them is left
    # out of the model, which gives the wrong expectation of the bad input.
    case = CaseFile(name, beams)
    base = dict(enable=True, head=True, beam_group=group_for(1, beams), n_id=808, crb_offset=12, dmrs_last=2)
    old = case.add_set(port_mask=0x0F, **base)
    new = case.add_set(port_mask=0x3C, report_shift=7, **base)
    eight = case.add_set(port_mask=0xFF, report_shift=7, **base)
    seven = case.add_set(port_mask=0xFE, report_shift=7, **base)

    case.apply(old)
    case.plan(slot_symbols(110, case.sets[old], 11000, ONE_PAIR), head=True)

    # Eight ports at the take: rejected, and the old set stays
    case.apply(new)
    if forced:
        case.model.replace_held_mask(case.sets[eight].port_mask)
    case.plan(slot_symbols(111, case.sets[old], 11020, ONE_PAIR), head=True)

    # Seven ports at the take: taken, and still in force after the release
    case.apply(new)
    case.model.replace_held_mask(case.sets[seven].port_mask)
    case.plan(slot_symbols(112, case.sets[new], 11040, ONE_PAIR), head=True)
    case.plan(slot_symbols(113, case.sets[new], 11060, ONE_PAIR), head=True)

    # Rejects up to the counter's limit and one beyond, so that every bit of
    # MASK_REJECT is read as 1, then a slot of the set still in force
    for index in range(255):
        case.apply(new)
        case.model.replace_held_mask(case.sets[eight].port_mask)
        case.plan([data_symbol(114 + index % 2, samples=12)])
    case.plan(slot_symbols(116, case.sets[new], 11080, ONE_PAIR), head=True)
    return case


def row(beams):
    # A whole row played copy by copy on one block. Every copy sees the same
    # stream, with a strong signal on every beam.
    case = CaseFile("row", beams)
    copies = STREAM_BEAMS // beams
    middle = copies // 2
    common = dict(enable=True, n_id=3131, crb_offset=11, port_mask=0x6D, dmrs_last=2)
    head = case.add_set(head=True, beam_group=0, **common)
    chain = [head] + [case.add_set(beam_group=copy, **common) for copy in range(1, copies)]
    take = [data_symbol(89)]

    def slot(number, seed):
        return slot_symbols(number, case.sets[head], seed, ONE_PAIR, every_beam=True)

    def west_of(copy, symbols):
        # Words that leave the copy west of copy in a row with the head off
        words = None
        for number in range(1, copy):
            own = feed(fresh(case.sets[chain[number]], beams, take), symbols)
            words = merge_instance(own, words, head=False).words
        return words

    case.apply(head)
    case.plan(slot(80, 8000), head=True)

    # Head off: copy 1 times out on every port, the copies east of it merge
    west = None
    for copy in range(1, copies):
        case.apply(chain[copy])
        case.plan(take)
        case.plan(slot(90, 9000), west_words=west)
        if copy == middle:
            assert west == west_of(middle, slot(90, 9000)), "row model differs from the chain of copies"
        west = case.merged

    # Middle copy reset in its second DMRS symbol, then its next slot
    cut = slot(92, 9200)
    case.apply(chain[middle])
    case.plan(take)
    case.plan(cut, reset_after=2, west_words=west_of(middle, cut))
    recovered = slot(93, 9300)
    case.plan(recovered, west_words=west_of(middle, recovered))

    # East neighbour of the reset copy: the cut symbol arrives 16 samples short
    short = [dataclasses.replace(symbol, samples=SUBCARRIERS - 16) if symbol.symbol == 2 else symbol
             for symbol in cut]
    case.apply(chain[middle + 1])
    case.plan(take)
    case.plan(short, west_words=west_of(middle, cut))
    return case


RUNS = (workload, head, west, errors, ahb, resets, band, configuration, counters)

# Beams, case folder and runs of each block
BLOCKS = (
    (8, ROOT / "tests" / "cases",    RUNS),
    (4, ROOT / "tests" / "cases_b4", RUNS + (row,)),
)


def main():
    for beams, folder, runs in BLOCKS:
        folder.mkdir(parents=True, exist_ok=True)
        cases = [run(beams) for run in runs]
        cases += [inject(beams), inject(beams, "inject_bad", forced=False)]
        for case in cases:
            case.write(folder)
            print(f"{folder.name}/{case.name}: {len(case.sets)} sets, {case.plans} plans, {len(case.records)} records")


if __name__ == "__main__":
    main()
