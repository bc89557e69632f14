diff -ruN a/model/gen_history.py b/model/gen_history.py
--- a/model/gen_history.py
+++ b/model/gen_history.py
@@ -0,0 +1,279 @@
+import argparse
+import dataclasses
+import multiprocessing
+import os
+import sys
+import textwrap
+from collections import Counter
+
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+
+from gen_cases import CASES, Case, after, build_stimulus, define_cases, hex_lines, recheck, write_case  # noqa: E402
+import gen_sweep  # noqa: E402
+from gen_sweep import EARLIER, EARLIER_BIT, NONE, SWEPT, case_stimulus, port_lines, reflow  # noqa: E402
+from tae_model import (EXTRACT_HELD, OP_COEF_READ, OP_STATS_CLEAR, OP_STATS_READ, REGION_TAIL, Config,  # noqa: E402
+                       read_hex, reset_coefficients, run, signed)
+
+# the window that lets the held steps leave, and the COEF_READs of the set that their sector's update writes
+OPENING = 700
+WINDOW_CYCLES = 24
+READ_SPACING = 70
+
+
+def equalizer_case(name, seed, config, end, gap, strobe, summary):
+    """Two sectors, the second starting gap cycles after the first's last det_valid in cycle L. sec_gate
+    falls so that L = F + A + end, the regions close in the first sector's update or just before it, and a
+    window with no decisions later lets the held steps leave. strobe is a cycle from L, or None."""
+    target = [14, 5, 2, -1]
+    coefficients = reset_coefficients()
+    coefficients[20:24] = target
+    sectors = [(40, 339), (340 + gap, 499)]
+    last = after(sectors, 0, config, 0)
+    close = last + REGION_TAIL - end
+    fall = close - config.align_delay - REGION_TAIL
+    reads = OPENING + WINDOW_CYCLES + config.align_delay + REGION_TAIL + 12
+    commands = [(reads + READ_SPACING * index, OP_COEF_READ, index) for index in range(config.coefficient_count)]
+    strobes = [reads + READ_SPACING * config.coefficient_count + 30]
+    if strobe is not None:
+        strobes.insert(0, last + strobe)
+    return Case(name, seed, config, coefficients, sectors, strobes, strobes[-1] + 200, summary,
+                gate_falls={0: fall, 1: None}, windows=[(OPENING, OPENING + WINDOW_CYCLES - 1)], commands=commands,
+                short_gaps=True)
+
+
+def flag_commands(case, stimulus, folder):
+    """maint.hex with the flags that STATUS shows as each command completes: [85] shadow_complete, [86]
+    strobe_miss, [87] grad_overrun, and [88] set for a word that gives them."""
+    path = os.path.join(folder, case.name, "maint.hex")
+    words = []
+    for word in read_hex(path):
+        cycle = word >> 96
+        partial = run(case.config, case.coefficients, stimulus[:cycle + 1], broken_tail=True, short_gaps=True,
+                      exact=True)
+        words.append(word | partial.complete << 85 | partial.strobe_miss << 86 | partial.grad_overrun << 87 | 1 << 88)
+    with open(path, "w") as handle:
+        handle.write(hex_lines(words, 32))
+
+
+def define_history_cases():
+    cases = []
+
+    # grad with equalizer adaptation on
+    grad = next(case for case in define_cases() if case.name == "grad")
+    config = dataclasses.replace(grad.config, ctrl=0x3)
+    cases.append(dataclasses.replace(
+        grad, name="grad_eq", config=config,
+        summary="The grad case with equalizer adaptation on. The first sector's update runs while "
+                "the regions close, with the second sector's step at the extractor's output and four in its "
+                "stages, and the array's clock passes the update's edges with the output standing still. The "
+                "held steps leave when the window opens, and the second sector's update takes their equalizer "
+                "and target gradients as in one open window."))
+
+    # review row G5: L = F + A + 105, the next sector 11 cycles later
+    config = Config(ctrl=0x3, align_delay=64, surv_delay=32, thr_small=200, thr_grad=2047, eq_shift=10, tgt_shift=12,
+                    tgt_main=32)
+    cases.append(equalizer_case(
+        "overrun_eq", 131, config, 105, 10, None,
+        "sec_gate falls so that the first sector's last det_valid is in cycle F + A + 105, and the second sector "
+        "starts 11 cycles after it, in the first sector's tail. The first update still runs when the regions "
+        "close, the step at the extractor's output meets it and sets grad_overrun, and the four held steps "
+        "leave when the window opens. THR_GRAD is 2047, so every step has a weight, and EQ_SHIFT 10 shows the "
+        "equalizer accumulators of the second update in its shadows."))
+
+    # review row G8: L = F + A + 120, the next sector 4 and 5 cycles later, a strobe at L + 7
+    for gap in (4, 5):
+        config = Config(ctrl=0x3, align_delay=64, surv_delay=32, thr_small=200, thr_grad=2047, eq_shift=9,
+                        tgt_shift=12, tgt_main=32)
+        cases.append(equalizer_case(
+            f"strobe_eq_{gap}", 137 + gap, config, 120, gap, 7,
+            f"The first sector's last det_valid is in cycle L = F + A + 120, so the array registers its end at "
+            f"its last edge and the update starts with the regions closed. The second sector's first det_valid "
+            f"is in cycle L + {gap + 1}, and its first steps wait in the extractor at the close. A strobe in cycle L + 7 finds no "
+            f"complete set, sets strobe_miss and opens the update's clock an edge early. The array's clock passes "
+            f"the update's edges, and the held steps leave when the window opens, for the second update."))
+    return cases
+
+
+README = """Equalizer adaptation across a close
+===================================
+
+Cases of release 2.3, whose gradient array shifts its raw-sample history only with a step new to it. Each
+runs as the ``grad`` case of ``tests/cases`` does (``tests/cases/README.rst``), with the commands of
+maint.hex issued while the regions are closed, and adapts the equalizer and the target. maint.hex also
+gives the flags that STATUS shows as each command completes: [85] shadow_complete, [86] strobe_miss, [87]
+grad_overrun, with [88] set. The files are
+written with their expected results by ``model/gen_history.py`` of the 2.3 sources (``make eco5-src``, then
+``python3 build/eco5/src/model/gen_history.py``) and are not edited by hand.
+
+"""
+
+
+def write_readme(cases, counts, folder):
+    rows = [("case", "cycles", "A", "EQ_SHIFT", "THR_GRAD", "strobes")]
+    for case in cases:
+        cycles, strobes = counts[case.name]
+        rows.append((case.name, f"{cycles:,}", str(case.config.align_delay), str(case.config.eq_shift),
+                     str(case.config.thr_grad), str(strobes)))
+    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
+    rule = "  ".join("=" * width for width in widths)
+    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
+    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
+    lines.append(rule)
+    text = README + "\n".join(lines) + "\n\n"
+    for case in cases:
+        summary = textwrap.fill(case.summary, 102, initial_indent="   ", subsequent_indent="   ")
+        text += f"``{case.name}``\n{summary}\n\n"
+    with open(os.path.join(folder, "README.rst"), "w") as handle:
+        handle.write(text.rstrip() + "\n")
+
+
+# The close sweep's sector ends and lines with a clk_ch reset, hresetn or a statistics command. The
+# configuration is the registers' reset value, so the push that follows hresetn changes nothing.
+EVENT_CONFIG = Config()
+EVENT_ENDS = range(116, 131)
+RESET, HRESETN = 1, 2
+EVENT_OPS = {3: OP_STATS_READ, 4: OP_STATS_CLEAR}
+EVENT_MOMENTS = {RESET: range(132, 165, 4), HRESETN: range(100, 171, 10), 3: range(132, 197, 8),
+                 4: range(132, 197, 8)}
+
+
+def held_context(result, base):
+    """Context of most steps waiting in the extractor when the regions close, then of most steps counted
+    before, so that a clear shows both the steps that have left and those that leave after it."""
+    output = base + REGION_TAIL - EXTRACT_HELD
+    waiting = Counter(result.events[c].context for c in range(output + 1, output + EXTRACT_HELD + 1)
+                      if result.events[c])
+    counted = Counter(event.context for event in result.events[:output + 1] if event)
+    return max(counted, key=lambda context: (waiting[context], counted[context], -context))
+
+
+def event_case(lines, end, earlier, event, moment):
+    config = EVENT_CONFIG
+    base = SWEPT[1] - end
+    stimulus = case_stimulus(lines, end, earlier, NONE, 0)
+    reads = [(len(stimulus) + n, OP_COEF_READ, n) for n in range(config.coefficient_count)]
+    plain = run(config, reset_coefficients(), stimulus, broken_tail=True, exact=True)
+    context = held_context(plain, base)
+    commands = [(base + moment, EVENT_OPS[event], context)] if event in EVENT_OPS else []
+    resets = [base + moment] if event == RESET else []
+    final = [(len(stimulus) + config.coefficient_count, OP_STATS_READ, context)]
+    probe = run(config, reset_coefficients(), stimulus[:base + gen_sweep.PROBE + 1], broken_tail=True,
+                commands=commands, resets=resets, exact=True)
+    result = run(config, reset_coefficients(), stimulus, broken_tail=True, commands=commands + reads + final,
+                 resets=resets, exact=True)
+    answers = result.answers
+    answer = answers[0] if commands else 0
+    assert answers[len(commands):-1] == [(shadow & 0xFFFFFFFF) << 32 | (applied & 0xFFFFFFFF)
+                                         for shadow, applied in zip(result.shadow, result.applied)]
+    assert not result.grad_overrun and probe.updates < 4 and result.updates < 4 and result.mismatches < 256
+    word = (end | earlier << 8
+            | probe.complete << 25 | probe.strobe_miss << 26 | probe.updates << 27
+            | result.complete << 29 | result.strobe_miss << 30 | result.updates << 31
+            | probe.mismatches << 84 | result.mismatches << 92
+            | event << 100 | moment << 103 | context << 112)
+    return word, [result.shadow, result.applied], answer | answers[-1] << 64
+
+
+def event_sector(arguments):
+    earlier, end = arguments
+    gen_sweep.CONFIG = EVENT_CONFIG
+    lines = port_lines()
+    return [event_case(lines, end, earlier, event, moment)
+            for event, moments in EVENT_MOMENTS.items() for moment in moments]
+
+
+EVENTS_README = """Close sweep with resets and statistics commands
+===============================================
+
+The sector ends of the close sweep (``tests/cases/sweep``), L from F + A + {end_first} to F + A + {end_last},
+with no complete shadow set and with the set of an earlier sector, each with one of: a clk_ch reset whose
+rst_ch_n falls in cycle F + A + T for T from {reset_first} to {reset_last} in steps of 4, with the regions
+closed and the update running, waiting or done; hresetn for three hclk cycles from cycle F + A + T, T from
+{h_first} to {h_last} in steps of 10; or a STATS_READ or a STATS_CLEAR written in cycle F + A + T, T from
+{stats_first} to {stats_last} in steps of 8, of the context of most in-sector steps waiting in the extractor
+at the close, or else of most steps counted before it. That gives {cases:,} cases. The configuration is the registers' reset value, so the
+push after hresetn leaves it as it was. The files are written with their expected results by
+``model/gen_history.py`` of the 2.3 sources and are not edited by hand.
+
+The sweep run takes the cases with L = F + A + {short_end} after the close sweep's, and every case with
++sweep_all. A case runs as a case of the close sweep with no strobe or COEF_READ, with the event added. After the clk_ch
+reset the testbench waits for STATUS.ch_ready, and after hresetn for ch_ready and writes the configuration
+again. A statistics command completes within the bound of a command with the regions closed and returns
+the entry of entries.hex. The testbench clears that context before the case and reads it after the case.
+
+==========  ===============  ==================================================================================
+file        one line per     content
+==========  ===============  ==================================================================================
+cfg.hex     32 lines         as in the close sweep
+stim.hex    stimulus line    as in the close sweep
+cases.hex   case             bits 99 to 0 as in the close sweep, [102:100] 1 clk_ch reset, 2 hresetn, 3
+                             STATS_READ, 4 STATS_CLEAR, [111:103] T, [120:112] the context
+entries.hex case             [63:0] the entry that the statistics command returns, [127:64] the context's
+                             entry after the case
+sets.hex    coefficient      as in the close sweep
+==========  ===============  ==================================================================================
+"""
+
+
+def write_events(folder, jobs):
+    sectors = [(earlier, end) for earlier in (0, 1) for end in EVENT_ENDS]
+    with multiprocessing.Pool(jobs, initializer=gen_sweep.start_worker) as pool:
+        outcomes = pool.map(event_sector, sectors)
+    sets = {tuple(reset_coefficients()): 0}
+    words = []
+    entries = []
+    for cases in outcomes:
+        for word, coefficients, entry in cases:
+            numbers = [sets.setdefault(tuple(values), len(sets)) for values in coefficients]
+            words.append(word | numbers[0] << 48 | numbers[1] << 56)
+            entries.append(entry)
+    assert len(sets) <= 256
+    gen_sweep.CONFIG = EVENT_CONFIG
+    lines = port_lines()
+    os.makedirs(folder, exist_ok=True)
+    cfg = EVENT_CONFIG.registers() + reset_coefficients() + [len(lines), len(words)]
+    stim = [line.pack() | (int(EARLIER[0] <= c <= EARLIER[1]) << EARLIER_BIT) for c, line in enumerate(lines)]
+    table = [value for values in sorted(sets, key=sets.get) for value in values]
+    files = {"cfg.hex": hex_lines(cfg, 8), "stim.hex": hex_lines(stim, 32), "cases.hex": hex_lines(words, 32),
+             "entries.hex": hex_lines(entries, 32), "sets.hex": hex_lines(table, 8)}
+    for name, text in files.items():
+        with open(os.path.join(folder, name), "w") as handle:
+            handle.write(text)
+    moments = EVENT_MOMENTS
+    text = EVENTS_README.format(end_first=EVENT_ENDS[0], end_last=EVENT_ENDS[-1], reset_first=moments[RESET][0],
+                                reset_last=moments[RESET][-1], h_first=moments[HRESETN][0],
+                                h_last=moments[HRESETN][-1], stats_first=moments[3][0], stats_last=moments[3][-1],
+                                cases=len(words), short_end=120)
+    with open(os.path.join(folder, "README.rst"), "w") as handle:
+        handle.write(reflow(text))
+    print(f"sweep_events: {len(words)} cases, {len(sets)} coefficient sets")
+
+
+def main(arguments):
+    parser = argparse.ArgumentParser(description="Write the cases of equalizer adaptation across a close.")
+    parser.add_argument("--cases", default=CASES, help="folder that holds the case folders")
+    parser.add_argument("--jobs", type=int, default=4, help="processes that run the model")
+    options = parser.parse_args(arguments)
+    folder = os.path.join(options.cases, "history")
+    cases = define_history_cases()
+    counts = {}
+    for case in cases:
+        stimulus = build_stimulus(case)
+        commands = case.commands
+        result = run(case.config, case.coefficients, stimulus, broken_tail=True, short_gaps=True, commands=commands)
+        recheck(write_case(case, stimulus, result, folder, commands), result, broken_tail=True, short_gaps=True)
+        exact = run(case.config, case.coefficients, stimulus, broken_tail=True, short_gaps=True, commands=commands,
+                    exact=True)
+        assert (exact.answers, exact.strobes, exact.stats) == (result.answers, result.strobes, result.stats), case.name
+        assert result.grad_overrun == bool(result.overruns) and result.updates == 2, case.name
+        flag_commands(case, stimulus, folder)
+        print(f"{case.name}: {len(stimulus)} cycles, steps meeting an update {sorted(result.overruns)}, updates "
+              f"after cycles {result.finishes}, strobes {[(s.cycle, s.miss) for s in result.strobes]}")
+        print(f"  second update's shadows {[signed(answer >> 32, 32) for answer in result.answers]}")
+        counts[case.name] = (len(stimulus), len(result.strobes))
+    write_readme(cases, counts, folder)
+    write_events(os.path.join(options.cases, "sweep_events"), options.jobs)
+
+
+if __name__ == "__main__":
+    main(sys.argv[1:])
diff -ruN a/model/tae_model.py b/model/tae_model.py
--- a/model/tae_model.py
+++ b/model/tae_model.py
@@ -443,7 +443,8 @@
         if not cycle.strobe:
             continue
         for first, last in sectors:
-            if first - START_GUARD <= c <= first + START_GUARD:
+            # with the tail rule broken, run() refuses only a strobe that loads there
+            if first - START_GUARD <= c <= first + START_GUARD and not broken_tail:
                 problems.append(f"strobe at {c}: within {START_GUARD} cycles of the sector start {first}")
             if not broken_tail and not exact and last + MISS_GUARD < c < last + LOAD_DISTANCE:
                 problems.append(f"strobe at {c}: between {MISS_GUARD} and {LOAD_DISTANCE} cycles "
@@ -563,6 +564,20 @@
         return (((self.shadow[index] if inside else 0) & 0xFFFFFFFF) << 32
                 | ((self.applied[index] if inside else 0) & 0xFFFFFFFF))
 
+    def reset(self, coefficients):
+        """A clk_ch reset before the next edge: the update stops, a waiting sector end is dropped, and every
+        coefficient and shadow takes its reset value."""
+        self.applied = list(coefficients)
+        self.shadow = list(coefficients)
+        self.complete = False
+        self.strobe_miss = False
+        self.updates = 0
+        self.ends = {}
+        self.deferred = []
+        self.end = None
+        self.busy = None
+        self.command = None
+
     def idle(self):
         return (self.end is None and self.busy is None and not self.ends
                 and (not self.command or self.command[2] is not None))
@@ -652,7 +667,9 @@
     output. The step at the output when the regions close meets the update if one runs then (its clock
     passes the next edge for the update), and otherwise waits with the held steps. The waiting steps
     reach the array as the next window opens, as the steps of the cycles just before its first, and
-    the sector whose last steps they are ends there and starts its update.
+    the sector whose last steps they are ends there and starts its update. Their gradients, equalizer and
+    target, are those of the same steps in one open window, however many edges the array's clock passes
+    while they wait.
 
     commands: (cycle, op, index) commands issued while the regions are closed, with op OP_STATS_READ,
     OP_STATS_CLEAR or OP_STATS_CLEAR_ALL on a context, or OP_COEF_READ on a coefficient. Each statistics
@@ -668,7 +685,8 @@
     close. A COEF_READ's cycle is then that of the first clk_ch edge after the hclk edge that lands
     MAINT_CMD, and it may be issued with the regions open. The answers come in the order the commands act.
     The sector end of a step that the regions take while they close waits in the array's pipeline, and
-    its update starts in the next window. exact does not take resets.
+    its update starts in the next window. With exact, a reset also returns every coefficient and shadow to its
+    reset value, and strobes may follow it.
     """
     taps = config.eq_taps
     cursor = config.cursor
@@ -721,7 +739,9 @@
                               f"1 to 3 cycles after a sector's end")
         for _, end in sectors:
             met = range(end + UPDATE_FIRST, config.update_cycles(end).stop + 1)
-            if check and end == output - UPDATE_FIRST + 1 and any(taken[c] and stimulus[c].valid for c in met):
+            # held steps that leave after the update's range do not meet it
+            if check and end == output - UPDATE_FIRST + 1 and any(
+                    taken[c] and stimulus[c].valid and leave[c] is not None and leave[c] < met.stop for c in met):
                 raise TimingError(f"a step meets the update of the sector ending in cycle {end}, which starts "
                                   f"after the close")
         outputs.add(output)
@@ -734,15 +754,12 @@
         if check and not timed and any(first <= c < last + CLOSE_SETTLE for first, last in ranges):
             raise TimingError(f"command at {c}: the regions are open or still closing")
         issued.setdefault(c, []).append((op, context))
-    if exact and resets:
-        raise TimingError("exact timing after a clk_ch reset is not modelled")
-
-    # nor does it follow the coefficients and the alignment after a reset
+    # nor does it follow the alignment after a reset, nor the coefficients without exact
     for r in resets:
         if check and any(first <= r < last + CLOSE_SETTLE for first, last in ranges):
             raise TimingError(f"reset at {r}: the regions are open or still closing")
         after = [c for c in range(r, len(stimulus))
-                 if stimulus[c].strobe or stimulus[c].valid and (c == 0 or not stimulus[c - 1].valid)]
+                 if stimulus[c].strobe and not exact or stimulus[c].valid and (c == 0 or not stimulus[c - 1].valid)]
         if check and after:
             raise TimingError(f"cycle {after[0]}: a strobe or sector after the reset at {r}")
 
@@ -767,7 +784,6 @@
     last_leaves = False
     end_waits = False
     late_steps = {}
-    closed_edges = False
     overruns = set()
     finishes = []
     reset_stats = None
@@ -837,12 +853,17 @@
         elif op == OP_STATS_CLEAR_ALL:
             stats[:] = [0] * CONTEXTS
 
-    def reset():
-        nonlocal mismatches, updates, strobe_miss, grad_overrun
+    def reset(c):
+        nonlocal mismatches, updates, strobe_miss, grad_overrun, accumulators, update_cycles
         mismatches = 0
         updates = 0
         strobe_miss = False
         grad_overrun = False
+        accumulators = [0] * config.coefficient_count
+        update_cycles = range(0)
+        if control:
+            control.run_to(c - 1)
+            control.reset(normalize_coefficients(reset_coefficients(taps), taps))
 
     for c, cycle in enumerate(stimulus):
         if pending and c >= pending[0] + LOAD_DISTANCE:
@@ -856,14 +877,12 @@
         arrivals = late_steps.pop(c, [])
         for at, step, extraction, raw in arrivals:
             take_gradient(step, at, extraction, raw)
-        if arrivals:
-            closed_edges = False
         if arrivals and end_waits:
             end_waits = False
             finish_sector(arrivals[-1][0], arrived=True)
 
         if c in resets:
-            reset()
+            reset(c)
             reset_stats = list(stats)
 
         for op, context in issued.pop(c, []):
@@ -884,6 +903,8 @@
             survivors = [ports.get(ports.surv, c - delay - 1 - i) for i in range(5)]
             samples = [ports.sample(ports.y, c - align + ((n - 14) >> 1), n & 1)
                        for n in range(WINDOW_LOW, SPAN)]
+            # The array's sample history moves only with a step new to it, so it holds the samples of the
+            # steps before this one in their order at the ports, also for a step held across a close.
             raw = []
             for q in range(2):
                 raw.append({n: ports.sample(ports.raw[q], c - align + ((n - 14) >> 1), n & 1)
@@ -901,17 +922,11 @@
                 waiting.setdefault(leave[c], []).append((event, miss))
 
             if c in arrival and not (c in outputs and c in update_cycles):
-                # The array's sample history moves on every edge of its clock, also on those that an update
-                # gives it with the regions closed, so a held step taken after them has other raw samples.
-                if check and config.adapt_eq and arrival[c] is not None and closed_edges:
-                    raise TimingError(f"cycle {c}: a held step's equalizer gradient after the update ran with "
-                                      f"the regions closed")
                 end_waits = True
                 if arrival[c] is not None:
                     opening, at = arrival[c]
                     late_steps.setdefault(opening, []).append((at, c, extraction, raw))
             else:
-                closed_edges = c in outputs
                 take_gradient(c, c, extraction, raw)
         elif cycle.valid:
             # a step that stays in the extractor, or that the regions never take, ends no sector
@@ -947,7 +962,7 @@
 
     for c in sorted(set(issued) | {r for r in resets if r >= len(stimulus)}):
         if c in resets:
-            reset()
+            reset(c)
             reset_stats = list(stats)
         for op, context in issued.get(c, []):
             if control and op == OP_COEF_READ:
@@ -963,6 +978,14 @@
         updates = control.updates
         applied, shadow, complete = control.applied, control.shadow, control.complete
 
+    # A strobe near a sector's start that loads a set leaves the sector's target open. With the tail rule
+    # broken, one that misses is let through, so that a strobe may meet a sector that starts in the tail.
+    if check and broken_tail:
+        for strobe in strobes:
+            if not strobe.miss and any(abs(strobe.cycle - first) <= START_GUARD for first, _ in sectors):
+                raise TimingError(f"strobe at {strobe.cycle}: loads a set within {START_GUARD} cycles of a "
+                                  f"sector start")
+
     # with the tail rule broken an update may start late, so the strobes are checked against each
     if check and broken_tail and not exact:
         for last in finishes:
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -471,10 +471,34 @@
     assert result.answers == [(shadow & 0xFFFFFFFF) << 32 | coefficients[20]]
     assert result.diag()[1] == 2
 
-    # the equalizer gradients of those held steps use a sample history that the update's edges moved
-    config.ctrl = 0x3
-    with pytest.raises(TimingError):
-        run(config, coefficients, stimulus, short_gaps=True, broken_tail=True)
+
+def test_held_steps_keep_their_samples_across_an_update_with_the_regions_closed():
+    # A's update runs while the regions are closed after cycle 269, and the array's clock runs with it. The
+    # history moves only with a new step, so B's four held steps give the gradients, equalizer and target,
+    # that the same steps give alone in an open window.
+    config = Config(ctrl=0x3, align_delay=20, surv_delay=9, thr_small=313, thr_grad=400, eq_shift=0, tgt_shift=0,
+                    tgt_main=TARGET[0])
+    coefficients = reset_coefficients()
+    coefficients[20:24] = TARGET[1:]
+
+    def first_reader(k):
+        return (k * 37) % 23 - 11
+
+    def second_reader(k):
+        return (k * 11) % 17 - 8
+
+    stimulus = sectors_stimulus(config, [(30, 229), (240, 400)], set(), 1200, first_reader, second_reader, best=0)
+    fall = 269 - config.align_delay - 128
+    for c, cycle in enumerate(stimulus):
+        cycle.gate = int(14 <= c < fall or 600 <= c < 624)
+    result = run(config, coefficients, stimulus, short_gaps=True, broken_tail=True)
+    assert result.overruns == set(range(260, 266)) and result.finishes == [249, 600]
+    (_, held), = result.gradients[1:]
+
+    alone = sectors_stimulus(config, [(246, 249)], set(), 600, first_reader, second_reader, best=0)
+    (_, expected), = run(config, coefficients, alone).gradients
+    assert held == expected
+    assert len(set(held[:20])) > 4 and any(held[20:])
 
 
 def test_a_close_just_after_a_sector_end_is_refused():
@@ -605,6 +629,22 @@
             run(config, START, stimulus, broken_tail=True, short_gaps=True, exact=exact)
 
 
+def test_a_reset_stops_an_update_that_runs_with_the_regions_closed():
+    # L = F + A + 120, whose update runs from edge L + 11 with the regions closed. A clk_ch reset in it returns
+    # every coefficient and shadow to its reset value, and the strobe after the next window loads nothing.
+    config = Config(**CLOSE_CONFIG)
+    stimulus, last = close_stimulus(config, 120, 700, strobes=[500])
+    plain = run(config, START, stimulus, broken_tail=True, exact=True)
+    assert not plain.strobes[-1].miss and plain.updates == 1
+    for moment in (12, 20, 40):
+        result = run(config, START, stimulus, broken_tail=True, exact=True, resets=[last + moment])
+        assert result.updates == 0 and not result.complete
+        assert result.applied == result.shadow == reset_coefficients()
+        assert result.strobes[-1].miss and result.strobe_miss
+    with pytest.raises(TimingError):
+        run(config, START, stimulus, broken_tail=True, exact=True, resets=[last + 4])
+
+
 def test_frozen_statistics_stay_clear():
     config = Config(ctrl=0x7, align_delay=20, surv_delay=9, tgt_main=TARGET[0])
     result = run(config, reset_coefficients(), constant_stimulus(config, (30, 80), set(), 300))
