--- a/model/tae_model.py
+++ b/model/tae_model.py
@@ -13,6 +13,16 @@
 # an update meets the steps of cycles last + UPDATE_FIRST to last + 2 EQ_TAPS + UPDATE_LAST_OFFSET
 UPDATE_FIRST = 5
 UPDATE_LAST_OFFSET = 10
+# the data regions stay open for A + REGION_TAIL cycles after sec_gate falls
+REGION_TAIL = 128
+# steps still in the extractor's stages when its region closes; the one at its output has counted
+EXTRACT_HELD = 4
+# cycles after the last step the regions take until the statistics stand still
+CLOSE_SETTLE = 4
+
+OP_STATS_READ = 1
+OP_STATS_CLEAR = 2
+OP_STATS_CLEAR_ALL = 3
 
 COUNT_MAX = (1 << 20) - 1
 SUM_MAX = (1 << 28) - 1
@@ -359,11 +369,34 @@
     return sectors
 
 
-def check_timing(config, stimulus, sectors=None, short_gaps=False):
+def taken_ranges(stimulus, align):
+    """Port cycles whose steps the data regions take, as (first, last) ranges.
+
+    A window whose sec_gate rises in cycle R and falls in cycle F takes the steps of cycles R + 1 to
+    F + A + REGION_TAIL, and windows whose ranges meet keep the regions open between them.
+    """
+    ranges = []
+    rise = None
+    for c in range(len(stimulus) + 1):
+        gate = c < len(stimulus) and stimulus[c].gate
+        if gate and rise is None:
+            rise = c
+        elif not gate and rise is not None:
+            first, last = rise + 1, c + align + REGION_TAIL
+            if ranges and first <= ranges[-1][1] + 1:
+                first = ranges.pop()[0]
+            ranges.append((first, last))
+            rise = None
+    return ranges
+
+
+def check_timing(config, stimulus, sectors=None, short_gaps=False, broken_tail=False):
     """Sector timing rules and the strobe placements whose outcome the model can tell.
 
     With short_gaps set, det_valid may be low for fewer than SECTOR_GAP cycles, as long as no step
-    reaches the gradient array while the update starts to read the accumulators.
+    reaches the gradient array while the update starts to read the accumulators. With broken_tail
+    set, sec_gate may fall before the tail rule allows, so that steps are still in flight when the
+    regions close.
     """
     if sectors is None:
         sectors = find_sectors(stimulus)
@@ -375,7 +408,8 @@
         sample_first, sample_last = first - align, last - align
         if sample_first - GATE_LEAD < 0:
             problems.append(f"sector at {first}: first sample too early for the gate lead")
-        for c in range(max(sample_first - GATE_LEAD, 0), min(sample_last + GATE_TAIL, len(stimulus))):
+        gate_last = sample_first if broken_tail else sample_last + GATE_TAIL - 1
+        for c in range(max(sample_first - GATE_LEAD, 0), min(gate_last + 1, len(stimulus))):
             if not stimulus[c].gate:
                 problems.append(f"sector at {first}: sec_gate low in cycle {c}")
                 break
@@ -407,6 +441,15 @@
 
 
 @dataclass
+class Close:
+    """The regions close after taking the step of cycle last: the step of cycle output waits at the
+    extractor's output, already counted, and the steps of cycles held wait in its stages."""
+    last: int
+    output: int
+    held: list
+
+
+@dataclass
 class Result:
     events: list
     strobes: list
@@ -417,6 +460,8 @@
     grad_overrun: bool = False
     sectors: list = field(default_factory=list)
     gradients: list = field(default_factory=list)
+    answers: list = field(default_factory=list)
+    closes: list = field(default_factory=list)
 
     def event_words(self):
         return [event.word if event else 0 for event in self.events]
@@ -441,13 +486,24 @@
         return signed(self.get(values, c) >> (8 * half), 8)
 
 
-def run(config, coefficients, stimulus, check=True, short_gaps=False):
+def run(config, coefficients, stimulus, check=True, short_gaps=False, broken_tail=False, commands=(), resets=()):
     """Run the engine over a stimulus, one Cycle a clk_ch cycle.
 
     coefficients: the values loaded by the setup strobe, in coefficient index order.
     With check set, a stimulus that breaks the sector timing rules, or places a strobe where the
     outcome depends on the pipeline latency, raises TimingError. short_gaps lets sectors follow
     each other closer than the rules allow, so that steps meet the update and set grad_overrun.
+    broken_tail lets sec_gate fall while a sector's decisions go on: the regions take the steps up
+    to their close, the last EXTRACT_HELD of them wait in the extractor and count when the next window
+    opens the regions, and later steps count nowhere.
+
+    commands: (cycle, op, context) statistics commands issued while the regions are closed, with
+    op OP_STATS_READ, OP_STATS_CLEAR or OP_STATS_CLEAR_ALL. Each sees every step that has left the
+    extractor, and its result goes to answers.
+
+    resets: cycles of clk_ch resets while the regions are closed, each before the commands of its cycle.
+    A reset drops the steps still in the extractor and clears the mismatch and update counts and the
+    sticky flags. The statistics keep their entries.
     """
     taps = config.eq_taps
     cursor = config.cursor
@@ -455,10 +511,54 @@
     delay = config.surv_delay
     sectors = find_sectors(stimulus)
     if check:
-        check_timing(config, stimulus, sectors, short_gaps)
+        check_timing(config, stimulus, sectors, short_gaps, broken_tail)
     ends = {last for _, last in sectors}
     ports = _Ports(stimulus)
 
+    # steps the regions take, and when each leaves the extractor
+    ranges = taken_ranges(stimulus, align)
+    taken = [False] * len(stimulus)
+    leave = [None] * len(stimulus)
+    closes = []
+    for index, (first, last) in enumerate(ranges):
+        opening = ranges[index + 1][0] if index + 1 < len(ranges) else None
+        if any(last < r and (opening is None or r < opening) for r in resets):
+            opening = None
+        for c in range(first, min(last + 1, len(stimulus))):
+            taken[c] = True
+            leave[c] = c if c <= last - EXTRACT_HELD else opening
+        held = [c for c in range(last - EXTRACT_HELD + 1, last + 1)
+                if 0 <= c < len(stimulus) and stimulus[c].valid]
+        if held:
+            output = last - EXTRACT_HELD
+            closes.append(Close(last=last, output=output if stimulus[output].valid else None, held=held))
+    # The model does not follow a late update, so no strobe may follow a step that the regions held or left.
+    # A sector may, once the held steps before it have left SECTOR_GAP cycles ahead of its first step.
+    late = [c for first, last in sectors for c in range(first, last + 1) if leave[c] != c]
+    if check and late:
+        for c in range(late[0], len(stimulus)):
+            if stimulus[c].strobe:
+                raise TimingError(f"cycle {c}: a strobe after the step of cycle {late[0]}, "
+                                  f"which the regions hold or do not take")
+            if stimulus[c].valid and not stimulus[c - 1].valid and any(
+                    leave[s] is not None and leave[s] + SECTOR_GAP > c for s in late if s < c):
+                raise TimingError(f"cycle {c}: a sector within {SECTOR_GAP} cycles of the held steps leaving")
+
+    issued = {}
+    for c, op, context in commands:
+        if check and any(first <= c < last + CLOSE_SETTLE for first, last in ranges):
+            raise TimingError(f"command at {c}: the regions are open or still closing")
+        issued.setdefault(c, []).append((op, context))
+
+    # nor does it follow the coefficients and the alignment after a reset
+    for r in resets:
+        if check and any(first <= r < last + CLOSE_SETTLE for first, last in ranges):
+            raise TimingError(f"reset at {r}: the regions are open or still closing")
+        after = [c for c in range(r, len(stimulus))
+                 if stimulus[c].strobe or stimulus[c].valid and (c == 0 or not stimulus[c - 1].valid)]
+        if check and after:
+            raise TimingError(f"cycle {after[0]}: a strobe or sector after the reset at {r}")
+
     applied = normalize_coefficients(coefficients, taps)
     shadow = list(applied)
     complete = False
@@ -469,11 +569,14 @@
     events = [None] * len(stimulus)
     strobes = []
     gradients = []
+    answers = []
+    waiting = {}
     mismatches = 0
     updates = 0
     strobe_miss = False
     grad_overrun = False
     update_cycles = range(0)
+    last_leaves = False
     raw_low = WINDOW_LOW + cursor - (taps - 1)
     raw_high = SPAN - 1 + cursor
 
@@ -487,16 +590,47 @@
         complete = False
         updates += 1
 
+    def count(event, miss):
+        nonlocal mismatches
+        if miss:
+            mismatches = min(mismatches + 1, 0xFFFF)
+        if not config.stats_freeze:
+            stats[event.context] = stats_add(stats[event.context], event.margin, config.thr_small)
+
+    def execute(op, context):
+        answers.append(stats[context] if op == OP_STATS_READ else 0)
+        if op == OP_STATS_CLEAR:
+            stats[context] = 0
+        elif op == OP_STATS_CLEAR_ALL:
+            stats[:] = [0] * CONTEXTS
+
+    def reset():
+        nonlocal mismatches, updates, strobe_miss, grad_overrun
+        mismatches = 0
+        updates = 0
+        strobe_miss = False
+        grad_overrun = False
+
     for c, cycle in enumerate(stimulus):
         if pending and c >= pending[0] + LOAD_DISTANCE:
             shadow = pending[1]
             complete = True
             pending = None
 
-        if cycle.valid:
-            if c == 0 or not stimulus[c - 1].valid:
-                target = (config.tgt_main, *applied[2 * taps:2 * taps + 4])
+        # steps held at a close leave as the next window opens
+        for event, miss in waiting.pop(c, []):
+            count(event, miss)
+
+        if c in resets:
+            reset()
+
+        for op, context in issued.pop(c, []):
+            execute(op, context)
+
+        if cycle.valid and (c == 0 or not stimulus[c - 1].valid):
+            target = (config.tgt_main, *applied[2 * taps:2 * taps + 4])
 
+        if cycle.valid and leave[c] is not None:
             # step inputs
             ml_bits = [(ports.get(ports.dec, c + ((n - 14) >> 1)) >> (n & 1)) & 1 for n in range(SPAN)]
             survivors = [ports.get(ports.surv, c - delay - 1 - i) for i in range(5)]
@@ -510,12 +644,12 @@
             extraction = extract(ml_bits, survivors, samples, target)
             event = extraction.event
             events[c] = event
-
-            if (ports.get(ports.best, c - delay) & 0xF) != ml_state(ml_bits):
-                mismatches = min(mismatches + 1, 0xFFFF)
-
-            if not config.stats_freeze:
-                stats[event.context] = stats_add(stats[event.context], event.margin, config.thr_small)
+            miss = (ports.get(ports.best, c - delay) & 0xF) != ml_state(ml_bits)
+            last_leaves = True
+            if leave[c] == c:
+                count(event, miss)
+            else:
+                waiting.setdefault(leave[c], []).append((event, miss))
 
             # a step that meets the update still counts in the statistics and the mismatches
             if c in update_cycles:
@@ -524,8 +658,11 @@
                 weight = gradient_weight(event.margin, config.thr_grad)
                 if weight:
                     accumulators = accumulate(accumulators, gradient(extraction, raw, config, weight))
+        elif cycle.valid and taken[c]:
+            # a step that stays in the extractor ends no sector
+            last_leaves = False
 
-        if c and stimulus[c - 1].valid and not cycle.valid:
+        if c and stimulus[c - 1].valid and not cycle.valid and last_leaves:
             finish_sector(c - 1)
 
         if cycle.strobe:
@@ -546,11 +683,18 @@
                 strobe_miss = True
             strobes.append(Strobe(cycle=c, miss=not loaded, coefficients=list(applied)))
 
-    if stimulus and stimulus[-1].valid:
+    if stimulus and stimulus[-1].valid and last_leaves:
         finish_sector(len(stimulus) - 1)
 
+    for c in sorted(set(issued) | {r for r in resets if r >= len(stimulus)}):
+        if c in resets:
+            reset()
+        for op, context in issued.get(c, []):
+            execute(op, context)
+
     return Result(events=events, strobes=strobes, stats=stats, mismatches=mismatches, updates=updates,
-                  strobe_miss=strobe_miss, grad_overrun=grad_overrun, sectors=sectors, gradients=gradients)
+                  strobe_miss=strobe_miss, grad_overrun=grad_overrun, sectors=sectors, gradients=gradients,
+                  answers=answers, closes=closes)
 
 
 def read_hex(path):
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,3 +1,4 @@
+import argparse
 import os
 import sys
 import textwrap
@@ -8,8 +9,9 @@
 
 from channel import (Detector, equalize, media_noise, new_rng, port_words, random_bits,  # noqa: E402
                      reader_samples, repeated_bits)
-from tae_model import (SPAN, WINDOW_LOW, Config, Cycle, extract, load_case, read_hex,  # noqa: E402
-                       rebuild, reset_coefficients, run, trace_competitor)
+from tae_model import (OP_STATS_CLEAR, OP_STATS_CLEAR_ALL, OP_STATS_READ, REGION_TAIL, SPAN,  # noqa: E402
+                       WINDOW_LOW, Config, Cycle, extract, load_case, read_hex, rebuild, reset_coefficients, run,
+                       trace_competitor)
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES = os.path.join(ROOT, "tests", "cases")
@@ -40,6 +42,10 @@
     early: list = None
     random_outside_gate: bool = False
     long_events: tuple = None
+    gate_falls: dict = None
+    windows: list = None
+    commands: list = None
+    resets: list = None
 
 
 def responses(target, mismatch):
@@ -78,10 +84,14 @@
     align, delay = config.align_delay, config.surv_delay
     valid = [0] * case.cycles
     gate = [0] * case.cycles
-    for first_step, last_step in case.sectors:
+    for index, (first_step, last_step) in enumerate(case.sectors):
         for c in range(first_step + align, min(last_step + align + 1, case.cycles)):
             valid[c] = 1
-        for c in range(max(first_step - case.lead, 0), min(last_step + case.tail, case.cycles)):
+        fall = (case.gate_falls or {}).get(index, last_step + case.tail)
+        for c in range(max(first_step - case.lead, 0), min(fall, case.cycles)):
+            gate[c] = 1
+    for first, last in case.windows or []:
+        for c in range(first, last + 1):
             gate[c] = 1
     strobes = set(case.strobes)
 
@@ -138,8 +148,24 @@
     return "".join(f"{value & mask:0{digits}x}\n" for value in values)
 
 
-def write_case(case, stimulus, result):
-    folder = os.path.join(CASES, case.name)
+def resolve_commands(case, result):
+    """Commands of the case with their contexts. (name, k) names a context of the k-th close: "held" is the
+    event at the extractor's output when the regions close, "other" another context of its bank, that of
+    most steps waiting in the extractor and then of most events counted. None stands for no context."""
+    contexts = []
+    for close in result.closes:
+        held = result.events[close.output].context
+        waiting = Counter(result.events[c].context for c in close.held)
+        counts = Counter(event.context for c, event in enumerate(result.events) if event and c <= close.output)
+        others = [context for context in counts if context // 128 == held // 128 and context != held]
+        other = max(others, key=lambda context: (waiting[context], counts[context], -context))
+        assert waiting[held], "no step waiting in the extractor has the context at its output"
+        contexts.append({"held": held, "other": other})
+    return [(cycle, op, contexts[which[1]][which[0]] if which else 0) for cycle, op, which in case.commands]
+
+
+def write_case(case, stimulus, result, cases, commands=(), resets=()):
+    folder = os.path.join(cases, case.name)
     os.makedirs(folder, exist_ok=True)
     config = case.config
     cfg = config.registers() + list(case.coefficients) + [len(stimulus), len(result.strobes)]
@@ -155,22 +181,36 @@
         "stats.hex": hex_lines(result.stats, 16),
         "diag.hex": hex_lines(result.diag(), 8),
     }
+    if commands:
+        words = []
+        for index, ((cycle, op, context), answer) in enumerate(zip(commands, result.answers)):
+            first = cycle in resets and all(earlier[0] != cycle for earlier in commands[:index])
+            words.append(cycle << 96 | first << 84 | op << 80 | context << 64 | answer)
+        files["maint.hex"] = hex_lines(words, 32)
     for name, text in files.items():
         with open(os.path.join(folder, name), "w") as handle:
             handle.write(text)
     return folder
 
 
-def recheck(folder, result):
+def recheck(folder, result, broken_tail=False):
     config, coefficients, stimulus = load_case(folder)
-    again = run(config, coefficients, stimulus)
+    commands = []
+    resets = []
+    if os.path.exists(os.path.join(folder, "maint.hex")):
+        for word in read_hex(os.path.join(folder, "maint.hex")):
+            commands.append((word >> 96, (word >> 80) & 0xF, (word >> 64) & 0x1FF))
+            if word >> 84 & 1:
+                resets.append(word >> 96)
+    again = run(config, coefficients, stimulus, broken_tail=broken_tail, commands=commands, resets=resets)
+    assert again.answers == result.answers
     assert again.event_words() == read_hex(os.path.join(folder, "events.hex"))
     assert again.stats == read_hex(os.path.join(folder, "stats.hex"))
     assert again.diag() == read_hex(os.path.join(folder, "diag.hex"))
     assert again.event_words() == result.event_words()
 
 
-def report(case, stimulus, result):
+def report(case, stimulus, result, commands=(), resets=()):
     events = [event for event in result.events if event]
     margins = sorted(event.margin for event in events)
     types = Counter(event.type for event in events)
@@ -197,6 +237,15 @@
         label = "miss" if strobe.miss else "load"
         print(f"  strobe {strobe.cycle} {label}: {len(changed)} changed {changed[:24]}")
         previous = strobe.coefficients
+    for close in result.closes:
+        contexts = [result.events[c].context if result.events[c] else "dropped"
+                    for c in [close.output] + close.held]
+        print(f"  regions close after cycle {close.last}: output {close.output} and held {close.held}, "
+              f"contexts {contexts}")
+    for cycle in resets:
+        print(f"  clk_ch reset at {cycle}")
+    for (cycle, op, context), answer in zip(commands, result.answers):
+        print(f"  command at {cycle}: op {op} context {context} gives count {answer & 0xFFFFF}")
 
 
 def longest_run(events):
@@ -360,6 +409,35 @@
                       "are clamped. The first result is loaded 17 cycles before the second sector's last "
                       "det_valid, and the third sector follows after exactly 40 cycles with the new target.",
                       sigma=1.0, common=0.5, bits=bits, mismatch=0.0, channel=[64, 0, -64, 0, 0]))
+
+    # held
+    config = Config(ctrl=0x3, align_delay=64, surv_delay=32, thr_small=200, thr_grad=300,
+                    eq_shift=18, tgt_shift=17, tgt_main=32)
+    sectors = [(40, 199), (260, 659), (944, 1193)]
+    strobes = [after(sectors, 0, config, 170)]
+    falls = {1: 360, 2: 994}
+    first, second = (fall + config.align_delay + REGION_TAIL for fall in falls.values())
+    commands = [(first + 40, OP_STATS_READ, ("held", 0)), (first + 120, OP_STATS_READ, ("other", 0)),
+                (first + 200, OP_STATS_CLEAR, ("held", 0)), (first + 280, OP_STATS_READ, ("held", 0)),
+                (second + 80, OP_STATS_READ, ("held", 1)), (second + 280, OP_STATS_READ, ("other", 1)),
+                (second + 350, OP_STATS_READ, ("held", 0)), (second + 420, OP_STATS_READ, ("other", 0)),
+                (second + 480, OP_STATS_CLEAR_ALL, None), (second + 4125, OP_STATS_READ, ("held", 1))]
+    bits = patterned_bits([(close - config.align_delay - 12, close - config.align_delay + 4, [1, 0, 0, 0])
+                           for close in (first, second)])
+    cases.append(Case("held", 100, config, list(base), sectors, strobes, second + 4250,
+                      "sec_gate falls 300 steps before the second sector's last and 200 before the third's, so "
+                      "their decisions go on past the regions' close and the last steps that the regions take "
+                      "wait in the extractor. After the first close, STATS_READ and STATS_CLEAR on the context "
+                      "of the event at the extractor's output and STATS_READ on another context of its bank "
+                      "must see every step that has left the extractor. The third sector's window then opens "
+                      "the regions, and the waiting steps count once. After the second close, with no command "
+                      "before it, a clk_ch reset drops the steps waiting in the extractor and keeps every event "
+                      "that has left it, which STATS_READ of the two contexts of each close shows. "
+                      "STATS_CLEAR_ALL and a STATS_READ of 0 follow, and a window with no decisions leaves "
+                      "every entry at 0. Repeated bits around each close put waiting steps on the context at "
+                      "the output and on another context of its bank.",
+                      bits=bits, gate_falls=falls, windows=[(second + 4210, second + 4233)],
+                      commands=commands, resets=[second + 80]))
     return cases
 
 
@@ -370,11 +448,15 @@
 results by ``model/gen_cases.py`` from fixed seeds. The files are not edited by hand. After a change of the
 model or the generator they are written again with ``python3 model/gen_cases.py``.
 
+Release 1.1 adds the ``held`` case, whose expected statistics follow that release. It is written, with
+every other case unchanged and with this file, by the generator of the patched copy, with ``make eco1-src``
+followed by ``python3 build/eco1/src/model/gen_cases.py --cases tests/cases``.
+
 The stimulus comes from one continuous random bit stream, two readers of a partial-response channel with
 noise, a 2D equalizer and a 16-state radix-4 detector that runs over the whole stream, so the detector's
-words are consistent in every cycle, in a sector or not. Each case keeps the sector timing rules of the
-specification, never strobes within 16 cycles of a sector's first det_valid, and strobes for the first
-time after the first sector.
+words are consistent in every cycle, in a sector or not. Each case but ``held`` keeps the sector timing
+rules of the specification. No case strobes within 16 cycles of a sector's first det_valid, and each
+strobes for the first time after the first sector.
 
 Files
 -----
@@ -391,11 +473,16 @@
                                [83:80] det_best, [85:84] det_dec, [86] det_valid, [87] sec_gate,
                                [88] sec_strobe
 events.hex   stimulus cycle    event of the decisions driven in the cycle: [31] in-sector, [30:29] type,
-                               [28:22] pattern, [11:0] margin; 0 without an in-sector step
+                               [28:22] pattern, [11:0] margin; 0 without an in-sector step that
+                               leaves the extractor
 coef.hex     strobe x 25       line 25k is 1 if strobe k loads nothing, lines 25k+1 to 25k+24 the applied
                                coefficients 0 to 23 after it (sign-extended)
 stats.hex    context           64-bit entry of context 128 type + pattern after the whole stimulus
 diag.hex     2 lines           best-state mismatches of in-sector steps, updates completed
+maint.hex    command           only in ``held``: [63:0] the entry that a STATS_READ returns, [72:64]
+                               context, [83:80] op (1 STATS_READ, 2 STATS_CLEAR, 3 STATS_CLEAR_ALL),
+                               [84] 1 if a clk_ch reset comes first, [127:96] the stimulus line after
+                               which the testbench issues it
 ===========  ================  ==========================================================================
 
 Running a case
@@ -410,10 +497,18 @@
 the ports return to 0, and once the regions have closed every STATS_READ matches stats.hex and
 DIAG_READ matches diag.hex.
 
+In the ``held`` case the testbench issues the commands of maint.hex in order while the stimulus runs
+and the regions are closed, each once its line has been driven and the command before has completed.
+Before a command with bit 84 set it pulses rst_ch_n and waits for STATUS.ch_ready, which the hclk end
+sets after it has pushed the configuration again. Every STATS_READ among the commands matches its
+entry. The reset drops the steps that wait in the extractor and clears the mismatch and update counts,
+so diag.hex holds the counts after the reset and stats.hex the entries after the last STATS_CLEAR_ALL
+and the window that follows it.
+
 """
 
 
-def write_readme(cases, counts):
+def write_readme(cases, counts, folder):
     rows = [("case", "cycles", "A", "D", "CTRL", "strobes")]
     for case in cases:
         cycles, strobes = counts[case.name]
@@ -430,30 +525,41 @@
     for case in cases:
         summary = textwrap.fill(case.summary, 102, initial_indent="   ", subsequent_indent="   ")
         text += f"``{case.name}``\n{summary}\n\n"
-    with open(os.path.join(CASES, "README.rst"), "w") as handle:
+    with open(os.path.join(folder, "README.rst"), "w") as handle:
         handle.write(text.rstrip() + "\n")
 
 
-def main(names):
+def main(arguments):
+    parser = argparse.ArgumentParser(description="Write the test cases and their expected results.")
+    parser.add_argument("names", nargs="*", help="cases to write; all cases and the README by default")
+    parser.add_argument("--cases", default=CASES, help="folder that holds the case folders")
+    options = parser.parse_args(arguments)
     cases = define_cases()
-    if names:
-        cases = [case for case in cases if case.name in names]
+    if options.names:
+        cases = [case for case in cases if case.name in options.names]
     counts = {}
     total = 0
     for case in cases:
         stimulus = build_stimulus(case)
-        result = run(case.config, case.coefficients, stimulus)
+        broken_tail = bool(case.gate_falls)
+        result = run(case.config, case.coefficients, stimulus, broken_tail=broken_tail)
+        commands = []
+        resets = case.resets or []
+        if case.commands:
+            commands = resolve_commands(case, result)
+            result = run(case.config, case.coefficients, stimulus, broken_tail=broken_tail, commands=commands,
+                         resets=resets)
         first_end = result.sectors[0][1]
         assert all(strobe.cycle > first_end for strobe in result.strobes), case.name
-        folder = write_case(case, stimulus, result)
-        recheck(folder, result)
-        report(case, stimulus, result)
+        folder = write_case(case, stimulus, result, options.cases, commands, resets)
+        recheck(folder, result, broken_tail)
+        report(case, stimulus, result, commands, resets)
         counts[case.name] = (len(stimulus), len(result.strobes))
         total += len(stimulus)
     print(f"total {total} cycles")
     assert total <= 40000
-    if not names:
-        write_readme(cases, counts)
+    if not options.names:
+        write_readme(cases, counts, options.cases)
 
 
 if __name__ == "__main__":
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -6,9 +6,10 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from channel import Detector  # noqa: E402
-from tae_model import (COUNT_MAX, SMALL_MAX, SUM_MAX, Config, Cycle, TimingError, accumulate,  # noqa: E402
-                       extract, gradient_weight, reset_coefficients, run, stats_add, stats_entry,
-                       stats_fields, trace_competitor, update_coefficients)
+from tae_model import (COUNT_MAX, OP_STATS_CLEAR, OP_STATS_CLEAR_ALL, OP_STATS_READ, SMALL_MAX, SUM_MAX,  # noqa: E402
+                       Close, Config, Cycle, TimingError, accumulate, extract, gradient_weight, reset_coefficients,
+                       run, stats_add, stats_entry, stats_fields, taken_ranges, trace_competitor,
+                       update_coefficients)
 
 TARGET = (32, 14, 5, 2, -1)
 
@@ -333,6 +334,110 @@
             assert result.grad_overrun == (gap < 30)
 
 
+# broken tail rule
+
+def test_windows_give_the_steps_the_regions_take():
+    stimulus = [Cycle(gate=int(10 <= c < 20 or 200 <= c < 210 or 250 <= c < 260)) for c in range(300)]
+    assert taken_ranges(stimulus, 30) == [(11, 178), (201, 418)]
+
+
+def broken_tail_stimulus(config, sector, fall, windows, cycles, best=15):
+    """Constant ports with sec_gate falling in cycle fall, before the sector's decisions end, and further
+    windows with no decisions."""
+    stimulus = constant_stimulus(config, sector, set(), cycles, best=best)
+    for c, cycle in enumerate(stimulus):
+        cycle.gate = int(sector[0] - 16 <= c < fall or any(first <= c <= last for first, last in windows))
+    return stimulus
+
+
+def test_steps_in_flight_at_the_close_wait_for_the_next_window():
+    config = Config(ctrl=0x3, align_delay=20, surv_delay=9, thr_small=313, thr_grad=400, tgt_main=TARGET[0])
+    coefficients = reset_coefficients()
+    coefficients[20:24] = TARGET[1:]
+    sector = (30, 329)
+    fall = 150
+    stimulus = broken_tail_stimulus(config, sector, fall, [(600, 623)], 900, best=0)
+    with pytest.raises(TimingError):
+        run(config, coefficients, stimulus)
+
+    # decisions of cycles 50 to 349; the regions take them up to 150 + 20 + 128 = 298, and the last
+    # four wait in the extractor until the window of cycle 600 opens the regions
+    commands = [(400, OP_STATS_READ, 127), (450, OP_STATS_CLEAR, 127), (500, OP_STATS_READ, 127),
+                (800, OP_STATS_READ, 127)]
+    result = run(config, coefficients, stimulus, broken_tail=True, commands=commands)
+    assert result.closes == [Close(last=298, output=294, held=[295, 296, 297, 298])]
+    assert result.answers == [stats_entry(245, 312 * 245, 245), 0, 0, stats_entry(4, 312 * 4, 4)]
+    assert result.stats[127] == stats_entry(4, 312 * 4, 4)
+    assert sum(1 for event in result.events if event) == 249
+    assert result.diag() == [249, 1]
+
+    # with no later window the waiting steps never count, and the sector starts no update
+    stimulus = broken_tail_stimulus(config, sector, fall, [], 900, best=0)
+    result = run(config, coefficients, stimulus, broken_tail=True, commands=[(500, OP_STATS_READ, 127)])
+    assert result.answers == [stats_entry(245, 312 * 245, 245)]
+    assert result.diag() == [245, 0]
+
+
+def test_commands_and_strobes_the_model_cannot_place_are_refused():
+    config = Config(ctrl=0x3, align_delay=20, surv_delay=9, tgt_main=TARGET[0])
+    sector = (30, 329)
+    stimulus = broken_tail_stimulus(config, sector, 150, [(600, 623)], 900)
+    for cycle in (200, 298, 301, 650, 775):
+        with pytest.raises(TimingError):
+            run(config, reset_coefficients(), stimulus, broken_tail=True, commands=[(cycle, OP_STATS_READ, 127)])
+    run(config, reset_coefficients(), stimulus, broken_tail=True, commands=[(302, OP_STATS_READ, 127)])
+    stimulus[700].strobe = 1
+    with pytest.raises(TimingError):
+        run(config, reset_coefficients(), stimulus, broken_tail=True)
+
+
+def test_a_reset_while_closed_drops_the_steps_in_the_extractor():
+    config = Config(ctrl=0x3, align_delay=20, surv_delay=9, thr_small=313, thr_grad=400, tgt_main=TARGET[0])
+    coefficients = reset_coefficients()
+    coefficients[20:24] = TARGET[1:]
+    stimulus = broken_tail_stimulus(config, (30, 329), 150, [(600, 623)], 900, best=0)
+
+    # the 245 steps that left the extractor before the close stay, the four held in it go with the reset
+    entry = stats_entry(245, 312 * 245, 245)
+    commands = [(400, OP_STATS_READ, 127), (450, OP_STATS_READ, 127), (500, OP_STATS_CLEAR_ALL, 0),
+                (550, OP_STATS_READ, 127), (800, OP_STATS_READ, 127)]
+    result = run(config, coefficients, stimulus, broken_tail=True, commands=commands, resets=[450])
+    assert result.answers == [entry, entry, 0, 0, 0]
+    assert result.stats == [0] * 512
+    assert result.diag() == [0, 0]
+    assert sum(1 for event in result.events if event) == 245
+
+    result = run(config, coefficients, stimulus, broken_tail=True, commands=[(800, OP_STATS_READ, 127)],
+                 resets=[450])
+    assert result.answers == [entry]
+
+
+def held_then_sector(config, lead):
+    """A sector that breaks the tail rule, then a sector of 50 steps whose window opens lead cycles before
+    its first sample."""
+    stimulus = broken_tail_stimulus(config, (30, 329), 150, [], 900)
+    for c in range(600 - lead, 658):
+        stimulus[c].gate = 1
+    for c in range(620, 670):
+        stimulus[c].valid = 1
+    return stimulus
+
+
+def test_a_sector_follows_once_the_held_steps_have_left():
+    config = Config(ctrl=0x3, align_delay=20, surv_delay=9, tgt_main=TARGET[0])
+    result = run(config, reset_coefficients(), held_then_sector(config, 24), broken_tail=True)
+    assert sum(1 for event in result.events if event) == 245 + 4 + 50
+    assert result.diag()[1] == 2
+
+    # held steps that leave within SECTOR_GAP cycles of the next first step, or a sector after a reset
+    with pytest.raises(TimingError):
+        run(config, reset_coefficients(), held_then_sector(config, 16), broken_tail=True)
+    with pytest.raises(TimingError):
+        run(config, reset_coefficients(), held_then_sector(config, 24), broken_tail=True, resets=[450])
+    with pytest.raises(TimingError):
+        run(config, reset_coefficients(), held_then_sector(config, 24), broken_tail=True, resets=[200])
+
+
 def test_frozen_statistics_stay_clear():
     config = Config(ctrl=0x7, align_delay=20, surv_delay=9, tgt_main=TARGET[0])
     result = run(config, reset_coefficients(), constant_stimulus(config, (30, 80), set(), 300))
