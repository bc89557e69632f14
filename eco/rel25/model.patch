--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -428,6 +428,14 @@ def define_cases():
                       "are clamped. The first result is loaded 17 cycles before the second sector's last "
                       "det_valid, and the third sector follows after exactly 40 cycles with the new target.",
                       sigma=1.0, common=0.5, bits=bits, mismatch=0.0, channel=[64, 0, -64, 0, 0]))
+    config = Config(ctrl=0x2, align_delay=64, surv_delay=33, thr_small=100, thr_grad=2047,
+                    eq_shift=8, tgt_shift=22, tgt_main=127)
+    sectors = sectors[:1]
+    strobes = [after(sectors, 0, config, 160)]
+    cases.append(Case("limits_tgt", 89, config, coefficients, sectors, strobes, after(sectors, 0, config, 200),
+                      "The first sector of the limits case with the target alone adapting, so that no departure "
+                      "from the reset value joins the saturated g4 total.",
+                      sigma=1.0, common=0.5, bits=bits, mismatch=0.0, channel=[64, 0, -64, 0, 0]))
 
     # held
     config = Config(ctrl=0x3, align_delay=64, surv_delay=32, thr_small=200, thr_grad=300,
@@ -624,7 +632,7 @@ def main(arguments):
         counts[case.name] = (len(stimulus), len(result.strobes))
         total += len(stimulus)
     print(f"total {total} cycles")
-    assert total <= 45000
+    assert total <= 52000
     if not options.names:
         write_readme(cases, counts, options.cases)
 
--- a/model/gen_loop.py
+++ b/model/gen_loop.py
@@ -41,9 +41,9 @@ def load_model(folder):
     return module
 
 
-def loop_config(model, ctrl, taps):
-    return model.Config(ctrl=ctrl, align_delay=ALIGN_DELAY, surv_delay=SURV_DELAY, thr_small=300, thr_grad=600,
-                        eq_shift=25, tgt_shift=23, tgt_main=40, eq_taps=taps)
+def loop_config(model, ctrl, taps, thr_grad=600, tgt_main=40, eq_shift=25, tgt_shift=23):
+    return model.Config(ctrl=ctrl, align_delay=ALIGN_DELAY, surv_delay=SURV_DELAY, thr_small=300, thr_grad=thr_grad,
+                        eq_shift=eq_shift, tgt_shift=tgt_shift, tgt_main=tgt_main, eq_taps=taps)
 
 
 @dataclass
@@ -236,7 +236,7 @@ def step_gradients(model, ml_bits, survivors, samples, history, target, config):
                              - (other_errors * other_levels[:, low - i:span - i]).sum(-1) - energy * g[i])
 
     contributions = np.concatenate([equalizer.reshape(count, 2 * taps), targets], axis=1) * weight[:, None]
-    return contributions, margin
+    return contributions, margin, weight
 
 
 def accumulate(contributions, bits=32):
@@ -266,16 +266,17 @@ class Loop:
     errors: list
 
 
-def run_loop(model, ctrl=0x3, taps=10, seed=1, sectors=280, steps=STEPS):
+def run_loop(model, ctrl=0x3, taps=10, seed=1, sectors=280, steps=STEPS, thr_grad=600, tgt_main=40, eq_shift=25,
+             tgt_shift=23, sigma=SIGMA):
     """Sector after sector: equalize and detect with the applied set up to and including the strobe's
-    cycle, take the sector's gradients, and update the set that the strobe loads."""
-    config = loop_config(model, ctrl, taps)
+    cycle, take the sector's gradients and weight sum, and update the set that the strobe loads."""
+    config = loop_config(model, ctrl, taps, thr_grad, tgt_main, eq_shift, tgt_shift)
     timeline = Timeline.build(sectors, steps, config.align_delay)
     rng = np.random.default_rng(seed)
     responses = channel_responses(rng)
     total = PRELUDE + timeline.cycles + POSTLUDE
     bits = rng.integers(0, 2, 2 * total)
-    raw = reader_samples(bits, responses, rng)
+    raw = reader_samples(bits, responses, rng, sigma)
     truth = bits[0::2] | bits[1::2] << 1
 
     y = np.zeros(2 * total, dtype=np.int64)
@@ -299,8 +300,10 @@ def run_loop(model, ctrl=0x3, taps=10, seed=1, sectors=280, steps=STEPS):
         errors.append(int((wrong & 1).sum() + (wrong >> 1).sum()))
 
         inputs = step_inputs(model, sector_steps, decisions, viterbi.words, y, raw, taps)
-        contributions, _ = step_gradients(model, *inputs, target, config)
+        contributions, _, weights = step_gradients(model, *inputs, target, config)
         totals = [int(v) for v in accumulate(contributions)]
+        if hasattr(model, "WEIGHT_MAX"):
+            totals.append(min(int(weights.sum()), model.WEIGHT_MAX))
         gradients.append(totals)
         applied = model.update_coefficients(applied, totals, config)
         sets.append(applied)
@@ -380,6 +383,8 @@ def main(arguments):
     parser.add_argument("--taps", type=int, choices=(10, 12), default=10)
     parser.add_argument("--seed", type=int, default=1)
     parser.add_argument("--sectors", type=int, default=280)
+    parser.add_argument("--thr-grad", type=int, default=600)
+    parser.add_argument("--tgt-main", type=int, default=40)
     parser.add_argument("--out", default=None, help="folder that holds the case folders")
     parser.add_argument("--name", default=None)
     parser.add_argument("--expect", choices=("hold", "drift"), default=None,
@@ -393,7 +398,8 @@ def main(arguments):
     name = options.name or f"loop_c{options.ctrl}_t{options.taps}_s{options.seed}"
     out = options.out or CASES
     clock = time.time()
-    loop = run_loop(model, options.ctrl, options.taps, options.seed, options.sectors)
+    loop = run_loop(model, options.ctrl, options.taps, options.seed, options.sectors,
+                    thr_grad=options.thr_grad, tgt_main=options.tgt_main)
     loop_seconds = time.time() - clock
 
     clock = time.time()
@@ -408,7 +414,8 @@ def main(arguments):
     clock = time.time()
     timeline = loop.timeline
     sectors = [(first, first + timeline.steps - 1) for first in timeline.firsts]
-    summary = (f"Closed loop of {options.sectors} sectors, CTRL 0x{options.ctrl:x}, seed {options.seed}, "
+    summary = (f"Closed loop of {options.sectors} sectors, CTRL 0x{options.ctrl:x}, THR_GRAD {options.thr_grad}, "
+               f"TGT_MAIN {options.tgt_main}, seed {options.seed}, "
                f"model {os.path.abspath(options.model)}.")
     case = Case(name, options.seed, loop.config, coefficients, sectors, timeline.strobes, timeline.cycles,
                 summary)
new file mode 100644
--- /dev/null
+++ b/model/loop_study.py
@@ -0,0 +1,72 @@
+"""Closed loops of gen_loop.py over a grid of settings, for one or more models, run side by side.
+
+Each line gives the model, CTRL, taps, THR_GRAD, TGT_MAIN, TGT_SHIFT, EQ_SHIFT, noise and seed, the lowest
+error rate over ten sectors from sector 10, the highest after it, that of the last ten sectors, and hold
+(no ten sectors after the lowest above twice its rate plus 0.1%) or drift. The last lines count the loops
+that hold for each model and CTRL.
+"""
+import argparse
+import itertools
+import os
+import sys
+from multiprocessing import Pool
+
+HERE = os.path.dirname(os.path.abspath(__file__))
+sys.path.insert(0, HERE)
+
+import gen_loop  # noqa: E402
+
+
+def numbers(text, kind=int):
+    return [kind(value) for value in text.split(",")]
+
+
+def one(job):
+    folder, ctrl, taps, thr, main, tgt_shift, eq_shift, sigma, seed, sectors = job
+    model = gen_loop.load_model(folder)
+    loop = gen_loop.run_loop(model, ctrl, taps, seed, sectors, thr_grad=thr, tgt_main=main, eq_shift=eq_shift,
+                             tgt_shift=tgt_shift, sigma=sigma)
+    bits = 2 * loop.timeline.steps
+    means = [sum(loop.errors[n:n + 10]) / (10 * bits) for n in range(10, len(loop.errors) - 9, 10)]
+    lowest = min(means)
+    worst = max(means[means.index(lowest):])
+    last = sum(loop.errors[-10:]) / (10 * bits)
+    return job, lowest, worst, last, worst <= 2 * lowest + 0.001
+
+
+def main(arguments):
+    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
+    parser.add_argument("--model", action="append", required=True, help="folder of a tae_model.py; repeatable")
+    parser.add_argument("--ctrl", default="3")
+    parser.add_argument("--taps", default="10,12")
+    parser.add_argument("--thr-grad", default="600,855,1200,2047")
+    parser.add_argument("--tgt-main", default="40")
+    parser.add_argument("--tgt-shift", default="23")
+    parser.add_argument("--eq-shift", default="25")
+    parser.add_argument("--noise", default="6")
+    parser.add_argument("--seeds", default="1,2,3,4")
+    parser.add_argument("--sectors", type=int, default=280)
+    parser.add_argument("--jobs", type=int, default=4)
+    options = parser.parse_args(arguments)
+
+    grid = itertools.product(options.model, numbers(options.ctrl), numbers(options.taps), numbers(options.thr_grad),
+                             numbers(options.tgt_main), numbers(options.tgt_shift), numbers(options.eq_shift),
+                             numbers(options.noise, float), numbers(options.seeds), [options.sectors])
+    held = {}
+    with Pool(options.jobs) as pool:
+        for job, lowest, worst, last, hold in pool.imap(one, list(grid)):
+            folder, ctrl, taps, thr, main, tgt_shift, eq_shift, sigma, seed, _ = job
+            key = (folder, ctrl)
+            held.setdefault(key, [0, 0])
+            held[key][0] += hold
+            held[key][1] += 1
+            print(f"{folder} ctrl 0x{ctrl:x} taps {taps} thr {thr} main {main} tgt_shift {tgt_shift} "
+                  f"eq_shift {eq_shift} noise {sigma:g} seed {seed}: lowest {lowest:.5f} highest after {worst:.5f} "
+                  f"last {last:.5f} {'hold' if hold else 'drift'}", flush=True)
+    for (folder, ctrl), (count, total) in held.items():
+        print(f"{folder} ctrl 0x{ctrl:x}: {count} of {total} hold")
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main(sys.argv[1:]))
--- a/model/tae_model.py
+++ b/model/tae_model.py
@@ -45,8 +45,10 @@ COUNT_MAX = (1 << 20) - 1
 SUM_MAX = (1 << 28) - 1
 SMALL_MAX = (1 << 16) - 1
 ACCUMULATOR_BITS = 32
-# weight of the target energy in each event's target gradient while both adaptations run
-TARGET_ENERGY = 4
+# While both adaptations run, the update takes from each total the departure of its coefficient from the
+# reset value times 2^(q + DEPARTURE_SHIFT), 2^q being the highest power of two in the sector's weight sum.
+DEPARTURE_SHIFT = 3
+WEIGHT_MAX = (1 << 24) - 1
 
 
 def signed(value, bits):
@@ -336,13 +338,10 @@ def gradient(extraction, raw, config, weight):
             values.append(weight * total)
     ml_levels = [2 * bit - 1 for bit in ml.bits]
     other_levels = [2 * bit - 1 for bit in other.bits]
-    joint = config.adapt_eq and config.adapt_tgt
     for i in range(1, 5):
         total = 0
         for w, n in enumerate(range(WINDOW_LOW, SPAN)):
             total += ml.error[w] * ml_levels[n - i] - other.error[w] * other_levels[n - i]
-        if joint:
-            total -= TARGET_ENERGY * extraction.target[i]
         values.append(weight * total)
     return values
 
@@ -351,6 +350,15 @@ def accumulate(accumulators, values):
     return [saturate(a + v, ACCUMULATOR_BITS) for a, v in zip(accumulators, values)]
 
 
+def new_accumulators(config):
+    """The gradient accumulators in coefficient index order, then the sector's weight sum."""
+    return [0] * (config.coefficient_count + 1)
+
+
+def accumulate_event(accumulators, values, weight):
+    return accumulate(accumulators[:-1], values) + [min(accumulators[-1] + weight, WEIGHT_MAX)]
+
+
 def stats_fields(entry):
     return entry & COUNT_MAX, (entry >> 20) & SUM_MAX, (entry >> 48) & SMALL_MAX
 
@@ -367,10 +375,21 @@ def stats_add(entry, margin, thr_small):
     return stats_entry(count, total, small)
 
 
+def departure_scale(weights):
+    """2^(q + DEPARTURE_SHIFT) for the highest power of two 2^q in the weight sum, 0 for none."""
+    return 1 << (weights.bit_length() - 1 + DEPARTURE_SHIFT) if weights else 0
+
+
 def update_coefficients(applied, accumulators, config):
+    """accumulators holds the gradient sums and, after them, the sector's weight sum W."""
     taps = config.eq_taps
+    count = config.coefficient_count
+    weights = accumulators[count] if len(accumulators) > count else 0
+    scale = departure_scale(weights) if config.adapt_eq and config.adapt_tgt else 0
+    start = reset_coefficients(taps)
     values = []
-    for index, (value, total) in enumerate(zip(applied, accumulators)):
+    for index, (value, total) in enumerate(zip(applied, accumulators[:count])):
+        total = saturate(total - (value - start[index]) * scale, ACCUMULATOR_BITS)
         if index < 2 * taps:
             values.append(saturate(value + (total >> config.eq_shift), 10) if config.adapt_eq else value)
         else:
@@ -796,7 +815,7 @@ def run(config, coefficients, stimulus, check=True, short_gaps=False, broken_tai
     complete = False
     pending = None
     target = (0, 0, 0, 0, 0)
-    accumulators = [0] * config.coefficient_count
+    accumulators = new_accumulators(config)
     stats = [0] * CONTEXTS
     events = [None] * len(stimulus)
     strobes = []
@@ -843,11 +862,11 @@ def run(config, coefficients, stimulus, check=True, short_gaps=False, broken_tai
             gradients.append((last, accumulators))
             edge, close = (last + SECTOR_END_EDGES, None) if arrived else end_edge(last)
             control.sector_end(edge, accumulators, close)
-            accumulators = [0] * config.coefficient_count
+            accumulators = new_accumulators(config)
             return
         values = update_coefficients(applied, accumulators, config)
         gradients.append((last, accumulators))
-        accumulators = [0] * config.coefficient_count
+        accumulators = new_accumulators(config)
         pending = (last, values, complete or pending is not None)
         complete = False
         updates += 1
@@ -869,7 +888,7 @@ def run(config, coefficients, stimulus, check=True, short_gaps=False, broken_tai
             live = True
             weight = gradient_weight(extraction.event.margin, config.thr_grad)
             if weight:
-                accumulators = accumulate(accumulators, gradient(extraction, raw, config, weight))
+                accumulators = accumulate_event(accumulators, gradient(extraction, raw, config, weight), weight)
 
     def execute(op, context):
         nonlocal mismatches, strobe_miss, grad_overrun
@@ -909,7 +928,7 @@ def run(config, coefficients, stimulus, check=True, short_gaps=False, broken_tai
         updates = 0
         strobe_miss = False
         grad_overrun = False
-        accumulators = [0] * config.coefficient_count
+        accumulators = new_accumulators(config)
         update_cycles = range(0)
         if control:
             control.run_to(c - 1)
--- a/model/test_loop.py
+++ b/model/test_loop.py
@@ -59,7 +59,8 @@ def test_step_gradients_match_the_model(ctrl, taps):
     decisions = viterbi.decisions(first - 7, first + steps)
     ml_bits, survivors, samples, history = gen_loop.step_inputs(model, sector, decisions, viterbi.words, y, raw,
                                                                 taps)
-    contributions, margins = gen_loop.step_gradients(model, ml_bits, survivors, samples, history, target, config)
+    contributions, margins, weights = gen_loop.step_gradients(model, ml_bits, survivors, samples, history, target,
+                                                              config)
 
     raw_low = model.WINDOW_LOW + config.cursor - (taps - 1)
     totals = [0] * config.coefficient_count
@@ -69,6 +70,7 @@ def test_step_gradients_match_the_model(ctrl, taps):
         extraction = model.extract([int(b) for b in ml_bits[k]], words, [int(v) for v in samples[k]], target)
         weight = model.gradient_weight(extraction.event.margin, config.thr_grad)
         assert extraction.event.margin == margins[k]
+        assert weight == weights[k]
         if weight:
             weighted += 1
             window = [{n: int(history[k, q, n - raw_low]) for n in range(raw_low, model.SPAN + config.cursor)}
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -6,9 +6,9 @@ import pytest
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from channel import Detector  # noqa: E402
-from tae_model import (COUNT_MAX, OP_COEF_READ, OP_DIAG_READ, OP_FLAGS_CLEAR, OP_STATS_CLEAR,  # noqa: E402
-                       OP_STATS_CLEAR_ALL, OP_STATS_READ, OVERRUN_BIT, SMALL_MAX, SUM_MAX, TARGET_ENERGY, Close,
-                       Config, Cycle,
+from tae_model import (COUNT_MAX, OP_COEF_READ, OP_DIAG_READ, OP_FLAGS_CLEAR,  # noqa: E402
+                       OP_STATS_CLEAR, OP_STATS_CLEAR_ALL, OP_STATS_READ, OVERRUN_BIT, SMALL_MAX, SUM_MAX,
+                       WEIGHT_MAX, Close, Config, Cycle, departure_scale,
                        TimingError, accumulate, extract, gradient_weight, reset_coefficients, run, stats_add,
                        stats_entry, stats_fields, taken_ranges, trace_competitor, update_coefficients)
 
@@ -221,21 +221,83 @@ def test_update_applied_by_strobe():
     assert sum(1 for entry in result.stats if entry) == 1
     assert result.diag() == [0, 1]
 
-    # y matches the ML path, so T_i = -2 w (sum of g - 2 g_i) - 4 w g_i with both adaptations on, and every
-    # G_0j = 3 w, G_1j = -6 w
+    # y matches the ML path, so each event gives T_i = -2 w (sum of g - 2 g_i), G_0j = 3 w and G_1j = -6 w.
+    # With both adaptations on the target totals take -g_i 2^(13 + 3), since W = 100 w = 8800, and the
+    # equalizer's, at their reset values, nothing.
     weight = 400 - 312
+    scale = 1 << 16
+    assert departure_scale(100 * weight) == scale
     expected = list(coefficients)
     for j in range(10):
         expected[j] += (3 * weight * 100) >> 8
         expected[10 + j] += (-6 * weight * 100) >> 8
     for i in range(1, 5):
-        total = -2 * weight * 100 * (sum(TARGET) - 2 * TARGET[i]) - TARGET_ENERGY * weight * 100 * TARGET[i]
+        total = -2 * weight * 100 * (sum(TARGET) - 2 * TARGET[i]) - TARGET[i] * scale
         expected[19 + i] = max(-128, min(127, TARGET[i] + (total >> 14)))
     assert len(result.strobes) == 1
     assert not result.strobes[0].miss
     assert result.strobes[0].coefficients == expected
 
 
+def test_joint_update_takes_the_departure_from_reset():
+    config = Config(ctrl=0x3, align_delay=20, surv_delay=9, thr_small=300, thr_grad=400,
+                    eq_shift=8, tgt_shift=14, tgt_main=TARGET[0])
+    coefficients = reset_coefficients()
+    coefficients[20:24] = TARGET[1:]
+    departures = [j - 5 for j in range(10)] + [3 * (j % 3) - 40 for j in range(10)]
+    # reader 1's taps saturate
+    for index, departure in enumerate(departures):
+        coefficients[index] += departure
+    sector = (30, 129)
+    end = sector[1] + config.align_delay
+    stimulus = constant_stimulus(config, sector, {end + 160}, end + 200)
+    result = run(config, coefficients, stimulus)
+
+    # as above, with -(c - r) 2^16 in each equalizer total as well
+    weight = 400 - 312
+    scale = 1 << 16
+    expected = list(coefficients)
+    for j in range(10):
+        for q, step in enumerate((3, -6)):
+            index = 10 * q + j
+            total = weight * 100 * step - departures[index] * scale
+            expected[index] = max(-512, min(511, expected[index] + (total >> 8)))
+    for i in range(1, 5):
+        total = -2 * weight * 100 * (sum(TARGET) - 2 * TARGET[i]) - TARGET[i] * scale
+        expected[19 + i] = max(-128, min(127, TARGET[i] + (total >> 14)))
+    assert result.strobes[0].coefficients == expected
+
+    # each adaptation alone takes no departure
+    for ctrl in (0x1, 0x2):
+        config.ctrl = ctrl
+        alone = run(config, coefficients, stimulus).strobes[0].coefficients
+        for j in range(10):
+            step = ((3 * weight * 100) >> 8, (-6 * weight * 100) >> 8)
+            assert alone[j] == coefficients[j] + (step[0] if ctrl == 0x1 else 0)
+            assert alone[10 + j] == coefficients[10 + j] + (step[1] if ctrl == 0x1 else 0)
+
+
+def test_departure_scale_is_the_weight_sums_highest_power_of_two_times_eight():
+    assert [departure_scale(w) for w in (0, 1, 2, 3, 8191, 8192, WEIGHT_MAX)] == [
+        0, 8, 16, 16, 1 << 15, 1 << 16, 1 << 26]
+
+
+def test_departure_saturates_with_the_total():
+    config = Config(ctrl=0x3, eq_shift=20, tgt_shift=20)
+    applied = reset_coefficients()
+    applied[0] = 300
+    accumulators = [0] * (config.coefficient_count + 1)
+    accumulators[0] = (1 << 31) - 5
+    accumulators[-1] = WEIGHT_MAX
+    # 2^31 - 5 - 300 * 2^26 saturates to -2^31 before the shift
+    assert update_coefficients(applied, accumulators, config)[0] == -512
+    config.ctrl = 0x1
+    assert update_coefficients(applied, accumulators, config)[0] == 511
+    config.ctrl = 0x3
+    accumulators[-1] = 0
+    assert update_coefficients(applied, accumulators, config)[0] == 511
+
+
 def test_equalizer_gradient_uses_aligned_raw_samples():
     config = Config(ctrl=0x1, align_delay=20, surv_delay=9, thr_grad=400, eq_shift=2, tgt_main=TARGET[0])
     coefficients = reset_coefficients()
