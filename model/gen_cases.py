import os
import sys
import textwrap
from collections import Counter
from dataclasses import dataclass

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channel import (Detector, equalize, media_noise, new_rng, port_words, random_bits,  # noqa: E402
                     reader_samples, repeated_bits)
from tae_model import (SPAN, WINDOW_LOW, Config, Cycle, extract, load_case, read_hex,  # noqa: E402
                       rebuild, reset_coefficients, run, trace_competitor)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# stream steps ahead of cycle 0, so every port carries real detector data from the first cycle
PRELUDE = 520
POSTLUDE = 16


@dataclass
class Case:
    name: str
    seed: int
    config: Config
    coefficients: list
    sectors: list
    strobes: list
    cycles: int
    summary: str
    sigma: float = 14.0
    common: float = 5.0
    lead: int = 24
    tail: int = 12
    bits: object = None
    equalizer: list = None
    mismatch: float = 1.0
    channel: list = None
    early: list = None
    random_outside_gate: bool = False
    long_events: tuple = None


def responses(target, mismatch):
    g0, g1, g2, g3, g4 = target
    first = [0.9 * mismatch, g0 * (1 + 0.04 * mismatch), g1 - 1.2 * mismatch, g2 + 0.8 * mismatch,
             g3 - 0.6 * mismatch, g4 + 0.3 * mismatch, 0.5 * mismatch]
    second = [g0 * (1 - 0.03 * mismatch), g1 + 0.7 * mismatch, g2 - 0.5 * mismatch,
              g3 + 0.9 * mismatch, g4 - 0.2 * mismatch]
    return (first, 1), (second, 0)


def build_stimulus(case):
    config = case.config
    rng = new_rng(case.seed)
    steps = PRELUDE + case.cycles + POSTLUDE
    count = 2 * steps
    bits = case.bits(rng, count) if case.bits else random_bits(rng, count)

    # channel and detector
    target = case.channel or [config.tgt_main] + case.coefficients[2 * config.eq_taps:2 * config.eq_taps + 4]
    common = media_noise(rng, count, case.common)
    (first, first_cursor), (second, second_cursor) = responses(target, case.mismatch)
    raw0 = reader_samples(bits, first, rng, case.sigma, first_cursor, common)
    raw1 = reader_samples(bits, second, rng, case.sigma, second_cursor, common)
    y = equalize(raw0, raw1, case.equalizer or case.coefficients, config.eq_taps)
    survivors, best_states, decisions = Detector(target).run(y)
    if case.long_events:
        extractor_target = [config.tgt_main] + case.coefficients[2 * config.eq_taps:2 * config.eq_taps + 4]
        for first_step, last_step in case.sectors:
            long_event(rng, extractor_target, y, survivors, decisions, PRELUDE + first_step, case.long_events)
            long_event(rng, extractor_target, y, survivors, decisions, PRELUDE + last_step, case.long_events,
                       newest=True)
    words = [port_words(raw0), port_words(raw1), port_words(y)]

    # sector windows
    align, delay = config.align_delay, config.surv_delay
    valid = [0] * case.cycles
    gate = [0] * case.cycles
    for first_step, last_step in case.sectors:
        for c in range(first_step + align, min(last_step + align + 1, case.cycles)):
            valid[c] = 1
        for c in range(max(first_step - case.lead, 0), min(last_step + case.tail, case.cycles)):
            gate[c] = 1
    strobes = set(case.strobes)

    # an early best state that the final decisions overrule flips b(2s) and b(2s-2)
    early = set()
    for first_step, last_step in case.early or []:
        early.update(range(PRELUDE + first_step, PRELUDE + last_step + 1))

    stimulus = []
    for c in range(case.cycles):
        sample = PRELUDE + c
        word = PRELUDE + c - align + delay
        decision = PRELUDE + c - align
        best = best_states[word] ^ 0x5 if word in early else best_states[word]
        samples = [port[sample] for port in words]
        if case.random_outside_gate and not gate[c]:
            samples = [rng.getrandbits(16) for _ in words]
        stimulus.append(Cycle(
            raw0=samples[0], raw1=samples[1], y=samples[2],
            surv=survivors[word], best=best, dec=decisions[decision],
            valid=valid[c], gate=gate[c], strobe=int(c in strobes)))
    return stimulus


def long_event(rng, target, y, survivors, decisions, step, margins, newest=False):
    """Make the event of one step a long one whose margin falls within margins.

    The survivor words of the five steps before send every competitor back along the complement of
    the ML bits, so the competitors differ from the ML path down to the oldest history bit. The
    window's samples are then placed near the middle of the ML and competitor rebuilds, which keeps
    the margin unclamped and makes it depend on every sample of the window. With newest set, the
    chosen competitor also differs in bit 2s-3, so that the gradient takes the newest raw samples.
    """
    for u in range(step - 5, step):
        survivors[u] = sum((3 ^ decisions[u - 2]) << (2 * state) for state in range(16))
    ml_bits = [(decisions[step + ((n - 14) >> 1)] >> (n & 1)) & 1 for n in range(SPAN)]
    history = [survivors[step - 1 - i] for i in range(5)]
    own = ml_bits[11] << 1 | ml_bits[10]
    other = trace_competitor(ml_bits, history, 3 ^ own)
    middle = [(a + b) // 2 for a, b in zip(rebuild(ml_bits, target), rebuild(other, target))]
    positions = [2 * step - 14 + n for n in range(WINDOW_LOW, SPAN)]
    low, high = margins
    for _ in range(1000):
        for k, value in zip(positions, middle):
            y[k] = max(-128, min(127, value + rng.randint(-8, 8)))
        extraction = extract(ml_bits, history, [y[k] for k in positions], target)
        if low <= extraction.event.margin <= high and (not newest or SPAN - 5 in extraction.differences):
            return
    raise ValueError(f"no window found for a long event at step {step}")


def hex_lines(values, digits):
    mask = (1 << (4 * digits)) - 1
    return "".join(f"{value & mask:0{digits}x}\n" for value in values)


def write_case(case, stimulus, result):
    folder = os.path.join(CASES, case.name)
    os.makedirs(folder, exist_ok=True)
    config = case.config
    cfg = config.registers() + list(case.coefficients) + [len(stimulus), len(result.strobes)]
    coef = []
    for strobe in result.strobes:
        coef.append(int(strobe.miss))
        coef.extend(strobe.coefficients)
    files = {
        "cfg.hex": hex_lines(cfg, 8),
        "stim.hex": hex_lines([cycle.pack() for cycle in stimulus], 32),
        "events.hex": hex_lines(result.event_words(), 8),
        "coef.hex": hex_lines(coef, 8),
        "stats.hex": hex_lines(result.stats, 16),
        "diag.hex": hex_lines(result.diag(), 8),
    }
    for name, text in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)
    return folder


def recheck(folder, result):
    config, coefficients, stimulus = load_case(folder)
    again = run(config, coefficients, stimulus)
    assert again.event_words() == read_hex(os.path.join(folder, "events.hex"))
    assert again.stats == read_hex(os.path.join(folder, "stats.hex"))
    assert again.diag() == read_hex(os.path.join(folder, "diag.hex"))
    assert again.event_words() == result.event_words()


def report(case, stimulus, result):
    events = [event for event in result.events if event]
    margins = sorted(event.margin for event in events)
    types = Counter(event.type for event in events)
    config = case.config
    small = sum(m < config.thr_small for m in margins)
    under = sum(m < config.thr_grad for m in margins)
    contexts = len({event.context for event in events})
    runs = longest_run(result.events)
    contexts_by_cycle = [event.context if event else None for event in result.events]
    alternate = sum(1 for c in range(2, len(contexts_by_cycle))
                    if contexts_by_cycle[c] is not None and contexts_by_cycle[c] == contexts_by_cycle[c - 2]
                    and contexts_by_cycle[c] != contexts_by_cycle[c - 1])
    print(f"{case.name}: {len(stimulus)} cycles, {len(result.sectors)} sectors, {len(events)} events, "
          f"{len(result.strobes)} strobes, mismatches {result.mismatches}, updates {result.updates}")
    if margins:
        quantiles = [margins[int(q * (len(margins) - 1))] for q in (0, 0.1, 0.5, 0.9, 1)]
        print(f"  types {dict(sorted(types.items()))}, margin min/10/50/90/max {quantiles}, "
              f"< THR_SMALL {small / len(margins):.0%}, < THR_GRAD {under / len(margins):.0%}, "
              f"{contexts} contexts, longest same-context run {runs}, {alternate} repeats two cycles apart")
    previous = case.coefficients
    for strobe in result.strobes:
        moves = [b - a for a, b in zip(previous, strobe.coefficients)]
        changed = [(index, move) for index, move in enumerate(moves) if move]
        label = "miss" if strobe.miss else "load"
        print(f"  strobe {strobe.cycle} {label}: {len(changed)} changed {changed[:24]}")
        previous = strobe.coefficients


def longest_run(events):
    best = run_length = 0
    last = None
    for event in events:
        context = event.context if event else None
        if context is not None and context == last:
            run_length += 1
        else:
            run_length = 1 if context is not None else 0
        last = context
        best = max(best, run_length)
    return best


def after(case_sectors, index, config, offset):
    return case_sectors[index][1] + config.align_delay + offset


def hot_bits(rng, count):
    segments = [
        ("random", 400), ([1], 600), ([0, 1], 400), ([0, 0, 1, 1], 400), ([1, 1, 0], 300),
        ("random", 300), ([1, 0, 0, 0], 400), ([0], 500),
    ]
    bits = []
    while len(bits) < count:
        for pattern, length in segments:
            bits.extend(random_bits(rng, length) if pattern == "random" else repeated_bits(pattern, length))
    return bits[:count]


def patterned_bits(segments):
    """Random bits with a repeated pattern over each segment (first step, last step, pattern)."""
    def bits(rng, count):
        stream = random_bits(rng, count)
        for first_step, last_step, pattern in segments:
            low = 2 * (PRELUDE + first_step)
            high = min(2 * (PRELUDE + last_step + 1), count)
            stream[low:high] = repeated_bits(pattern, high - low)
        return stream
    return bits


def define_cases():
    cases = []
    target = [14, 5, 2, -1]
    base = reset_coefficients()
    base[20:24] = target

    # workload
    config = Config(ctrl=0x3, align_delay=64, surv_delay=32, thr_small=200, thr_grad=300,
                    eq_shift=19, tgt_shift=19, tgt_main=32)
    coefficients = list(base)
    coefficients[3:8] = [-3, 6, 128, 9, -4]
    coefficients[13:18] = [2, -5, 128, 7, 3]
    sectors = [(100, 1299), (1600, 2599), (2900, 4399), (4700, 5799)]
    strobes = [after(sectors, 0, config, 170), after(sectors, 1, config, 180),
               after(sectors, 2, config, 175), after(sectors, 3, config, 700),
               after(sectors, 3, config, 2600)]
    cases.append(Case("workload", 11, config, coefficients, sectors, strobes,
                      after(sectors, 3, config, 3000),
                      "Four sectors of 1,000 to 1,500 steps with normal gaps and a strobe after each, then "
                      "an idle stretch of about 3,000 cycles with every region closed, in which the last "
                      "sector's result is loaded and a second strobe misses.",
                      common=2.5))

    # short
    config = Config(ctrl=0x3, align_delay=64, surv_delay=32, thr_small=200, thr_grad=300,
                    eq_shift=17, tgt_shift=16, tgt_main=32)
    sectors = [(40, 239), (300, 449)]
    strobes = [after(sectors, 0, config, 170), after(sectors, 1, config, 170)]
    cases.append(Case("short", 23, config, list(base), sectors, strobes, after(sectors, 1, config, 200),
                      "Two short sectors 60 cycles apart. The first result is loaded in the middle of the "
                      "second sector."))

    # gaps
    config = Config(ctrl=0x3, align_delay=48, surv_delay=21, thr_small=180, thr_grad=280,
                    eq_shift=18, tgt_shift=17, tgt_main=32)
    coefficients = list(base)
    coefficients[9] = -511
    coefficients[15] = 510
    equalizer = list(base)
    sectors = [(40, 539), (580, 879), (1580, 1979), (2100, 2199)]
    strobes = [after(sectors, 0, config, 8), after(sectors, 0, config, 200), after(sectors, 0, config, 230),
               after(sectors, 1, config, 160), after(sectors, 2, config, -10), after(sectors, 3, config, 300),
               after(sectors, 3, config, 420)]
    cases.append(Case("gaps", 37, config, coefficients, sectors, strobes, after(sectors, 3, config, 460),
                      "Gaps of exactly 40 cycles, 120 cycles and one long enough for the regions to close. "
                      "Strobes 8 cycles after a sector and near a sector's end miss, strobes exactly 160 "
                      "cycles after and in the middle of the next sector load, a result that is never "
                      "strobed is overwritten by the next update, and a tap near each limit of the 10-bit "
                      "range saturates.", equalizer=equalizer))

    # lead
    config = Config(ctrl=0x1, align_delay=100, surv_delay=100, thr_small=200, thr_grad=250,
                    eq_shift=12, tgt_shift=17, tgt_main=32)
    sectors = [(16, 615), (1000, 1399), (1800, 2099)]
    strobes = [after(sectors, index, config, 160) for index in range(3)]
    cases.append(Case("lead", 41, config, list(base), sectors, strobes, after(sectors, 2, config, 200),
                      "sec_gate rises exactly 16 cycles before each sector's first sample and falls exactly "
                      "8 cycles after its last, with the regions closed in between, and the sample ports carry "
                      "random words while sec_gate is low. The first gate rises in cycle 0. For the first and "
                      "the last step of each sector, the survivor words of the five steps before send every "
                      "competitor along the complement of the ML bits, and the step's samples lie near the "
                      "middle of the two rebuilds. The margin (20 to 120), context and gradient of the first "
                      "step therefore depend on the oldest samples and survivor words of the window, and the "
                      "gradient of the last step on the newest raw samples. D equals A, THR_GRAD lies below "
                      "almost every other margin, EQ_SHIFT is 12 and only the equalizer adapts.",
                      lead=16, tail=8, sigma=2.0, common=1.0, mismatch=0.2, random_outside_gate=True,
                      long_events=(20, 120)))

    # delays
    config = Config(ctrl=0x3, align_delay=500, surv_delay=498, thr_small=200, thr_grad=300,
                    eq_shift=18, tgt_shift=17, tgt_main=32)
    sectors = [(30, 729), (790, 1289)]
    strobes = [after(sectors, 0, config, 170), after(sectors, 1, config, 160)]
    cases.append(Case("delays_long", 53, config, list(base), sectors, strobes, after(sectors, 1, config, 200),
                      "A = 500 and D = 498, the deepest delays, with an even D."))

    config = Config(ctrl=0x3, align_delay=17, surv_delay=8, thr_small=200, thr_grad=300,
                    eq_shift=18, tgt_shift=18, tgt_main=32)
    sectors = [(20, 819), (880, 1479), (1700, 1999)]
    strobes = [after(sectors, 0, config, 165), after(sectors, 1, config, 165), after(sectors, 2, config, 160)]
    cases.append(Case("delays_short", 59, config, list(base), sectors, strobes,
                      after(sectors, 2, config, 200),
                      "A = 17 and D = 8, the shortest delays, with an even D. In the third sector the "
                      "detector's early best state never matches the state of the final decisions.",
                      early=[(1700, 1999)]))

    # hotctx
    config = Config(ctrl=0x3, align_delay=64, surv_delay=31, thr_small=310, thr_grad=330,
                    eq_shift=18, tgt_shift=17, tgt_main=32)
    sectors = [(40, 1339), (1400, 1899)]
    strobes = [after(sectors, 0, config, 200), after(sectors, 1, config, 160)]
    cases.append(Case("hotctx", 67, config, list(base), sectors, strobes, after(sectors, 1, config, 200),
                      "Low noise and repeated bit patterns, so that one context is hit in many consecutive "
                      "cycles or every second cycle.", sigma=1.5, common=0.5, bits=hot_bits))

    # freeze
    config = Config(ctrl=0x6, align_delay=64, surv_delay=32, thr_small=200, thr_grad=300,
                    eq_shift=18, tgt_shift=17, tgt_main=32)
    sectors = [(40, 439)]
    strobes = [after(sectors, 0, config, 160)]
    cases.append(Case("freeze", 71, config, list(base), sectors, strobes, after(sectors, 0, config, 200),
                      "Statistics frozen and only the target adapting, so every entry stays 0 and the "
                      "equalizer taps keep their values."))

    # limits
    config = Config(ctrl=0x3, align_delay=64, surv_delay=33, thr_small=100, thr_grad=2047,
                    eq_shift=8, tgt_shift=22, tgt_main=127)
    coefficients = reset_coefficients()
    coefficients[20:24] = [127, 127, 127, -128]
    sectors = [(40, 6439), (6480, 12279), (12320, 12519)]
    strobes = [after(sectors, 1, config, -17), after(sectors, 1, config, 160), after(sectors, 2, config, 160)]
    bits = patterned_bits([(30, 6445, [0, 0, 1, 1, 0, 1]), (6470, 12285, [1])])
    cases.append(Case("limits", 89, config, coefficients, sectors, strobes, after(sectors, 2, config, 200),
                      "A channel of shape 1 - D^2, far from the applied target, and repeated bit patterns drive "
                      "the g4 accumulator to its positive limit in the first sector and to its negative limit "
                      "in the second, with the same target. EQ_SHIFT is small enough that the equalizer steps "
                      "are clamped. The first result is loaded 17 cycles before the second sector's last "
                      "det_valid, and the third sector follows after exactly 40 cycles with the new target.",
                      sigma=1.0, common=0.5, bits=bits, mismatch=0.0, channel=[64, 0, -64, 0, 0]))
    return cases


README_HEAD = """Test cases
==========

Every folder but ``checks/`` holds one case for the testbench, generated together with its expected
results by ``model/gen_cases.py`` from fixed seeds. The files are not edited by hand. After a change of the
model or the generator they are written again with ``python3 model/gen_cases.py``.

The stimulus comes from one continuous random bit stream, two readers of a partial-response channel with
noise, a 2D equalizer and a 16-state radix-4 detector that runs over the whole stream, so the detector's
words are consistent in every cycle, in a sector or not. Each case keeps the sector timing rules of the
specification, never strobes within 16 cycles of a sector's first det_valid, and strobes for the first
time after the first sector.

Files
-----

Every file is read with ``$readmemh``: one hex word a line, with no comments or addresses.

===========  ================  ==========================================================================
file         one line per      content
===========  ================  ==========================================================================
cfg.hex      32 lines          0 CTRL, 1 ALIGN_DELAY, 2 SURV_DELAY, 3 THRESH, 4 STEP, 5 TGT_MAIN,
                               6 to 29 initial coefficients 0 to 23 (sign-extended), 30 stimulus cycles N,
                               31 strobes K
stim.hex     stimulus cycle    [15:0] eq_raw0, [31:16] eq_raw1, [47:32] eq_y, [79:48] det_surv,
                               [83:80] det_best, [85:84] det_dec, [86] det_valid, [87] sec_gate,
                               [88] sec_strobe
events.hex   stimulus cycle    event of the decisions driven in the cycle: [31] in-sector, [30:29] type,
                               [28:22] pattern, [11:0] margin; 0 without an in-sector step
coef.hex     strobe x 25       line 25k is 1 if strobe k loads nothing, lines 25k+1 to 25k+24 the applied
                               coefficients 0 to 23 after it (sign-extended)
stats.hex    context           64-bit entry of context 128 type + pattern after the whole stimulus
diag.hex     2 lines           best-state mismatches of in-sector steps, updates completed
===========  ================  ==========================================================================

Running a case
--------------

The expected values assume this sequence. After both resets and STATUS.ch_ready, the testbench writes
the six configuration registers from cfg.hex, clears the statistics (STATS_CLEAR_ALL), writes the 24
initial coefficients with SHADOW_WRITE, commits them (SHADOW_COMMIT) and pulses sec_strobe once, with
the stimulus ports at 0, until eq_coef and det_tgt show the initial coefficients. It then drives line c
of stim.hex in clk_ch cycle c, changing the ports just after a rising edge. For a strobe in line c,
eq_coef holds the coef.hex values from edge c+2 on and det_tgt from edge c+3 on. After the last line
the ports return to 0, and once the regions have closed every STATS_READ matches stats.hex and
DIAG_READ matches diag.hex.

"""


def write_readme(cases, counts):
    rows = [("case", "cycles", "A", "D", "CTRL", "strobes")]
    for case in cases:
        cycles, strobes = counts[case.name]
        config = case.config
        rows.append((case.name, f"{cycles:,}", str(config.align_delay), str(config.surv_delay),
                     f"0x{config.ctrl:x}", str(strobes)))
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    text = README_HEAD + "Cases\n-----\n\n" + "\n".join(lines) + "\n\n"
    for case in cases:
        summary = textwrap.fill(case.summary, 102, initial_indent="   ", subsequent_indent="   ")
        text += f"``{case.name}``\n{summary}\n\n"
    with open(os.path.join(CASES, "README.rst"), "w") as handle:
        handle.write(text.rstrip() + "\n")


def main(names):
    cases = define_cases()
    if names:
        cases = [case for case in cases if case.name in names]
    counts = {}
    total = 0
    for case in cases:
        stimulus = build_stimulus(case)
        result = run(case.config, case.coefficients, stimulus)
        first_end = result.sectors[0][1]
        assert all(strobe.cycle > first_end for strobe in result.strobes), case.name
        folder = write_case(case, stimulus, result)
        recheck(folder, result)
        report(case, stimulus, result)
        counts[case.name] = (len(stimulus), len(result.strobes))
        total += len(stimulus)
    print(f"total {total} cycles")
    assert total <= 40000
    if not names:
        write_readme(cases, counts)


if __name__ == "__main__":
    main(sys.argv[1:])
