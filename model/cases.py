# ============================================================================
# cases.py : stimulus and schedules of the testbench cases
# ============================================================================
"""Carrier plans, configuration writes, blocks and schedules of every case.

A case is a sequence of steps that the model runs in order:

    ("config", FILE)   AHB-Lite writes of FILE into the shadow set
    ("switch",)        CTRL.SWITCH = 1
    ("block", N)       block BN of beats.hex is taken and broadcast
    ("fed", N)         block BN is fed but never broadcast (lost in a reset)
    ("zero",)          a zero block is broadcast (underflow)
    ("reset",)         rst_n is asserted, which starts a new output segment

The slot in which each block is fed is given as text for the testbench.
"""

import math
import random
import zlib
from dataclasses import dataclass, field

from dbf_model import (
    ELEMENTS_PER_SLICE,
    SLICES,
    coef_addr,
    coef_all_addr,
    encode_record,
    pack_beat,
    pack_iq,
    slotmap_addr,
    unpack_beat,
    weight_addr,
)


# ----------------------------------------------------------------------------
# Plans and cases
# ----------------------------------------------------------------------------
@dataclass
class Carrier:
    number: int
    layer: int
    first_slot: int
    width: int
    valid: bool = True

    @property
    def record(self):
        return encode_record(self.valid, self.layer, self.first_slot, self.width)

    def legal_subchannels(self):
        if not self.valid:
            return []
        return [s for s in range(self.width) if self.first_slot + s <= 63]

    def placements(self):
        return [(self.first_slot + s, self.layer) for s in self.legal_subchannels()]


@dataclass
class Case:
    name: str
    taps: int
    seed: int
    configs: dict = field(default_factory=dict)
    blocks: list = field(default_factory=list)
    malformed: list = field(default_factory=list)
    steps: list = field(default_factory=list)
    feed: str = ""
    notes: list = field(default_factory=list)


def case_seed(name):
    return zlib.crc32(name.encode())


# ----------------------------------------------------------------------------
# Prototype filter
# ----------------------------------------------------------------------------
def prototype(taps, window="hann", narrowing=1.0):
    """Windowed-sinc lowpass of length 64*TAPS, peak scaled to 2047.

    narrowing above 1 lowers the cutoff below the branch spacing, which raises
    the gain of each branch above unity.
    """
    length = 64 * taps
    center = (length - 1) / 2
    values = []
    for index in range(length):
        x = (index - center) / (64 * narrowing)
        sinc = math.sin(math.pi * x) / (math.pi * x)
        phase = 2 * math.pi * (index + 0.5) / length
        if window == "rect":
            taper = 1.0
        elif window == "hann":
            taper = 0.5 - 0.5 * math.cos(phase)
        else:
            taper = 0.42 - 0.5 * math.cos(phase) + 0.08 * math.cos(2 * phase)
        values.append(sinc * taper)
    peak = max(abs(v) for v in values)
    return [math.floor(2047 * v / peak + 0.5) for v in values]


def branch_gain(coefs, taps):
    return max(sum(coefs[64 * k + n] for k in range(taps)) for n in range(64)) / 2048


# ----------------------------------------------------------------------------
# Configuration writes
# ----------------------------------------------------------------------------
def random_weight(rng, full_scale):
    if full_scale:
        if rng.random() < 0.1:
            return rng.choice([-2048, 2047]), rng.choice([-2048, 2047])
        return rng.randint(-2048, 2047), rng.randint(-2048, 2047)
    angle = rng.random() * 2 * math.pi
    magnitude = rng.randint(900, 1800)
    return round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle))


def config_writes(rng, carriers, taps, coefs, full_scale=False, fixed_weights=None):
    """Slot map records, weights of every used slot and layer, all coefficients."""
    writes = []
    for carrier in sorted(carriers, key=lambda c: c.number):
        writes.append((slotmap_addr(carrier.number), carrier.record))

    used = sorted({p for c in carriers for p in c.placements()})
    for slice_index in range(SLICES):
        for element in range(ELEMENTS_PER_SLICE):
            for slot, layer in used:
                weight = None
                if fixed_weights:
                    weight = fixed_weights(slice_index * ELEMENTS_PER_SLICE + element, slot, layer)
                if weight is None:
                    weight = random_weight(rng, full_scale)
                writes.append((weight_addr(slice_index, element, slot, layer), pack_iq(*weight)))

    for branch in range(64):
        for tap in range(taps):
            writes.append((coef_all_addr(branch, tap), coefs[64 * tap + branch] & 0xFFF))
    return writes


def garbage_writes(rng, carriers, taps, count_weights):
    """Random data into the windows of the shadow set, covering live addresses."""
    writes = []
    for carrier in sorted(carriers, key=lambda c: c.number):
        writes.append((slotmap_addr(carrier.number), rng.getrandbits(12)))

    used = sorted({p for c in carriers for p in c.placements()})
    for _ in range(count_weights):
        slice_index = rng.randrange(SLICES)
        element = rng.randrange(ELEMENTS_PER_SLICE)
        slot, layer = rng.choice(used)
        writes.append((weight_addr(slice_index, element, slot, layer), rng.getrandbits(24)))

    for branch in range(0, 64, 3):
        for tap in range(taps):
            writes.append((coef_all_addr(branch, tap), rng.getrandbits(12)))
    for slice_index in range(SLICES):
        for branch in range(slice_index, 64, 8):
            writes.append((coef_addr(slice_index, branch, rng.randrange(taps)), rng.getrandbits(12)))
    return writes


# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------
def random_sample(rng, full_scale):
    if full_scale:
        if rng.random() < 0.05:
            return rng.choice([-2048, 2047]), rng.choice([-2048, 2047])
        return rng.randint(-2048, 2047), rng.randint(-2048, 2047)
    return rng.randint(-1200, 1200), rng.randint(-1200, 1200)


def block_beats(rng, carriers, full_scale_carriers=(), coherent=None, malformed=(), last_malformed=False):
    """Beats of one block: every legal subchannel of every carrier, eight pairs each.

    malformed holds (carrier, subch) of beats that the input must drop.
    coherent, if given, maps a frame pair to a fixed sample pair sent on every
    subchannel of that pair.
    """
    order = list(carriers)
    rng.shuffle(order)
    beats = []
    for carrier in order:
        full_scale = carrier.number in full_scale_carriers
        for subch in carrier.legal_subchannels():
            for pair in range(8):
                if coherent and pair in coherent:
                    samples = coherent[pair]
                else:
                    samples = (random_sample(rng, full_scale), random_sample(rng, full_scale))
                beats.append((carrier.number, subch, pair, samples))

    bad = [(number, subch, rng.randrange(8), (random_sample(rng, False), random_sample(rng, False)))
           for number, subch in malformed]
    tail = bad.pop() if last_malformed else None
    for beat in bad:
        beats.insert(rng.randrange(len(beats) + 1), beat)
    if tail:
        beats.append(tail)

    return [pack_beat(c, s, p, samples, index == len(beats) - 1)
            for index, (c, s, p, samples) in enumerate(beats)]


def add_block(case, beats, malformed=0):
    if len(beats) > 1024:
        raise ValueError(f"{case.name}: block of {len(beats)} beats")
    case.blocks.append(beats)
    case.malformed.append(malformed)


# ----------------------------------------------------------------------------
# Carrier plans
# ----------------------------------------------------------------------------
def plan_a():
    """Set A. Carrier 9 is invalid and carrier 40 runs past slot 63."""
    return [
        Carrier(4, 0, 10, 1),
        Carrier(5, 0, 3, 3),
        Carrier(6, 1, 4, 2),
        Carrier(9, 1, 20, 2, valid=False),
        Carrier(17, 0, 40, 1),
        Carrier(40, 1, 62, 4),
    ]


def plan_b():
    """Set B moves carrier 5 and adds carrier 60."""
    return [
        Carrier(5, 0, 20, 2),
        Carrier(6, 1, 4, 2),
        Carrier(60, 0, 50, 1),
    ]


def plan_workload(rng):
    """About 24 carriers of widths 1 to 8, 50 slots on each layer."""
    widths = {0: [8, 1, 4, 6, 2, 7, 3, 5, 8, 2, 4], 1: [5, 8, 2, 1, 6, 3, 7, 4, 8, 2, 3, 1]}
    numbers = rng.sample(range(128), sum(len(w) for w in widths.values()))
    carriers = []
    for layer, layer_widths in widths.items():
        gaps = 64 - sum(layer_widths)
        slot = 0
        for index, width in enumerate(layer_widths):
            if gaps and rng.random() < 0.6:
                skip = rng.randint(1, min(2, gaps))
                slot += skip
                gaps -= skip
            carriers.append(Carrier(numbers.pop(), layer, slot, width))
            slot += width
    return carriers


def plan_carriers128(rng):
    placements = [(slot, layer) for slot in range(64) for layer in range(2)]
    rng.shuffle(placements)
    return [Carrier(number, layer, slot, 1) for number, (slot, layer) in enumerate(placements)]


def plan_full(rng):
    """Both layers tiled by carriers of widths 1 to 16, so every slot carries two."""
    widths = {}
    for layer in range(2):
        widths[layer] = []
        while sum(widths[layer]) < 64:
            widths[layer].append(rng.randint(1, min(16, 64 - sum(widths[layer]))))
    numbers = rng.sample(range(128), len(widths[0]) + len(widths[1]))
    carriers = []
    for layer in range(2):
        slot = 0
        for width in widths[layer]:
            carriers.append(Carrier(numbers.pop(), layer, slot, width))
            slot += width
    return carriers


def plan_wide(rng):
    numbers = rng.sample(range(128), 6)
    firsts = [0, 16, 32, 48]
    rng.shuffle(firsts)
    carriers = [Carrier(numbers[i], 0, firsts[i], 16) for i in range(4)]
    carriers.append(Carrier(numbers[4], 1, 8, 16))
    carriers.append(Carrier(numbers[5], 1, 40, 16))
    return carriers


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def standard_config(case, rng, carriers):
    case.configs["cfg.hex"] = config_writes(rng, carriers, case.taps, prototype(case.taps))


def case_workload(taps):
    case = Case("workload", taps, case_seed("workload"))
    rng = random.Random(case.seed)
    carriers = plan_workload(rng)
    case.configs["cfg.hex"] = config_writes(rng, carriers, taps, prototype(taps), full_scale=True)

    loud = {c.number for c in carriers[::4]}
    for _ in range(3):
        add_block(case, block_beats(rng, carriers, full_scale_carriers=loud))

    case.steps = [("config", "cfg.hex"), ("switch",), ("block", 0), ("block", 1), ("block", 2)]
    case.feed = "B0 B1 B2 back to back after the switch request"
    return case


def case_switch(taps):
    case = Case("switch", taps, case_seed("switch"))
    rng = random.Random(case.seed)
    set_a = plan_a()
    set_b = plan_b()
    standard_config(case, rng, set_a)
    case.configs["cfg1.hex"] = config_writes(rng, set_b, taps, prototype(taps, window="blackman"))
    case.configs["garbage.hex"] = garbage_writes(rng, set_a + set_b, taps, 96)

    for _ in range(4):
        add_block(case, block_beats(rng, set_a))
    for _ in range(2):
        add_block(case, block_beats(rng, set_b))

    case.steps = [
        ("config", "cfg.hex"), ("switch",), ("block", 0), ("config", "cfg1.hex"),
        ("block", 1), ("block", 2), ("block", 3), ("switch",), ("block", 4),
        ("config", "garbage.hex"), ("block", 5),
    ]
    case.feed = "B0..B5 in slots 0..5, cfg1.hex after the first PENDING clears, garbage.hex after the second"
    return case


def simple_case(name, taps, count, feed, zero_after=None):
    case = Case(name, taps, case_seed(name))
    rng = random.Random(case.seed)
    carriers = plan_a()
    standard_config(case, rng, carriers)
    for _ in range(count):
        add_block(case, block_beats(rng, carriers))

    case.steps = [("config", "cfg.hex"), ("switch",)]
    for index in range(count):
        case.steps.append(("block", index))
        if index == zero_after:
            case.steps.append(("zero",))
    case.feed = feed
    return case


def case_rst_clk(taps):
    case = simple_case("rst_clk", taps, 5, "B0 B1 B2 in slots 0..2, B3 B4 in the two slots after the second switch")
    case.configs["cfg1.hex"] = list(case.configs["cfg.hex"])
    case.steps = [
        ("config", "cfg.hex"), ("switch",), ("block", 0), ("block", 1), ("fed", 2),
        ("reset",), ("config", "cfg1.hex"), ("switch",), ("block", 3), ("block", 4),
    ]
    case.notes.append("segment 0 lists all frames of B0 and B1, of which only those output before the reset are compared")
    return case


def case_malformed(taps):
    case = Case("malformed", taps, case_seed("malformed"))
    rng = random.Random(case.seed)
    carriers = plan_a()
    standard_config(case, rng, carriers)

    # carrier 9 is invalid, carrier 5 has width 3, carrier 40 starts at slot 62
    kinds = [
        [(9, 0), (5, 3), (40, 2), (5, 15), (9, 1)],
        [(40, 3), (9, 0), (5, 7), (5, 3)],
        [(40, 2), (40, 3), (9, 1)],
    ]
    for index, bad in enumerate(kinds):
        add_block(case, block_beats(rng, carriers, malformed=bad, last_malformed=(index == 1)), len(bad))

    case.steps = [("config", "cfg.hex"), ("switch",), ("block", 0), ("block", 1), ("block", 2)]
    case.feed = "B0 B1 B2 in slots 0..2, B1 ends on a malformed beat"
    return case


def case_carriers128(taps):
    case = Case("carriers128", taps, case_seed("carriers128"))
    rng = random.Random(case.seed)
    carriers = plan_carriers128(rng)
    standard_config(case, rng, carriers)
    for _ in range(2):
        add_block(case, block_beats(rng, carriers))
    case.steps = [("config", "cfg.hex"), ("switch",), ("block", 0), ("block", 1)]
    case.feed = "B0 B1 in slots 0 and 1"
    return case


def case_wide(taps):
    case = Case("wide", taps, case_seed("wide"))
    rng = random.Random(case.seed)
    carriers = plan_wide(rng)

    # Element 0 of every slice gets the same weight on every slot and layer,
    # and three frame pairs in a row carry one full-scale sample everywhere.
    # Those frames add up at branch 0, and the narrow unwindowed prototype
    # (branch gain near TAPS) then drives the output into saturation.
    def fixed(element, slot, layer):
        return (2047, -2047) if element % ELEMENTS_PER_SLICE == 0 else None

    coefs = prototype(taps, window="rect", narrowing=8.0)
    case.configs["cfg.hex"] = config_writes(rng, carriers, taps, coefs, fixed_weights=fixed)

    high = ((2047, 2047), (2047, 2047))
    low = ((-2048, -2048), (-2048, -2048))
    coherent = {1: high, 2: high, 3: high, 5: low, 6: low, 7: low}
    add_block(case, block_beats(rng, carriers, coherent=coherent))
    add_block(case, block_beats(rng, carriers))
    case.steps = [("config", "cfg.hex"), ("switch",), ("block", 0), ("block", 1)]
    case.feed = "B0 B1 in slots 0 and 1"
    case.notes.append(f"coefficient branch gain up to {branch_gain(coefs, taps):.2f}")
    return case


def case_full(taps):
    case = Case("full", taps, case_seed("full"))
    rng = random.Random(case.seed)
    carriers = plan_full(rng)
    coefs = [rng.randint(-2048, 2047) for _ in range(64 * taps)]
    case.configs["cfg.hex"] = config_writes(rng, carriers, taps, coefs, full_scale=True)

    loud = {c.number for c in carriers}
    for _ in range(3):
        add_block(case, block_beats(rng, carriers, full_scale_carriers=loud))

    # Every subchannel sample must be nonzero, so that no slot of bc_data is idle
    for beats in case.blocks:
        for word in beats:
            if any(sample == (0, 0) for sample in unpack_beat(word)["samples"]):
                raise ValueError(f"{case.name}: zero sample in {word:016x}")

    case.steps = [("config", "cfg.hex"), ("switch",), ("block", 0), ("block", 1), ("block", 2)]
    case.feed = "B0 B1 B2 back to back after the switch request, 1024 beats each"
    case.notes.append(f"{len(carriers)} carriers fill all 64 slots of both layers")
    return case


def case_idle(taps):
    """The configuration of the full case, and blocks whose beats are all dropped."""
    full = case_full(taps)
    case = Case("idle", taps, case_seed("idle"))
    rng = random.Random(case.seed)

    # A carrier that the full plan leaves free gets a record without its valid bit
    writes = full.configs["cfg.hex"]
    records = [write for write in writes if write[0] < slotmap_addr(128)]
    used = {address for address, _ in records}
    silent = Carrier(rng.choice([n for n in range(128) if slotmap_addr(n) not in used]), 0, 0, 1, valid=False)
    silent_record = (slotmap_addr(silent.number), silent.record)
    case.configs["cfg.hex"] = sorted(records + [silent_record]) + writes[len(records):]

    # Eight beats a block, as a one-slot carrier sends, so that B2 outlasts the
    # skid buffer and meets back-pressure while B0 is broadcast.
    for _ in range(3):
        beats = [pack_beat(silent.number, 0, pair, (random_sample(rng, True), random_sample(rng, True)), pair == 7)
                 for pair in range(8)]
        add_block(case, beats, len(beats))

    case.steps = [("config", "cfg.hex"), ("switch",), ("block", 0), ("block", 1), ("block", 2)]
    case.feed = "B0 B1 B2 back to back after the switch request, eight dropped beats each"
    case.notes.append(f"carrier {silent.number} has no valid record, so every block is broadcast as zeros")
    return case


def all_cases(taps):
    return [
        case_workload(taps),
        case_switch(taps),
        simple_case("double", taps, 2, "B0 B1 in slots 0 and 1"),
        case_rst_clk(taps),
        simple_case("rst_hclk", taps, 3, "B0 B1 B2 in slots 0..2"),
        simple_case("underflow", taps, 2, "B0 in slot 0, nothing in slot 1, B1 in slot 2", zero_after=0),
        case_malformed(taps),
        case_carriers128(taps),
        case_wide(taps),
        simple_case("last_edge", taps, 2, "B0 complete at the last legal edge before boundary 1, "
                    "B1 one edge too late for boundary 2", zero_after=0),
        simple_case("ahb", taps, 1, "B0 in slot 0 after the register checks"),
        case_full(taps),
        case_idle(taps),
    ]

