--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -9,9 +9,9 @@
 
 from channel import (Detector, equalize, media_noise, new_rng, port_words, random_bits,  # noqa: E402
                      reader_samples, repeated_bits)
-from tae_model import (OP_STATS_CLEAR, OP_STATS_CLEAR_ALL, OP_STATS_READ, REGION_TAIL, SPAN,  # noqa: E402
-                       WINDOW_LOW, Config, Cycle, extract, load_case, read_hex, rebuild, reset_coefficients, run,
-                       trace_competitor)
+from tae_model import (OP_COEF_READ, OP_STATS_CLEAR, OP_STATS_CLEAR_ALL, OP_STATS_READ,  # noqa: E402
+                       REGION_TAIL, SPAN, WINDOW_LOW, Config, Cycle, extract, load_case, read_hex, rebuild,
+                       reset_coefficients, run, signed, trace_competitor)
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES = os.path.join(ROOT, "tests", "cases")
@@ -46,6 +46,7 @@
     windows: list = None
     commands: list = None
     resets: list = None
+    short_gaps: bool = False
 
 
 def responses(target, mismatch):
@@ -88,6 +89,9 @@
         for c in range(first_step + align, min(last_step + align + 1, case.cycles)):
             valid[c] = 1
         fall = (case.gate_falls or {}).get(index, last_step + case.tail)
+        # a sector that starts in the tail of an earlier window has none of its own
+        if fall is None:
+            continue
         for c in range(max(first_step - case.lead, 0), min(fall, case.cycles)):
             gate[c] = 1
     for first, last in case.windows or []:
@@ -151,7 +155,10 @@
 def resolve_commands(case, result):
     """Commands of the case with their contexts. (name, k) names a context of the k-th close: "held" is the
     event at the extractor's output when the regions close, "other" another context of its bank, that of
-    most steps waiting in the extractor and then of most events counted. None stands for no context."""
+    most steps waiting in the extractor and then of most events counted. None stands for no context, and a
+    number is a coefficient index."""
+    if not any(isinstance(which, tuple) for _, _, which in case.commands):
+        return [(cycle, op, which or 0) for cycle, op, which in case.commands]
     contexts = []
     for close in result.closes:
         held = result.events[close.output].context
@@ -161,7 +168,8 @@
         other = max(others, key=lambda context: (waiting[context], counts[context], -context))
         assert waiting[held], "no step waiting in the extractor has the context at its output"
         contexts.append({"held": held, "other": other})
-    return [(cycle, op, contexts[which[1]][which[0]] if which else 0) for cycle, op, which in case.commands]
+    return [(cycle, op, contexts[which[1]][which[0]] if isinstance(which, tuple) else which or 0)
+            for cycle, op, which in case.commands]
 
 
 def write_case(case, stimulus, result, cases, commands=(), resets=()):
@@ -187,13 +195,15 @@
             first = cycle in resets and all(earlier[0] != cycle for earlier in commands[:index])
             words.append(cycle << 96 | first << 84 | op << 80 | context << 64 | answer)
         files["maint.hex"] = hex_lines(words, 32)
+    if result.reset_stats is not None:
+        files["reset.hex"] = hex_lines(result.reset_stats, 16)
     for name, text in files.items():
         with open(os.path.join(folder, name), "w") as handle:
             handle.write(text)
     return folder
 
 
-def recheck(folder, result, broken_tail=False):
+def recheck(folder, result, broken_tail=False, short_gaps=False):
     config, coefficients, stimulus = load_case(folder)
     commands = []
     resets = []
@@ -202,12 +212,14 @@
             commands.append((word >> 96, (word >> 80) & 0xF, (word >> 64) & 0x1FF))
             if word >> 84 & 1:
                 resets.append(word >> 96)
-    again = run(config, coefficients, stimulus, broken_tail=broken_tail, commands=commands, resets=resets)
+    again = run(config, coefficients, stimulus, broken_tail=broken_tail, short_gaps=short_gaps, commands=commands,
+                resets=resets)
     assert again.answers == result.answers
     assert again.event_words() == read_hex(os.path.join(folder, "events.hex"))
     assert again.stats == read_hex(os.path.join(folder, "stats.hex"))
     assert again.diag() == read_hex(os.path.join(folder, "diag.hex"))
     assert again.event_words() == result.event_words()
+    assert again.reset_stats == result.reset_stats
 
 
 def report(case, stimulus, result, commands=(), resets=()):
@@ -245,7 +257,14 @@
     for cycle in resets:
         print(f"  clk_ch reset at {cycle}")
     for (cycle, op, context), answer in zip(commands, result.answers):
-        print(f"  command at {cycle}: op {op} context {context} gives count {answer & 0xFFFFF}")
+        if op == OP_COEF_READ:
+            print(f"  command at {cycle}: COEF_READ {context} gives applied {signed(answer, 32)} shadow "
+                  f"{signed(answer >> 32, 32)}")
+        else:
+            print(f"  command at {cycle}: op {op} context {context} gives count {answer & 0xFFFFF}")
+    if result.overruns:
+        print(f"  steps meeting an update: {sorted(result.overruns)}; updates start after cycles "
+              f"{result.finishes}")
 
 
 def longest_run(events):
@@ -438,6 +457,43 @@
                       "the output and on another context of its bank.",
                       bits=bits, gate_falls=falls, windows=[(second + 4210, second + 4233)],
                       commands=commands, resets=[second + 80]))
+
+    # grad
+    config = Config(ctrl=0x2, align_delay=64, surv_delay=32, thr_small=200, thr_grad=300,
+                    eq_shift=12, tgt_shift=12, tgt_main=32)
+    sectors = [(40, 339), (350, 499)]
+    end = after(sectors, 0, config, 0)
+    # the regions close after the decisions of cycle end + 20, in the first sector's update
+    close = end + 20
+    fall = close - config.align_delay - REGION_TAIL
+    opening = 700
+    reads = opening + 24 + config.align_delay + REGION_TAIL + 12
+    commands = [(reads + 70 * index, OP_COEF_READ, index) for index in range(24)]
+    strobes = [end + 170, reads + 70 * 24 + 30]
+    cases.append(Case("grad", 113, config, list(base), sectors, strobes, strobes[-1] + 200,
+                      "sec_gate falls 108 steps before the first sector's last, and a second sector follows "
+                      "after 10 cycles with det_valid low, in the first sector's tail. The regions close "
+                      "in the first sector's update, with the second sector's step at the extractor's "
+                      "output and four in the extractor. The step at the output meets the update, as do "
+                      "the second sector's steps before it, and sets grad_overrun. A window with no "
+                      "decisions then lets the four held steps leave, and the gradient array takes each "
+                      "once, for the second sector's update. COEF_READ of every coefficient after that "
+                      "update reads its shadow set, and a strobe loads it. The first sector's result is "
+                      "loaded while the regions are closed.",
+                      gate_falls={0: fall, 1: None}, windows=[(opening, opening + 23)], commands=commands,
+                      short_gaps=True))
+
+    # windows
+    config = Config(ctrl=0x3, align_delay=64, surv_delay=32, thr_small=200, thr_grad=300,
+                    eq_shift=18, tgt_shift=17, tgt_main=32)
+    sectors = [(40, 439), (480, 779), (821, 1120), (1163, 1462)]
+    strobes = [after(sectors, index, config, 160) for index in range(4)]
+    cases.append(Case("windows", 127, config, list(base), sectors, strobes, after(sectors, 3, config, 200),
+                      "sec_gate low for 1, 2 and 3 cycles between the windows of four sectors, which rise "
+                      "24 cycles before each sector's first sample and fall 16 after its last, so det_valid "
+                      "is low for 40 to 42 cycles between them. The tail counter reloads in each gap and "
+                      "the regions never close, so the four windows act as one.",
+                      lead=24, tail=16))
     return cases
 
 
@@ -452,10 +508,14 @@
 every other case unchanged and with this file, by the generator of the patched copy, with ``make eco1-src``
 followed by ``python3 build/eco1/src/model/gen_cases.py --cases tests/cases``.
 
+Release 1.2 adds the ``grad`` and ``windows`` cases and the ``held`` case's ``reset.hex``, whose expected
+gradients follow that release. They are written, with every other file unchanged and with this file, with
+``make eco2-src`` followed by ``python3 build/eco2/src/model/gen_cases.py --cases tests/cases``.
+
 The stimulus comes from one continuous random bit stream, two readers of a partial-response channel with
 noise, a 2D equalizer and a 16-state radix-4 detector that runs over the whole stream, so the detector's
-words are consistent in every cycle, in a sector or not. Each case but ``held`` keeps the sector timing
-rules of the specification. No case strobes within 16 cycles of a sector's first det_valid, and each
+words are consistent in every cycle, in a sector or not. Each case but ``held`` and ``grad`` keeps the
+sector timing rules of the specification. No case strobes within 16 cycles of a sector's first det_valid, and each
 strobes for the first time after the first sector.
 
 Files
@@ -473,16 +533,20 @@
                                [83:80] det_best, [85:84] det_dec, [86] det_valid, [87] sec_gate,
                                [88] sec_strobe
 events.hex   stimulus cycle    event of the decisions driven in the cycle: [31] in-sector, [30:29] type,
-                               [28:22] pattern, [11:0] margin; 0 without an in-sector step that
-                               leaves the extractor
+                               [28:22] pattern, [12] 1 if the step meets an update and sets
+                               grad_overrun, [11:0] margin; 0 without an in-sector step that leaves the
+                               extractor
 coef.hex     strobe x 25       line 25k is 1 if strobe k loads nothing, lines 25k+1 to 25k+24 the applied
                                coefficients 0 to 23 after it (sign-extended)
 stats.hex    context           64-bit entry of context 128 type + pattern after the whole stimulus
 diag.hex     2 lines           best-state mismatches of in-sector steps, updates completed
-maint.hex    command           only in ``held``: [63:0] the entry that a STATS_READ returns, [72:64]
-                               context, [83:80] op (1 STATS_READ, 2 STATS_CLEAR, 3 STATS_CLEAR_ALL),
+maint.hex    command           only in ``held`` and ``grad``: [63:0] the entry that a STATS_READ returns,
+                               or RDATA1:RDATA0 of a COEF_READ, [72:64] context or coefficient index,
+                               [83:80] op (1 STATS_READ, 2 STATS_CLEAR, 3 STATS_CLEAR_ALL, 4 COEF_READ),
                                [84] 1 if a clk_ch reset comes first, [127:96] the stimulus line after
                                which the testbench issues it
+reset.hex    context           only in ``held``: 64-bit entry of each context right after the clk_ch
+                               reset
 ===========  ================  ==========================================================================
 
 Running a case
@@ -497,11 +561,13 @@
 the ports return to 0, and once the regions have closed every STATS_READ matches stats.hex and
 DIAG_READ matches diag.hex.
 
-In the ``held`` case the testbench issues the commands of maint.hex in order while the stimulus runs
-and the regions are closed, each once its line has been driven and the command before has completed.
-Before a command with bit 84 set it pulses rst_ch_n and waits for STATUS.ch_ready, which the hclk end
-sets after it has pushed the configuration again. Every STATS_READ among the commands matches its
-entry. The reset drops the steps that wait in the extractor and clears the mismatch and update counts,
+In the ``held`` and ``grad`` cases the testbench issues the commands of maint.hex in order while the
+stimulus runs and the regions are closed, each once its line has been driven and the command before has
+completed. Before a command with bit 84 set it pulses rst_ch_n and waits for STATUS.ch_ready, which the
+hclk end sets after it has pushed the configuration again. It then holds the stimulus on that line and
+reads every context of each bank that an in-sector step of the earlier lines reached, and each entry
+matches reset.hex. Every STATS_READ and COEF_READ among the commands matches its entry. In every case
+grad_overrun is set after the stimulus if and only if events.hex marks a step with bit 12. The reset drops the steps that wait in the extractor and clears the mismatch and update counts,
 so diag.hex holds the counts after the reset and stats.hex the entries after the last STATS_CLEAR_ALL
 and the window that follows it.
 
@@ -542,22 +608,23 @@
     for case in cases:
         stimulus = build_stimulus(case)
         broken_tail = bool(case.gate_falls)
-        result = run(case.config, case.coefficients, stimulus, broken_tail=broken_tail)
+        short_gaps = case.short_gaps
+        result = run(case.config, case.coefficients, stimulus, broken_tail=broken_tail, short_gaps=short_gaps)
         commands = []
         resets = case.resets or []
         if case.commands:
             commands = resolve_commands(case, result)
-            result = run(case.config, case.coefficients, stimulus, broken_tail=broken_tail, commands=commands,
-                         resets=resets)
+            result = run(case.config, case.coefficients, stimulus, broken_tail=broken_tail, short_gaps=short_gaps,
+                         commands=commands, resets=resets)
         first_end = result.sectors[0][1]
         assert all(strobe.cycle > first_end for strobe in result.strobes), case.name
         folder = write_case(case, stimulus, result, options.cases, commands, resets)
-        recheck(folder, result, broken_tail)
+        recheck(folder, result, broken_tail, short_gaps)
         report(case, stimulus, result, commands, resets)
         counts[case.name] = (len(stimulus), len(result.strobes))
         total += len(stimulus)
     print(f"total {total} cycles")
-    assert total <= 40000
+    assert total <= 45000
     if not options.names:
         write_readme(cases, counts, options.cases)
 
--- a/model/tae_model.py
+++ b/model/tae_model.py
@@ -23,6 +23,9 @@
 OP_STATS_READ = 1
 OP_STATS_CLEAR = 2
 OP_STATS_CLEAR_ALL = 3
+OP_COEF_READ = 4
+# events.hex bit of a step that reaches the gradient array while an update runs
+OVERRUN_BIT = 1 << 12
 
 COUNT_MAX = (1 << 20) - 1
 SUM_MAX = (1 << 28) - 1
@@ -396,12 +399,14 @@
     With short_gaps set, det_valid may be low for fewer than SECTOR_GAP cycles, as long as no step
     reaches the gradient array while the update starts to read the accumulators. With broken_tail
     set, sec_gate may fall before the tail rule allows, so that steps are still in flight when the
-    regions close.
+    regions close, and a sector may start in the tail of an earlier window. Its update may then start
+    only when the held steps leave, so run() checks the strobes against the updates it finds.
     """
     if sectors is None:
         sectors = find_sectors(stimulus)
     problems = []
     align = config.align_delay
+    ranges = taken_ranges(stimulus, align)
     if not (16 <= align <= 500 and 8 <= config.surv_delay <= 500 and config.surv_delay <= align):
         problems.append(f"delays out of range: A = {align}, D = {config.surv_delay}")
     for index, (first, last) in enumerate(sectors):
@@ -409,8 +414,10 @@
         if sample_first - GATE_LEAD < 0:
             problems.append(f"sector at {first}: first sample too early for the gate lead")
         gate_last = sample_first if broken_tail else sample_last + GATE_TAIL - 1
+        in_tail = broken_tail and any(low <= sample_first - GATE_LEAD + 1 and sample_first <= high
+                                      for low, high in ranges)
         for c in range(max(sample_first - GATE_LEAD, 0), min(gate_last + 1, len(stimulus))):
-            if not stimulus[c].gate:
+            if not stimulus[c].gate and not in_tail:
                 problems.append(f"sector at {first}: sec_gate low in cycle {c}")
                 break
         if index:
@@ -425,7 +432,7 @@
         for first, last in sectors:
             if first - START_GUARD <= c <= first + START_GUARD:
                 problems.append(f"strobe at {c}: within {START_GUARD} cycles of the sector start {first}")
-            if last + MISS_GUARD < c < last + LOAD_DISTANCE:
+            if not broken_tail and last + MISS_GUARD < c < last + LOAD_DISTANCE:
                 problems.append(f"strobe at {c}: between {MISS_GUARD} and {LOAD_DISTANCE} cycles "
                                 f"after the sector end {last}")
     if problems:
@@ -462,9 +469,13 @@
     gradients: list = field(default_factory=list)
     answers: list = field(default_factory=list)
     closes: list = field(default_factory=list)
+    overruns: set = field(default_factory=set)
+    finishes: list = field(default_factory=list)
+    reset_stats: list = None
 
     def event_words(self):
-        return [event.word if event else 0 for event in self.events]
+        return [(event.word | (OVERRUN_BIT if c in self.overruns else 0)) if event else 0
+                for c, event in enumerate(self.events)]
 
     def diag(self):
         return [self.mismatches, self.updates & 0xFFFF]
@@ -497,9 +508,16 @@
     to their close, the last EXTRACT_HELD of them wait in the extractor and count when the next window
     opens the regions, and later steps count nowhere.
 
-    commands: (cycle, op, context) statistics commands issued while the regions are closed, with
-    op OP_STATS_READ, OP_STATS_CLEAR or OP_STATS_CLEAR_ALL. Each sees every step that has left the
-    extractor, and its result goes to answers.
+    The gradient array takes each step once, at its first edge with the step new at the extractor's
+    output. The step at the output when the regions close meets the update if one runs then (its clock
+    passes the next edge for the update), and otherwise waits with the held steps. The waiting steps
+    reach the array as the next window opens, as the steps of the cycles just before its first, and
+    the sector whose last steps they are ends there and starts its update.
+
+    commands: (cycle, op, index) commands issued while the regions are closed, with op OP_STATS_READ,
+    OP_STATS_CLEAR or OP_STATS_CLEAR_ALL on a context, or OP_COEF_READ on a coefficient. Each statistics
+    command sees every step that has left the extractor, and a COEF_READ answers the shadow value in
+    bits 63:32 and the applied one in bits 31:0. The results go to answers.
 
     resets: cycles of clk_ch resets while the regions are closed, each before the commands of its cycle.
     A reset drops the steps still in the extractor and clears the mismatch and update counts and the
@@ -532,18 +550,30 @@
         if held:
             output = last - EXTRACT_HELD
             closes.append(Close(last=last, output=output if stimulus[output].valid else None, held=held))
-    # The model does not follow a late update, so no strobe may follow a step that the regions held or left.
-    # A sector may, once the held steps before it have left SECTOR_GAP cycles ahead of its first step.
+    # A sector may follow held steps once they have left SECTOR_GAP cycles ahead of its first step.
     late = [c for first, last in sectors for c in range(first, last + 1) if leave[c] != c]
     if check and late:
         for c in range(late[0], len(stimulus)):
-            if stimulus[c].strobe:
-                raise TimingError(f"cycle {c}: a strobe after the step of cycle {late[0]}, "
-                                  f"which the regions hold or do not take")
             if stimulus[c].valid and not stimulus[c - 1].valid and any(
                     leave[s] is not None and leave[s] + SECTOR_GAP > c for s in late if s < c):
                 raise TimingError(f"cycle {c}: a sector within {SECTOR_GAP} cycles of the held steps leaving")
 
+    # The step at the extractor's output when the regions close, and when each waiting step reaches the
+    # gradient array, in cycles of the ports. An update whose sector ended 1 to 4 cycles before that step
+    # starts before the close only if the update region is open for another reason, so the model refuses it.
+    outputs = set()
+    arrival = {}
+    for first, last in ranges:
+        output = last - EXTRACT_HELD
+        if last >= len(stimulus):
+            continue
+        if check and any(end < output < end + UPDATE_FIRST for _, end in sectors):
+            raise TimingError(f"the regions close with the step of cycle {output} at the extractor's output, "
+                              f"1 to 4 cycles after a sector's end")
+        outputs.add(output)
+        for c in range(max(output, first), last + 1):
+            arrival[c] = None if leave[last] is None else (leave[last], leave[last] - 1 - (last - c))
+
     issued = {}
     for c, op, context in commands:
         if check and any(first <= c < last + CLOSE_SETTLE for first, last in ranges):
@@ -577,11 +607,18 @@
     grad_overrun = False
     update_cycles = range(0)
     last_leaves = False
+    end_waits = False
+    late_steps = {}
+    closed_edges = False
+    overruns = set()
+    finishes = []
+    reset_stats = None
     raw_low = WINDOW_LOW + cursor - (taps - 1)
     raw_high = SPAN - 1 + cursor
 
     def finish_sector(last):
         nonlocal accumulators, pending, complete, updates, update_cycles
+        finishes.append(last)
         update_cycles = config.update_cycles(last)
         values = update_coefficients(applied, accumulators, config)
         gradients.append((last, accumulators))
@@ -597,7 +634,26 @@
         if not config.stats_freeze:
             stats[event.context] = stats_add(stats[event.context], event.margin, config.thr_small)
 
+    def take_gradient(c, at, extraction, raw):
+        nonlocal grad_overrun, accumulators
+        # a step that meets the update still counts in the statistics and the mismatches
+        if at in update_cycles:
+            grad_overrun = True
+            overruns.add(c)
+        else:
+            weight = gradient_weight(extraction.event.margin, config.thr_grad)
+            if weight:
+                accumulators = accumulate(accumulators, gradient(extraction, raw, config, weight))
+
     def execute(op, context):
+        if op == OP_COEF_READ:
+            if check and pending:
+                raise TimingError(f"COEF_READ {context}: the shadow set of the sector ending {pending[0]} "
+                                  f"is still being written")
+            inside = context < config.coefficient_count
+            answers.append(((shadow[context] if inside else 0) & 0xFFFFFFFF) << 32
+                           | ((applied[context] if inside else 0) & 0xFFFFFFFF))
+            return
         answers.append(stats[context] if op == OP_STATS_READ else 0)
         if op == OP_STATS_CLEAR:
             stats[context] = 0
@@ -620,9 +676,18 @@
         # steps held at a close leave as the next window opens
         for event, miss in waiting.pop(c, []):
             count(event, miss)
+        arrivals = late_steps.pop(c, [])
+        for at, step, extraction, raw in arrivals:
+            take_gradient(step, at, extraction, raw)
+        if arrivals:
+            closed_edges = False
+        if arrivals and end_waits:
+            end_waits = False
+            finish_sector(arrivals[-1][0])
 
         if c in resets:
             reset()
+            reset_stats = list(stats)
 
         for op, context in issued.pop(c, []):
             execute(op, context)
@@ -646,23 +711,30 @@
             events[c] = event
             miss = (ports.get(ports.best, c - delay) & 0xF) != ml_state(ml_bits)
             last_leaves = True
+            end_waits = False
             if leave[c] == c:
                 count(event, miss)
             else:
                 waiting.setdefault(leave[c], []).append((event, miss))
 
-            # a step that meets the update still counts in the statistics and the mismatches
-            if c in update_cycles:
-                grad_overrun = True
+            if c in arrival and not (c in outputs and c in update_cycles):
+                # The array's sample history moves on every edge of its clock, also on those that an update
+                # gives it with the regions closed, so a held step taken after them has other raw samples.
+                if check and config.adapt_eq and arrival[c] is not None and closed_edges:
+                    raise TimingError(f"cycle {c}: a held step's equalizer gradient after the update ran with "
+                                      f"the regions closed")
+                end_waits = True
+                if arrival[c] is not None:
+                    opening, at = arrival[c]
+                    late_steps.setdefault(opening, []).append((at, c, extraction, raw))
             else:
-                weight = gradient_weight(event.margin, config.thr_grad)
-                if weight:
-                    accumulators = accumulate(accumulators, gradient(extraction, raw, config, weight))
+                closed_edges = c in outputs
+                take_gradient(c, c, extraction, raw)
         elif cycle.valid and taken[c]:
             # a step that stays in the extractor ends no sector
             last_leaves = False
 
-        if c and stimulus[c - 1].valid and not cycle.valid and last_leaves:
+        if c and stimulus[c - 1].valid and not cycle.valid and last_leaves and not end_waits:
             finish_sector(c - 1)
 
         if cycle.strobe:
@@ -683,18 +755,28 @@
                 strobe_miss = True
             strobes.append(Strobe(cycle=c, miss=not loaded, coefficients=list(applied)))
 
-    if stimulus and stimulus[-1].valid and last_leaves:
+    if stimulus and stimulus[-1].valid and last_leaves and not end_waits:
         finish_sector(len(stimulus) - 1)
 
     for c in sorted(set(issued) | {r for r in resets if r >= len(stimulus)}):
         if c in resets:
             reset()
+            reset_stats = list(stats)
         for op, context in issued.get(c, []):
             execute(op, context)
 
+    # with the tail rule broken an update may start late, so the strobes are checked against each
+    if check and broken_tail:
+        for last in finishes:
+            for strobe in strobes:
+                if last + MISS_GUARD < strobe.cycle < last + LOAD_DISTANCE:
+                    raise TimingError(f"strobe at {strobe.cycle}: between {MISS_GUARD} and {LOAD_DISTANCE} "
+                                      f"cycles after the update of cycle {last}")
+
     return Result(events=events, strobes=strobes, stats=stats, mismatches=mismatches, updates=updates,
                   strobe_miss=strobe_miss, grad_overrun=grad_overrun, sectors=sectors, gradients=gradients,
-                  answers=answers, closes=closes)
+                  answers=answers, closes=closes, overruns=overruns, finishes=finishes,
+                  reset_stats=reset_stats)
 
 
 def read_hex(path):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -6,10 +6,10 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from channel import Detector  # noqa: E402
-from tae_model import (COUNT_MAX, OP_STATS_CLEAR, OP_STATS_CLEAR_ALL, OP_STATS_READ, SMALL_MAX, SUM_MAX,  # noqa: E402
-                       Close, Config, Cycle, TimingError, accumulate, extract, gradient_weight, reset_coefficients,
-                       run, stats_add, stats_entry, stats_fields, taken_ranges, trace_competitor,
-                       update_coefficients)
+from tae_model import (COUNT_MAX, OP_COEF_READ, OP_STATS_CLEAR, OP_STATS_CLEAR_ALL, OP_STATS_READ,  # noqa: E402
+                       OVERRUN_BIT, SMALL_MAX, SUM_MAX, Close, Config, Cycle, TimingError, accumulate, extract,
+                       gradient_weight, reset_coefficients, run, stats_add, stats_entry, stats_fields, taken_ranges,
+                       trace_competitor, update_coefficients)
 
 TARGET = (32, 14, 5, 2, -1)
 
@@ -438,6 +438,56 @@
         run(config, reset_coefficients(), held_then_sector(config, 24), broken_tail=True, resets=[200])
 
 
+def tail_then_sector(config, close, window):
+    """Sector A of steps 30 to 229, then sector B from step 240 in A's tail with no window of its own. The
+    regions take the decisions up to cycle close, and a window with no decisions opens them again."""
+    stimulus = sectors_stimulus(config, [(30, 229), (240, 400)], set(), 1200, best=0)
+    fall = close - config.align_delay - 128
+    for c, cycle in enumerate(stimulus):
+        cycle.gate = int(14 <= c < fall or window <= c < window + 24)
+    return stimulus
+
+
+def test_held_steps_after_an_update_in_the_tail_count_once():
+    # A ends in cycle 249 and its update meets the steps of cycles 254 to 279. B's steps of cycles 260 to
+    # 264 meet it, so does the step at the extractor's output when the regions close after cycle 269, and
+    # the four held steps reach the array when the window opens, for B's own update.
+    config = Config(ctrl=0x2, align_delay=20, surv_delay=9, thr_small=313, thr_grad=400, tgt_shift=0,
+                    tgt_main=TARGET[0])
+    coefficients = reset_coefficients()
+    coefficients[20:24] = TARGET[1:]
+    stimulus = tail_then_sector(config, 269, 600)
+    with pytest.raises(TimingError):
+        run(config, coefficients, stimulus, short_gaps=True)
+    commands = [(900, OP_COEF_READ, 20)]
+    result = run(config, coefficients, stimulus, short_gaps=True, broken_tail=True, commands=commands)
+    assert result.overruns == set(range(260, 266))
+    assert all(word & OVERRUN_BIT for word in result.event_words()[260:266])
+    assert result.finishes == [249, 600]
+    (_, first), (_, second) = result.gradients
+    assert [4 * value for value in first] == [200 * value for value in second]
+    shadow = update_coefficients(coefficients, second, config)[20]
+    assert shadow != coefficients[20]
+    assert result.answers == [(shadow & 0xFFFFFFFF) << 32 | coefficients[20]]
+    assert result.diag()[1] == 2
+
+    # the equalizer gradients of those held steps use a sample history that the update's edges moved
+    config.ctrl = 0x3
+    with pytest.raises(TimingError):
+        run(config, coefficients, stimulus, short_gaps=True, broken_tail=True)
+
+
+def test_a_close_just_after_a_sector_end_is_refused():
+    config = Config(ctrl=0x2, align_delay=20, surv_delay=9, tgt_main=TARGET[0])
+    for close, refused in ((254, True), (257, True), (258, False), (275, False)):
+        stimulus = tail_then_sector(config, close, 600)
+        if refused:
+            with pytest.raises(TimingError):
+                run(config, reset_coefficients(), stimulus, short_gaps=True, broken_tail=True)
+        else:
+            run(config, reset_coefficients(), stimulus, short_gaps=True, broken_tail=True)
+
+
 def test_frozen_statistics_stay_clear():
     config = Config(ctrl=0x7, align_delay=20, surv_delay=9, tgt_main=TARGET[0])
     result = run(config, reset_coefficients(), constant_stimulus(config, (30, 80), set(), 300))
