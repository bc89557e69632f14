import os
from dataclasses import dataclass, field

CONTEXTS = 512
SPAN = 16
WINDOW_LOW = 4
LOAD_DISTANCE = 160
MISS_GUARD = 16
START_GUARD = 16
GATE_LEAD = 16
GATE_TAIL = 8
SECTOR_GAP = 40
# an update meets the steps of cycles last + UPDATE_FIRST to last + 2 EQ_TAPS + UPDATE_LAST_OFFSET
UPDATE_FIRST = 5
UPDATE_LAST_OFFSET = 10

COUNT_MAX = (1 << 20) - 1
SUM_MAX = (1 << 28) - 1
SMALL_MAX = (1 << 16) - 1
ACCUMULATOR_BITS = 32


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def sign(value):
    return (value > 0) - (value < 0)


class TimingError(ValueError):
    pass


@dataclass
class Config:
    ctrl: int = 0x3
    align_delay: int = 64
    surv_delay: int = 32
    thr_small: int = 256
    thr_grad: int = 512
    eq_shift: int = 12
    tgt_shift: int = 12
    tgt_main: int = 32
    eq_taps: int = 10

    @property
    def adapt_eq(self):
        return bool(self.ctrl & 1)

    @property
    def adapt_tgt(self):
        return bool(self.ctrl & 2)

    @property
    def stats_freeze(self):
        return bool(self.ctrl & 4)

    @property
    def cursor(self):
        return self.eq_taps // 2

    @property
    def coefficient_count(self):
        return 2 * self.eq_taps + 4

    def update_cycles(self, last):
        """Port cycles whose in-sector steps reach the gradient array during the update of a sector
        whose last in-sector det_valid is in cycle last."""
        return range(last + UPDATE_FIRST, last + 2 * self.eq_taps + UPDATE_LAST_OFFSET + 1)

    def registers(self):
        """CTRL, ALIGN_DELAY, SURV_DELAY, THRESH, STEP and TGT_MAIN as written over the bus."""
        return [
            self.ctrl & 0x7,
            self.align_delay & 0x1FF,
            self.surv_delay & 0x1FF,
            (self.thr_grad & 0xFFF) << 16 | (self.thr_small & 0xFFF),
            (self.tgt_shift & 0x1F) << 8 | (self.eq_shift & 0x1F),
            self.tgt_main & 0xFF,
        ]

    @classmethod
    def from_registers(cls, words, eq_taps=10):
        ctrl, align, surv, thresh, step, main = words[:6]
        return cls(
            ctrl=ctrl & 0x7,
            align_delay=align & 0x1FF,
            surv_delay=surv & 0x1FF,
            thr_small=signed(thresh, 12),
            thr_grad=signed(thresh >> 16, 12),
            eq_shift=step & 0x1F,
            tgt_shift=(step >> 8) & 0x1F,
            tgt_main=signed(main, 8),
            eq_taps=eq_taps,
        )


def reset_coefficients(eq_taps=10):
    values = [0] * (2 * eq_taps + 4)
    values[eq_taps // 2] = 128
    values[eq_taps + eq_taps // 2] = 128
    return values


def coefficient_bits(index, eq_taps=10):
    return 10 if index < 2 * eq_taps else 8


def normalize_coefficients(values, eq_taps=10):
    return [signed(value, coefficient_bits(index, eq_taps)) for index, value in enumerate(values)]


@dataclass
class Cycle:
    raw0: int = 0
    raw1: int = 0
    y: int = 0
    surv: int = 0
    best: int = 0
    dec: int = 0
    valid: int = 0
    gate: int = 0
    strobe: int = 0

    def pack(self):
        return (
            (self.raw0 & 0xFFFF)
            | (self.raw1 & 0xFFFF) << 16
            | (self.y & 0xFFFF) << 32
            | (self.surv & 0xFFFFFFFF) << 48
            | (self.best & 0xF) << 80
            | (self.dec & 0x3) << 84
            | (self.valid & 1) << 86
            | (self.gate & 1) << 87
            | (self.strobe & 1) << 88
        )

    @classmethod
    def unpack(cls, word):
        return cls(
            raw0=word & 0xFFFF,
            raw1=(word >> 16) & 0xFFFF,
            y=(word >> 32) & 0xFFFF,
            surv=(word >> 48) & 0xFFFFFFFF,
            best=(word >> 80) & 0xF,
            dec=(word >> 84) & 0x3,
            valid=(word >> 86) & 1,
            gate=(word >> 87) & 1,
            strobe=(word >> 88) & 1,
        )


@dataclass(frozen=True)
class Event:
    type: int
    pattern: int
    margin: int
    slot: int

    @property
    def context(self):
        return 128 * self.type + self.pattern

    @property
    def word(self):
        return 1 << 31 | self.type << 29 | self.pattern << 22 | (self.margin & 0xFFF)


@dataclass
class Path:
    bits: list
    rebuild: list
    error: list
    distance: int


@dataclass
class Competitor(Path):
    choice: int = 0
    margin: int = 0


@dataclass
class Extraction:
    event: Event
    ml: Path
    competitors: list
    differences: list

    @property
    def chosen(self):
        return self.competitors[self.event.slot]


# path positions: index n holds bit 2s-14+n, the window is n = 4 to 15

def ml_state(bits):
    return bits[15] << 3 | bits[14] << 2 | bits[13] << 1 | bits[12]


def trace_competitor(ml_bits, survivors, choice):
    """Bits of the path that enters the ML state from predecessor choice j'.

    survivors[i] is the survivor word of step s-1-i (i = 0 to 4).
    """
    bits = list(ml_bits)
    bits[10] = choice & 1
    bits[11] = choice >> 1
    state = (ml_state(ml_bits) & 3) << 2 | choice
    for i, word in enumerate(survivors[:5]):
        j = (word >> (2 * state)) & 3
        bits[8 - 2 * i] = j & 1
        bits[9 - 2 * i] = j >> 1
        state = (state & 3) << 2 | j
    return bits


def rebuild(bits, target):
    levels = [2 * bit - 1 for bit in bits]
    return [
        sum(target[i] * levels[n - i] for i in range(5))
        for n in range(WINDOW_LOW, SPAN)
    ]


def build_path(bits, samples, target, cls=Path, **extra):
    values = rebuild(bits, target)
    errors = [clamp(y - r, -255, 255) for y, r in zip(samples, values)]
    return cls(bits=bits, rebuild=values, error=errors, distance=sum(e * e for e in errors), **extra)


def classify(ml_bits, other_bits):
    differences = [n for n in range(WINDOW_LOW, SPAN) if ml_bits[n] != other_bits[n]]
    count = len(differences)
    newest, oldest = differences[-1], differences[0]
    span = newest - oldest + 1
    if count == 1:
        kind = 0
    elif count == 2 and span == 2:
        kind = 1
    elif count >= 3 and span == count:
        kind = 2
    else:
        kind = 3
    pattern = sum(ml_bits[newest - 3 + t] << t for t in range(7))
    return kind, pattern, differences


def extract(ml_bits, survivors, samples, target):
    """Event of one step.

    ml_bits: 16 final decisions b(2s-14) to b(2s+1); survivors: words of steps s-1 down to s-5;
    samples: the 12 equalized samples y(2s-10) to y(2s+1); target: g0 to g4.
    """
    ml = build_path(list(ml_bits), samples, target)
    own = ml_bits[11] << 1 | ml_bits[10]
    competitors = []
    for choice in range(4):
        if choice == own:
            continue
        bits = trace_competitor(ml_bits, survivors, choice)
        path = build_path(bits, samples, target, Competitor, choice=choice)
        path.margin = clamp((path.distance - ml.distance) >> 4, -2048, 2047)
        competitors.append(path)
    slot = min(range(3), key=lambda k: (competitors[k].margin, k))
    kind, pattern, differences = classify(ml.bits, competitors[slot].bits)
    event = Event(type=kind, pattern=pattern, margin=competitors[slot].margin, slot=slot)
    return Extraction(event=event, ml=ml, competitors=competitors, differences=differences)


def gradient_weight(margin, thr_grad):
    if margin >= thr_grad:
        return 0
    return min(thr_grad - margin, 255)


def gradient(extraction, raw, config, weight):
    """Contributions of one event in coefficient index order.

    raw[q] maps a path position n to the raw sample xq at bit 2s-14+n.
    """
    taps = config.eq_taps
    cursor = config.cursor
    ml = extraction.ml
    other = extraction.chosen
    signs = [sign(a - b) for a, b in zip(ml.rebuild, other.rebuild)]
    values = []
    for q in range(2):
        samples = raw[q]
        for j in range(taps):
            total = 0
            for w, n in enumerate(range(WINDOW_LOW, SPAN)):
                if signs[w]:
                    total += signs[w] * samples[n + cursor - j]
            values.append(weight * total)
    ml_levels = [2 * bit - 1 for bit in ml.bits]
    other_levels = [2 * bit - 1 for bit in other.bits]
    for i in range(1, 5):
        total = 0
        for w, n in enumerate(range(WINDOW_LOW, SPAN)):
            total += ml.error[w] * ml_levels[n - i] - other.error[w] * other_levels[n - i]
        values.append(weight * total)
    return values


def accumulate(accumulators, values):
    return [saturate(a + v, ACCUMULATOR_BITS) for a, v in zip(accumulators, values)]


def stats_fields(entry):
    return entry & COUNT_MAX, (entry >> 20) & SUM_MAX, (entry >> 48) & SMALL_MAX


def stats_entry(count, total, small):
    return count | total << 20 | small << 48


def stats_add(entry, margin, thr_small):
    count, total, small = stats_fields(entry)
    count = min(count + 1, COUNT_MAX)
    total = min(total + max(margin, 0), SUM_MAX)
    small = min(small + (margin < thr_small), SMALL_MAX)
    return stats_entry(count, total, small)


def update_coefficients(applied, accumulators, config):
    taps = config.eq_taps
    values = []
    for index, (value, total) in enumerate(zip(applied, accumulators)):
        if index < 2 * taps:
            values.append(saturate(value + (total >> config.eq_shift), 10) if config.adapt_eq else value)
        else:
            values.append(saturate(value + (total >> config.tgt_shift), 8) if config.adapt_tgt else value)
    return values


def find_sectors(stimulus):
    sectors = []
    first = None
    for c, cycle in enumerate(stimulus):
        if cycle.valid and first is None:
            first = c
        elif not cycle.valid and first is not None:
            sectors.append((first, c - 1))
            first = None
    if first is not None:
        sectors.append((first, len(stimulus) - 1))
    return sectors


def check_timing(config, stimulus, sectors=None, short_gaps=False):
    """Sector timing rules and the strobe placements whose outcome the model can tell.

    With short_gaps set, det_valid may be low for fewer than SECTOR_GAP cycles, as long as no step
    reaches the gradient array while the update starts to read the accumulators.
    """
    if sectors is None:
        sectors = find_sectors(stimulus)
    problems = []
    align = config.align_delay
    if not (16 <= align <= 500 and 8 <= config.surv_delay <= 500 and config.surv_delay <= align):
        problems.append(f"delays out of range: A = {align}, D = {config.surv_delay}")
    for index, (first, last) in enumerate(sectors):
        sample_first, sample_last = first - align, last - align
        if sample_first - GATE_LEAD < 0:
            problems.append(f"sector at {first}: first sample too early for the gate lead")
        for c in range(max(sample_first - GATE_LEAD, 0), min(sample_last + GATE_TAIL, len(stimulus))):
            if not stimulus[c].gate:
                problems.append(f"sector at {first}: sec_gate low in cycle {c}")
                break
        if index:
            gap = first - sectors[index - 1][1] - 1
            if gap < UPDATE_FIRST - 1:
                problems.append(f"sector at {first}: det_valid low for {gap} cycles, the update's start is not specified")
            elif gap < SECTOR_GAP and not short_gaps:
                problems.append(f"sector at {first}: det_valid low for less than {SECTOR_GAP} cycles")
    for c, cycle in enumerate(stimulus):
        if not cycle.strobe:
            continue
        for first, last in sectors:
            if first - START_GUARD <= c <= first + START_GUARD:
                problems.append(f"strobe at {c}: within {START_GUARD} cycles of the sector start {first}")
            if last + MISS_GUARD < c < last + LOAD_DISTANCE:
                problems.append(f"strobe at {c}: between {MISS_GUARD} and {LOAD_DISTANCE} cycles "
                                f"after the sector end {last}")
    if problems:
        raise TimingError("; ".join(problems))
    return sectors


@dataclass
class Strobe:
    cycle: int
    miss: bool
    coefficients: list


@dataclass
class Result:
    events: list
    strobes: list
    stats: list
    mismatches: int
    updates: int
    strobe_miss: bool = False
    grad_overrun: bool = False
    sectors: list = field(default_factory=list)
    gradients: list = field(default_factory=list)

    def event_words(self):
        return [event.word if event else 0 for event in self.events]

    def diag(self):
        return [self.mismatches, self.updates & 0xFFFF]


class _Ports:
    def __init__(self, stimulus):
        self.count = len(stimulus)
        self.raw = ([c.raw0 for c in stimulus], [c.raw1 for c in stimulus])
        self.y = [c.y for c in stimulus]
        self.surv = [c.surv for c in stimulus]
        self.best = [c.best for c in stimulus]
        self.dec = [c.dec for c in stimulus]

    def get(self, values, c):
        return values[c] if 0 <= c < self.count else 0

    def sample(self, values, c, half):
        return signed(self.get(values, c) >> (8 * half), 8)


def run(config, coefficients, stimulus, check=True, short_gaps=False):
    """Run the engine over a stimulus, one Cycle a clk_ch cycle.

    coefficients: the values loaded by the setup strobe, in coefficient index order.
    With check set, a stimulus that breaks the sector timing rules, or places a strobe where the
    outcome depends on the pipeline latency, raises TimingError. short_gaps lets sectors follow
    each other closer than the rules allow, so that steps meet the update and set grad_overrun.
    """
    taps = config.eq_taps
    cursor = config.cursor
    align = config.align_delay
    delay = config.surv_delay
    sectors = find_sectors(stimulus)
    if check:
        check_timing(config, stimulus, sectors, short_gaps)
    ends = {last for _, last in sectors}
    ports = _Ports(stimulus)

    applied = normalize_coefficients(coefficients, taps)
    shadow = list(applied)
    complete = False
    pending = None
    target = (0, 0, 0, 0, 0)
    accumulators = [0] * config.coefficient_count
    stats = [0] * CONTEXTS
    events = [None] * len(stimulus)
    strobes = []
    gradients = []
    mismatches = 0
    updates = 0
    strobe_miss = False
    grad_overrun = False
    update_cycles = range(0)
    raw_low = WINDOW_LOW + cursor - (taps - 1)
    raw_high = SPAN - 1 + cursor

    def finish_sector(last):
        nonlocal accumulators, pending, complete, updates, update_cycles
        update_cycles = config.update_cycles(last)
        values = update_coefficients(applied, accumulators, config)
        gradients.append((last, accumulators))
        accumulators = [0] * config.coefficient_count
        pending = (last, values, complete or pending is not None)
        complete = False
        updates += 1

    for c, cycle in enumerate(stimulus):
        if pending and c >= pending[0] + LOAD_DISTANCE:
            shadow = pending[1]
            complete = True
            pending = None

        if cycle.valid:
            if c == 0 or not stimulus[c - 1].valid:
                target = (config.tgt_main, *applied[2 * taps:2 * taps + 4])

            # step inputs
            ml_bits = [(ports.get(ports.dec, c + ((n - 14) >> 1)) >> (n & 1)) & 1 for n in range(SPAN)]
            survivors = [ports.get(ports.surv, c - delay - 1 - i) for i in range(5)]
            samples = [ports.sample(ports.y, c - align + ((n - 14) >> 1), n & 1)
                       for n in range(WINDOW_LOW, SPAN)]
            raw = []
            for q in range(2):
                raw.append({n: ports.sample(ports.raw[q], c - align + ((n - 14) >> 1), n & 1)
                            for n in range(raw_low, raw_high + 1)})

            extraction = extract(ml_bits, survivors, samples, target)
            event = extraction.event
            events[c] = event

            if (ports.get(ports.best, c - delay) & 0xF) != ml_state(ml_bits):
                mismatches = min(mismatches + 1, 0xFFFF)

            if not config.stats_freeze:
                stats[event.context] = stats_add(stats[event.context], event.margin, config.thr_small)

            # a step that meets the update still counts in the statistics and the mismatches
            if c in update_cycles:
                grad_overrun = True
            else:
                weight = gradient_weight(event.margin, config.thr_grad)
                if weight:
                    accumulators = accumulate(accumulators, gradient(extraction, raw, config, weight))

        if c and stimulus[c - 1].valid and not cycle.valid:
            finish_sector(c - 1)

        if cycle.strobe:
            if pending:
                last, _, was_complete = pending
                if check and (c > last + MISS_GUARD or was_complete):
                    raise TimingError(f"strobe at {c}: outcome depends on the update timing "
                                      f"of the sector ending {last}")
                loaded = False
            else:
                if check and complete and any(last - MISS_GUARD <= c <= last for last in ends):
                    raise TimingError(f"strobe at {c}: loads a set while a sector is ending")
                loaded = complete
            if loaded:
                applied = list(shadow)
                complete = False
            else:
                strobe_miss = True
            strobes.append(Strobe(cycle=c, miss=not loaded, coefficients=list(applied)))

    if stimulus and stimulus[-1].valid:
        finish_sector(len(stimulus) - 1)

    return Result(events=events, strobes=strobes, stats=stats, mismatches=mismatches, updates=updates,
                  strobe_miss=strobe_miss, grad_overrun=grad_overrun, sectors=sectors, gradients=gradients)


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def load_case(folder, eq_taps=10):
    """Configuration, initial coefficients and stimulus of a case folder."""
    words = read_hex(os.path.join(folder, "cfg.hex"))
    config = Config.from_registers(words, eq_taps)
    count = 2 * eq_taps + 4
    coefficients = [signed(word, 32) for word in words[6:6 + count]]
    stimulus = [Cycle.unpack(word) for word in read_hex(os.path.join(folder, "stim.hex"))]
    return config, coefficients, stimulus
