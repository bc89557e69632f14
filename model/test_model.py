import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channel import Detector  # noqa: E402
from tae_model import (COUNT_MAX, SMALL_MAX, SUM_MAX, Config, Cycle, TimingError, accumulate,  # noqa: E402
                       extract, gradient_weight, reset_coefficients, run, stats_add, stats_entry,
                       stats_fields, trace_competitor, update_coefficients)

TARGET = (32, 14, 5, 2, -1)


def rebuild_at(bits, n, target):
    return sum(target[i] * (2 * bits[n - i] - 1) for i in range(5))


def window_distance(bits, samples, target):
    total = 0
    for w, n in enumerate(range(4, 16)):
        error = max(-255, min(255, samples[w] - rebuild_at(bits, n, target)))
        total += error * error
    return total


def following_words(ml_bits):
    # every state of step s-1-i keeps the ML path's dropped bits
    words = []
    for i in range(5):
        choice = ml_bits[9 - 2 * i] << 1 | ml_bits[8 - 2 * i]
        words.append(sum(choice << (2 * state) for state in range(16)))
    return words


# single-bit event

def test_single_bit_event_is_type_0_with_full_distance():
    ml = [1, 0, 1, 1, 0, 0, 1, 0, 1, 1, 1, 1, 0, 1, 1, 0]
    samples = [rebuild_at(ml, n, TARGET) for n in range(4, 16)]
    extraction = extract(ml, following_words(ml), samples, TARGET)
    event = extraction.event

    # jm = 3, slot 1 (j' = 1) flips b(2s-3) only, slot 2 (j' = 2) flips b(2s-4) only, and they tie
    assert [c.choice for c in extraction.competitors] == [0, 1, 2]
    expected = (4 * sum(g * g for g in TARGET)) >> 4
    assert extraction.competitors[1].margin == expected == extraction.competitors[2].margin
    assert extraction.competitors[0].margin > expected
    assert event.slot == 1
    assert event.type == 0
    assert event.margin == 312
    assert event.pattern == sum(ml[8 + t] << t for t in range(7))
    assert event.word == 1 << 31 | event.pattern << 22 | 312


def test_margin_shift_rounds_down_and_clamps():
    ml = [0] * 16
    samples = [rebuild_at(ml, n, TARGET) - 1 for n in range(4, 16)]
    extraction = extract(ml, following_words(ml), samples, TARGET)
    for competitor in extraction.competitors:
        difference = window_distance(competitor.bits, samples, TARGET) - window_distance(ml, samples, TARGET)
        assert competitor.margin == max(-2048, min(2047, difference // 16))

    # the samples of a single-bit competitor with a large target
    large = (60, 50, 40, 30, 20)
    other = trace_competitor(ml, following_words(ml), 1)
    samples = [rebuild_at(other, n, large) for n in range(4, 16)]
    extraction = extract(ml, following_words(ml), samples, large)
    assert extraction.event.margin == -2048
    assert extraction.event.slot == 0
    samples = [rebuild_at(ml, n, large) for n in range(4, 16)]
    assert extract(ml, following_words(ml), samples, large).event.margin == 2047


# competitor trace

def test_competitor_trace_follows_survivor_words():
    ml = [0] * 16
    words = [0] * 5
    # slot 0 (j' = 1) leaves state 0b0001 at step s-1
    words[0] |= 0b10 << (2 * 0b0001)
    words[1] |= 0b01 << (2 * 0b0110)
    words[2] |= 0b00 << (2 * 0b1001)
    words[3] |= 0b11 << (2 * 0b0100)
    words[4] |= 0b10 << (2 * 0b0011)
    bits = trace_competitor(ml, words, 1)
    assert bits == [0, 1, 1, 1, 0, 0, 1, 0, 0, 1, 1, 0, 0, 0, 0, 0]

    samples = [rebuild_at(ml, n, TARGET) for n in range(4, 16)]
    extraction = extract(ml, words, samples, TARGET)
    competitor = extraction.competitors[0]
    assert competitor.bits == bits
    assert competitor.margin == (window_distance(bits, samples, TARGET) >> 4)
    # the other slots keep the ML history, since their states choose j = 0
    assert extraction.competitors[1].bits == [0] * 11 + [1] + [0] * 4
    assert extraction.competitors[2].bits == [0] * 10 + [1, 1] + [0] * 4


def test_type_and_pattern_of_traced_competitor():
    ml = [0] * 16
    words = [0] * 5
    words[0] |= 0b10 << (2 * 0b0001)
    words[1] |= 0b01 << (2 * 0b0110)
    # window differences at 2s-4, 2s-5 and 2s-8: three bits over a span of five
    samples = [rebuild_at(trace_competitor(ml, words, 1), n, TARGET) for n in range(4, 16)]
    event = extract(ml, words, samples, TARGET).event
    assert event.slot == 0
    assert event.type == 3
    assert event.pattern == 0
    assert event.margin < 0


def test_detector_words_give_the_competitors_that_lost():
    bits = [1, 0, 0, 1, 1, 1, 0, 1, 0, 0, 0, 1, 1, 0, 1, 1, 0, 1, 1, 1, 0, 0, 1, 0, 1, 1, 0, 1, 0, 0, 1, 1]
    samples = []
    for k in range(len(bits)):
        samples.append(sum(TARGET[i] * (2 * bits[k - i] - 1) for i in range(5) if k - i >= 0))
    words, best, decisions = Detector(TARGET).run(samples)
    decoded = [bit for d in decisions for bit in (d & 1, d >> 1)]
    assert decoded == bits
    assert best[-1] == bits[-4] | bits[-3] << 1 | bits[-2] << 2 | bits[-1] << 3


# statistics

def test_statistics_saturate():
    full = stats_entry(COUNT_MAX, SUM_MAX - 3, SMALL_MAX)
    assert stats_fields(stats_add(full, 100, 256)) == (COUNT_MAX, SUM_MAX, SMALL_MAX)
    assert stats_fields(stats_add(0, -40, 256)) == (1, 0, 1)
    assert stats_fields(stats_add(0, 256, 256)) == (1, 256, 0)
    assert stats_fields(stats_add(0, -6, -5)) == (1, 0, 1)
    assert stats_fields(stats_add(0, -5, -5)) == (1, 0, 0)
    entry = stats_entry(COUNT_MAX - 1, 7, 2)
    assert stats_fields(stats_add(stats_add(entry, 1, 0), 1, 0)) == (COUNT_MAX, 9, 2)


# update arithmetic

def test_update_arithmetic():
    config = Config(ctrl=0x3, eq_shift=4, tgt_shift=2)
    applied = reset_coefficients()
    applied[0] = 500
    applied[1] = -510
    applied[20:24] = [120, -120, 5, 0]
    totals = [0] * 24
    totals[0] = 16 * 20
    totals[1] = -16 * 5
    totals[2] = -1
    totals[3] = 15
    totals[5] = -16 * 40
    totals[20:24] = [40, -40, -1, 7]
    values = update_coefficients(applied, totals, config)
    assert values[0] == 511
    assert values[1] == -512
    assert values[2] == -1
    assert values[3] == 0
    assert values[5] == 88
    assert values[20:24] == [127, -128, 4, 1]

    target_only = Config(ctrl=0x2, eq_shift=4, tgt_shift=2)
    equalizer_only = Config(ctrl=0x1, eq_shift=4, tgt_shift=2)
    assert update_coefficients(applied, totals, target_only)[:20] == applied[:20]
    assert update_coefficients(applied, totals, equalizer_only)[20:] == applied[20:]


def test_gradient_weight_and_saturation():
    assert gradient_weight(512, 512) == 0
    assert gradient_weight(511, 512) == 1
    assert gradient_weight(300, 512) == 212
    assert gradient_weight(-2048, 512) == 255
    assert gradient_weight(-20, -10) == 10
    assert accumulate([2**31 - 10, -2**31 + 3], [100, -100]) == [2**31 - 1, -2**31]


# end to end on a constant pattern

def raw_word(reader, c):
    if callable(reader):
        return (reader(2 * c) & 0xFF) | (reader(2 * c + 1) & 0xFF) << 8
    return (reader & 0xFF) * 0x101


def constant_stimulus(config, sector, strobes, cycles, raw0=1, raw1=-2, best=15):
    return sectors_stimulus(config, [sector], strobes, cycles, raw0, raw1, best)


def sectors_stimulus(config, sectors, strobes, cycles, raw0=1, raw1=-2, best=15):
    """Constant ports with det_valid in each (first, last) range of steps, and one sec_gate window over all."""
    samples = sum(TARGET)
    word = (samples & 0xFF) * 0x101
    gate_first, gate_last = sectors[0][0], sectors[-1][1]
    stimulus = []
    for c in range(cycles):
        step = c - config.align_delay
        stimulus.append(Cycle(
            raw0=raw_word(raw0, c), raw1=raw_word(raw1, c), y=word,
            surv=0xFFFFFFFF, best=best, dec=3,
            valid=int(any(first <= step <= last for first, last in sectors)),
            gate=int(gate_first - 16 <= c <= gate_last + 7),
            strobe=int(c in strobes)))
    return stimulus


def test_update_applied_by_strobe():
    config = Config(ctrl=0x3, align_delay=20, surv_delay=9, thr_small=300, thr_grad=400,
                    eq_shift=8, tgt_shift=14, tgt_main=TARGET[0])
    coefficients = reset_coefficients()
    coefficients[20:24] = TARGET[1:]
    sector = (30, 129)
    end = sector[1] + config.align_delay
    stimulus = constant_stimulus(config, sector, {end + 160}, end + 200)
    result = run(config, coefficients, stimulus)

    events = [event for event in result.events if event]
    assert len(events) == 100
    assert all(e.type == 0 and e.margin == 312 and e.slot == 1 and e.pattern == 127 for e in events)
    assert result.stats[127] == stats_entry(100, 31200, 0)
    assert sum(1 for entry in result.stats if entry) == 1
    assert result.diag() == [0, 1]

    # y matches the ML path, so T_i = -2 w (sum of g - 2 g_i) and every G_0j = 3 w, G_1j = -6 w
    weight = 400 - 312
    expected = list(coefficients)
    for j in range(10):
        expected[j] += (3 * weight * 100) >> 8
        expected[10 + j] += (-6 * weight * 100) >> 8
    for i in range(1, 5):
        total = -2 * weight * 100 * (sum(TARGET) - 2 * TARGET[i])
        expected[19 + i] = max(-128, min(127, TARGET[i] + (total >> 14)))
    assert len(result.strobes) == 1
    assert not result.strobes[0].miss
    assert result.strobes[0].coefficients == expected


def test_equalizer_gradient_uses_aligned_raw_samples():
    config = Config(ctrl=0x1, align_delay=20, surv_delay=9, thr_grad=400, eq_shift=2, tgt_main=TARGET[0])
    coefficients = reset_coefficients()
    coefficients[20:24] = TARGET[1:]
    step = 30
    end = step + config.align_delay

    def reader(k):
        return k % 7 - 3

    stimulus = constant_stimulus(config, (step, step), {end + 160}, end + 200, reader, 0)
    result = run(config, coefficients, stimulus)

    # one event flipping b(2s-3), with delta signs +, +, +, +, - over 2s-3 to 2s+1
    newest = 2 * step - 3
    expected = list(coefficients)
    for j in range(10):
        total = sum(sign * reader(newest + t + 5 - j) for t, sign in enumerate((1, 1, 1, 1, -1)))
        expected[j] = max(-512, min(511, expected[j] + ((88 * total) >> 2)))
    assert result.strobes[0].coefficients == expected
    assert expected != coefficients


def test_strobe_with_incomplete_set_misses():
    config = Config(ctrl=0x3, align_delay=20, surv_delay=9, thr_grad=400, eq_shift=6, tgt_shift=8,
                    tgt_main=TARGET[0])
    coefficients = reset_coefficients()
    coefficients[20:24] = TARGET[1:]
    sector = (30, 129)
    end = sector[1] + config.align_delay
    strobes = {5, end + 10, end + 160, end + 200}
    result = run(config, coefficients, constant_stimulus(config, sector, strobes, end + 240, best=0))
    assert [strobe.miss for strobe in result.strobes] == [True, True, False, True]
    assert result.strobe_miss
    assert result.strobes[0].coefficients == coefficients
    assert result.strobes[1].coefficients == coefficients
    assert result.strobes[3].coefficients == result.strobes[2].coefficients != coefficients
    assert result.diag() == [100, 1]


def test_strobe_with_undefined_outcome_is_refused():
    config = Config(align_delay=20, surv_delay=9, tgt_main=TARGET[0])
    sector = (30, 129)
    end = sector[1] + config.align_delay
    for strobe in (end + 40, sector[0] + config.align_delay + 3):
        with pytest.raises(TimingError):
            run(config, reset_coefficients(), constant_stimulus(config, sector, {strobe}, end + 240))


def test_short_gap_sets_grad_overrun():
    # THR_GRAD one above the margin of 312 gives every event the weight 1, so each accumulated event
    # moves reader 0 by 3 x raw0 and reader 1 by 3 x raw1 with EQ_SHIFT 0
    config = Config(ctrl=0x1, align_delay=20, surv_delay=9, thr_small=313, thr_grad=313, eq_shift=0,
                    tgt_main=TARGET[0])
    coefficients = [-480 + 7 * j for j in range(10)] + [480 - 7 * j for j in range(10)] + list(TARGET[1:])
    gap = 10
    sectors = [(30, 129), (140, 339)]
    assert sectors[1][0] - sectors[0][1] - 1 == gap
    ends = [last + config.align_delay for _, last in sectors]
    strobes = {ends[0] + 160, ends[1] + 160}
    stimulus = sectors_stimulus(config, sectors, strobes, ends[1] + 200, raw0=1, raw1=-1, best=0)

    with pytest.raises(TimingError):
        run(config, coefficients, stimulus)
    result = run(config, coefficients, stimulus, short_gaps=True)

    # The second sector's steps of cycles L + 11 to L + 30 meet the first update and are lost to the
    # gradients alone. That update still completes, and the first strobe loads it in the second sector.
    dropped = 30 - gap
    assert list(config.update_cycles(ends[0])) == list(range(ends[0] + 5, ends[0] + 31))
    assert result.grad_overrun
    assert result.updates == 2
    assert [strobe.miss for strobe in result.strobes] == [False, False]
    first = list(coefficients)
    for j in range(10):
        first[j] += 3 * 100
        first[10 + j] -= 3 * 100
    second = list(first)
    for j in range(10):
        second[j] += 3 * (200 - dropped)
        second[10 + j] -= 3 * (200 - dropped)
    assert result.strobes[0].coefficients == first
    assert result.strobes[1].coefficients == second
    assert result.stats[127] == stats_entry(300, 312 * 300, 300)
    assert result.mismatches == 300


def test_gap_at_the_update_start_is_refused():
    config = Config(ctrl=0x1, align_delay=20, surv_delay=9, tgt_main=TARGET[0])
    for gap, refused in ((3, True), (4, False), (40, False)):
        sectors = [(30, 129), (130 + gap, 229 + gap)]
        stimulus = sectors_stimulus(config, sectors, set(), 229 + gap + 200)
        if refused:
            with pytest.raises(TimingError):
                run(config, reset_coefficients(), stimulus, short_gaps=True)
        else:
            result = run(config, reset_coefficients(), stimulus, short_gaps=True)
            assert result.grad_overrun == (gap < 30)


def test_frozen_statistics_stay_clear():
    config = Config(ctrl=0x7, align_delay=20, surv_delay=9, tgt_main=TARGET[0])
    result = run(config, reset_coefficients(), constant_stimulus(config, (30, 80), set(), 300))
    assert sum(1 for event in result.events if event) == 51
    assert not any(result.stats)


def test_stimulus_word_round_trip():
    cycle = Cycle(raw0=0x1234, raw1=0xFEDC, y=0x80FF, surv=0xDEADBEEF, best=9, dec=2,
                  valid=1, gate=1, strobe=1)
    word = cycle.pack()
    assert word >> 89 == 0
    assert Cycle.unpack(word) == cycle
    config = Config(ctrl=5, align_delay=500, surv_delay=498, thr_small=-3, thr_grad=2047, eq_shift=31,
                    tgt_shift=17, tgt_main=-7)
    assert Config.from_registers(config.registers()) == config
