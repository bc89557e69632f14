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
@@ -181,8 +181,9 @@ def step_inputs(model, steps, decisions, words, y, raw, taps):
     return ml_bits, survivors, samples, history
 
 
-def step_gradients(model, ml_bits, survivors, samples, history, target, config):
-    """Gradient contributions of every step in coefficient index order, with each step's margin."""
+def step_gradients(model, ml_bits, survivors, samples, history, target, config, equalizer=None):
+    """Gradient contributions of every step in coefficient index order, with each step's margin.
+    equalizer is the sector's equalizer set, which the gradient takes while both adaptations run."""
     span, low = model.SPAN, model.WINDOW_LOW
     window = span - low
     count = len(ml_bits)
@@ -221,13 +222,17 @@ def step_gradients(model, ml_bits, survivors, samples, history, target, config):
     # equalizer taps
     signs = np.sign(rebuilds[:, 0] - rebuilds[rows, chosen])
     raw_low = low + cursor - (taps - 1)
-    equalizer = np.empty((count, 2, taps), dtype=np.int64)
+    lanes = np.empty((count, 2, taps), dtype=np.int64)
     for j in range(taps):
         offset = low + cursor - j - raw_low
-        equalizer[:, :, j] = (signs[:, None, :] * history[:, :, offset:offset + window]).sum(-1)
+        lanes[:, :, j] = (signs[:, None, :] * history[:, :, offset:offset + window]).sum(-1)
+    joint = config.adapt_eq and config.adapt_tgt
+    if joint and getattr(model, "EQ_DEPARTURE", 0):
+        departure = np.asarray(equalizer[:2 * taps]) - np.asarray(model.reset_coefficients(taps)[:2 * taps])
+        lanes -= (model.EQ_DEPARTURE * departure).reshape(1, 2, taps)
 
     # target taps
-    energy = getattr(model, "TARGET_ENERGY", 0) if config.adapt_eq and config.adapt_tgt else 0
+    energy = getattr(model, "TARGET_ENERGY", 0) if joint else 0
     ml_errors, other_errors = errors[:, 0], errors[rows, chosen]
     ml_levels, other_levels = levels[:, 0], levels[rows, chosen]
     targets = np.empty((count, 4), dtype=np.int64)
@@ -235,7 +240,7 @@ def step_gradients(model, ml_bits, survivors, samples, history, target, config):
         targets[:, i - 1] = ((ml_errors * ml_levels[:, low - i:span - i]).sum(-1)
                              - (other_errors * other_levels[:, low - i:span - i]).sum(-1) - energy * g[i])
 
-    contributions = np.concatenate([equalizer.reshape(count, 2 * taps), targets], axis=1) * weight[:, None]
+    contributions = np.concatenate([lanes.reshape(count, 2 * taps), targets], axis=1) * weight[:, None]
     return contributions, margin
 
 
@@ -266,16 +271,17 @@ class Loop:
     errors: list
 
 
-def run_loop(model, ctrl=0x3, taps=10, seed=1, sectors=280, steps=STEPS):
+def run_loop(model, ctrl=0x3, taps=10, seed=1, sectors=280, steps=STEPS, thr_grad=600, tgt_main=40, eq_shift=25,
+             tgt_shift=23, sigma=SIGMA):
     """Sector after sector: equalize and detect with the applied set up to and including the strobe's
     cycle, take the sector's gradients, and update the set that the strobe loads."""
-    config = loop_config(model, ctrl, taps)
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
@@ -299,7 +305,7 @@ def run_loop(model, ctrl=0x3, taps=10, seed=1, sectors=280, steps=STEPS):
         errors.append(int((wrong & 1).sum() + (wrong >> 1).sum()))
 
         inputs = step_inputs(model, sector_steps, decisions, viterbi.words, y, raw, taps)
-        contributions, _ = step_gradients(model, *inputs, target, config)
+        contributions, _ = step_gradients(model, *inputs, target, config, applied[:2 * taps])
         totals = [int(v) for v in accumulate(contributions)]
         gradients.append(totals)
         applied = model.update_coefficients(applied, totals, config)
@@ -380,6 +386,8 @@ def main(arguments):
     parser.add_argument("--taps", type=int, choices=(10, 12), default=10)
     parser.add_argument("--seed", type=int, default=1)
     parser.add_argument("--sectors", type=int, default=280)
+    parser.add_argument("--thr-grad", type=int, default=600)
+    parser.add_argument("--tgt-main", type=int, default=40)
     parser.add_argument("--out", default=None, help="folder that holds the case folders")
     parser.add_argument("--name", default=None)
     parser.add_argument("--expect", choices=("hold", "drift"), default=None,
@@ -393,7 +401,8 @@ def main(arguments):
     name = options.name or f"loop_c{options.ctrl}_t{options.taps}_s{options.seed}"
     out = options.out or CASES
     clock = time.time()
-    loop = run_loop(model, options.ctrl, options.taps, options.seed, options.sectors)
+    loop = run_loop(model, options.ctrl, options.taps, options.seed, options.sectors,
+                    thr_grad=options.thr_grad, tgt_main=options.tgt_main)
     loop_seconds = time.time() - clock
 
     clock = time.time()
@@ -408,7 +417,8 @@ def main(arguments):
     clock = time.time()
     timeline = loop.timeline
     sectors = [(first, first + timeline.steps - 1) for first in timeline.firsts]
-    summary = (f"Closed loop of {options.sectors} sectors, CTRL 0x{options.ctrl:x}, seed {options.seed}, "
+    summary = (f"Closed loop of {options.sectors} sectors, CTRL 0x{options.ctrl:x}, THR_GRAD {options.thr_grad}, "
+               f"TGT_MAIN {options.tgt_main}, seed {options.seed}, "
                f"model {os.path.abspath(options.model)}.")
     case = Case(name, options.seed, loop.config, coefficients, sectors, timeline.strobes, timeline.cycles,
                 summary)
--- a/model/gen_sweep.py
+++ b/model/gen_sweep.py
@@ -97,10 +97,11 @@ def cached(function):
     """Extraction with the same ports repeats in every case of a sector end, so it is done once."""
     results = {}
 
-    def extract(ml_bits, survivors, samples, target):
-        key = (tuple(ml_bits), tuple(survivors), tuple(samples), tuple(target))
+    def extract(ml_bits, survivors, samples, target, equalizer=None):
+        key = (tuple(ml_bits), tuple(survivors), tuple(samples), tuple(target),
+               None if equalizer is None else tuple(equalizer))
         if key not in results:
-            results[key] = function(ml_bits, survivors, samples, target)
+            results[key] = function(ml_bits, survivors, samples, target, equalizer)
         return results[key]
     return extract
 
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
@@ -47,6 +47,9 @@ SMALL_MAX = (1 << 16) - 1
 ACCUMULATOR_BITS = 32
 # weight of the target energy in each event's target gradient while both adaptations run
 TARGET_ENERGY = 4
+# weight of the equalizer set's departure from the reset set in each event's equalizer gradient while both
+# adaptations run
+EQ_DEPARTURE = 4
 
 
 def signed(value, bits):
@@ -227,6 +230,7 @@ class Extraction:
     competitors: list
     differences: list
     target: list = None
+    equalizer: list = None
 
     @property
     def chosen(self):
@@ -287,11 +291,12 @@ def classify(ml_bits, other_bits):
     return kind, pattern, differences
 
 
-def extract(ml_bits, survivors, samples, target):
+def extract(ml_bits, survivors, samples, target, equalizer=None):
     """Event of one step.
 
     ml_bits: 16 final decisions b(2s-14) to b(2s+1); survivors: words of steps s-1 down to s-5;
-    samples: the 12 equalized samples y(2s-10) to y(2s+1); target: g0 to g4.
+    samples: the 12 equalized samples y(2s-10) to y(2s+1); target: g0 to g4; equalizer: the sector's
+    equalizer set, which the gradient takes while both adaptations run.
     """
     ml = build_path(list(ml_bits), samples, target)
     own = ml_bits[11] << 1 | ml_bits[10]
@@ -306,7 +311,8 @@ def extract(ml_bits, survivors, samples, target):
     slot = min(range(3), key=lambda k: (competitors[k].margin, k))
     kind, pattern, differences = classify(ml.bits, competitors[slot].bits)
     event = Event(type=kind, pattern=pattern, margin=competitors[slot].margin, slot=slot)
-    return Extraction(event=event, ml=ml, competitors=competitors, differences=differences, target=list(target))
+    return Extraction(event=event, ml=ml, competitors=competitors, differences=differences, target=list(target),
+                      equalizer=None if equalizer is None else list(equalizer))
 
 
 def gradient_weight(margin, thr_grad):
@@ -325,6 +331,8 @@ def gradient(extraction, raw, config, weight):
     ml = extraction.ml
     other = extraction.chosen
     signs = [sign(a - b) for a, b in zip(ml.rebuild, other.rebuild)]
+    joint = config.adapt_eq and config.adapt_tgt
+    start = reset_coefficients(taps)
     values = []
     for q in range(2):
         samples = raw[q]
@@ -333,10 +341,12 @@ def gradient(extraction, raw, config, weight):
             for w, n in enumerate(range(WINDOW_LOW, SPAN)):
                 if signs[w]:
                     total += signs[w] * samples[n + cursor - j]
+            if joint:
+                index = q * taps + j
+                total -= EQ_DEPARTURE * (extraction.equalizer[index] - start[index])
             values.append(weight * total)
     ml_levels = [2 * bit - 1 for bit in ml.bits]
     other_levels = [2 * bit - 1 for bit in other.bits]
-    joint = config.adapt_eq and config.adapt_tgt
     for i in range(1, 5):
         total = 0
         for w, n in enumerate(range(WINDOW_LOW, SPAN)):
@@ -796,6 +806,7 @@ def run(config, coefficients, stimulus, check=True, short_gaps=False, broken_tai
     complete = False
     pending = None
     target = (0, 0, 0, 0, 0)
+    equalizer = [0] * (2 * taps)
     accumulators = [0] * config.coefficient_count
     stats = [0] * CONTEXTS
     events = [None] * len(stimulus)
@@ -946,6 +957,7 @@ def run(config, coefficients, stimulus, check=True, short_gaps=False, broken_tai
             applied = control.applied
         if cycle.valid and (c == 0 or not stimulus[c - 1].valid):
             target = (config.tgt_main, *applied[2 * taps:2 * taps + 4])
+            equalizer = applied[:2 * taps]
 
         if cycle.valid and leave[c] is not None:
             # step inputs
@@ -960,7 +972,7 @@ def run(config, coefficients, stimulus, check=True, short_gaps=False, broken_tai
                 raw.append({n: ports.sample(ports.raw[q], c - align + ((n - 14) >> 1), n & 1)
                             for n in range(raw_low, raw_high + 1)})
 
-            extraction = extract(ml_bits, survivors, samples, target)
+            extraction = extract(ml_bits, survivors, samples, target, equalizer)
             event = extraction.event
             events[c] = event
             miss = (ports.get(ports.best, c - delay) & 0xF) != ml_state(ml_bits)
--- a/model/test_loop.py
+++ b/model/test_loop.py
@@ -59,14 +59,16 @@ def test_step_gradients_match_the_model(ctrl, taps):
     decisions = viterbi.decisions(first - 7, first + steps)
     ml_bits, survivors, samples, history = gen_loop.step_inputs(model, sector, decisions, viterbi.words, y, raw,
                                                                 taps)
-    contributions, margins = gen_loop.step_gradients(model, ml_bits, survivors, samples, history, target, config)
+    contributions, margins = gen_loop.step_gradients(model, ml_bits, survivors, samples, history, target, config,
+                                                     coefficients[:2 * taps])
 
     raw_low = model.WINDOW_LOW + config.cursor - (taps - 1)
     totals = [0] * config.coefficient_count
     weighted = 0
     for k in range(steps):
         words = [sum(int(survivors[k, i, state]) << (2 * state) for state in range(16)) for i in range(5)]
-        extraction = model.extract([int(b) for b in ml_bits[k]], words, [int(v) for v in samples[k]], target)
+        extraction = model.extract([int(b) for b in ml_bits[k]], words, [int(v) for v in samples[k]], target,
+                                   coefficients[:2 * taps])
         weight = model.gradient_weight(extraction.event.margin, config.thr_grad)
         assert extraction.event.margin == margins[k]
         if weight:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -6,9 +6,9 @@ import pytest
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from channel import Detector  # noqa: E402
-from tae_model import (COUNT_MAX, OP_COEF_READ, OP_DIAG_READ, OP_FLAGS_CLEAR, OP_STATS_CLEAR,  # noqa: E402
-                       OP_STATS_CLEAR_ALL, OP_STATS_READ, OVERRUN_BIT, SMALL_MAX, SUM_MAX, TARGET_ENERGY, Close,
-                       Config, Cycle,
+from tae_model import (COUNT_MAX, EQ_DEPARTURE, OP_COEF_READ, OP_DIAG_READ, OP_FLAGS_CLEAR,  # noqa: E402
+                       OP_STATS_CLEAR, OP_STATS_CLEAR_ALL, OP_STATS_READ, OVERRUN_BIT, SMALL_MAX, SUM_MAX,
+                       TARGET_ENERGY, Close, Config, Cycle,
                        TimingError, accumulate, extract, gradient_weight, reset_coefficients, run, stats_add,
                        stats_entry, stats_fields, taken_ranges, trace_competitor, update_coefficients)
 
@@ -236,6 +236,43 @@ def test_update_applied_by_strobe():
     assert result.strobes[0].coefficients == expected
 
 
+def test_joint_equalizer_gradient_takes_the_departure_from_reset():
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
+    # as above, with -EQ_DEPARTURE (c - r) in each event's equalizer gradient
+    weight = 400 - 312
+    expected = list(coefficients)
+    for j in range(10):
+        for q, step in enumerate((3, -6)):
+            index = 10 * q + j
+            total = weight * 100 * (step - EQ_DEPARTURE * departures[index])
+            expected[index] = max(-512, min(511, expected[index] + (total >> 8)))
+    for i in range(1, 5):
+        total = -2 * weight * 100 * (sum(TARGET) - 2 * TARGET[i]) - TARGET_ENERGY * weight * 100 * TARGET[i]
+        expected[19 + i] = max(-128, min(127, TARGET[i] + (total >> 14)))
+    assert result.strobes[0].coefficients == expected
+
+    # each adaptation alone takes no departure term
+    for ctrl in (0x1, 0x2):
+        config.ctrl = ctrl
+        alone = run(config, coefficients, stimulus).strobes[0].coefficients
+        for j in range(10):
+            step = ((3 * weight * 100) >> 8, (-6 * weight * 100) >> 8)
+            assert alone[j] == coefficients[j] + (step[0] if ctrl == 0x1 else 0)
+            assert alone[10 + j] == coefficients[10 + j] + (step[1] if ctrl == 0x1 else 0)
+
+
 def test_equalizer_gradient_uses_aligned_raw_samples():
     config = Config(ctrl=0x1, align_delay=20, surv_delay=9, thr_grad=400, eq_shift=2, tgt_main=TARGET[0])
     coefficients = reset_coefficients()
