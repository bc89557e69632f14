--- a/model/tae_model.py
+++ b/model/tae_model.py
@@ -19,6 +19,18 @@
 EXTRACT_HELD = 4
 # cycles after the last step the regions take until the statistics stand still
 CLOSE_SETTLE = 4
+# Edges of run(exact=True), edge n being the clk_ch edge that samples the ports of cycle n. The gradient
+# array registers the end of a sector whose last step is in cycle L at its edge L + SECTOR_END_EDGES, the
+# update marks the shadow set complete UPDATE_EDGES edges after it starts, a strobe sampled at edge n loads
+# or misses at edge n + STROBE_EDGES, and a COEF_READ whose first clk_ch edge after the hclk edge that lands
+# MAINT_CMD is edge n raises its request to the update unit after edge n + COMMAND_EDGES.
+SECTOR_END_EDGES = 9
+UPDATE_EDGES = 26
+STROBE_EDGES = 2
+COMMAND_EDGES = 3
+# a region's gate passes edge n when its rule held after edge n - GATE_EDGES, since the wrapper's enable
+# register takes the rule at the edge between
+GATE_EDGES = 2
 
 OP_STATS_READ = 1
 OP_STATS_CLEAR = 2
@@ -393,14 +405,15 @@
     return ranges
 
 
-def check_timing(config, stimulus, sectors=None, short_gaps=False, broken_tail=False):
+def check_timing(config, stimulus, sectors=None, short_gaps=False, broken_tail=False, exact=False):
     """Sector timing rules and the strobe placements whose outcome the model can tell.
 
     With short_gaps set, det_valid may be low for fewer than SECTOR_GAP cycles, as long as no step
     reaches the gradient array while the update starts to read the accumulators. With broken_tail
     set, sec_gate may fall before the tail rule allows, so that steps are still in flight when the
     regions close, and a sector may start in the tail of an earlier window. Its update may then start
-    only when the held steps leave, so run() checks the strobes against the updates it finds.
+    only when the held steps leave, so run() checks the strobes against the updates it finds. With exact
+    set, a strobe may follow a sector's end at any distance.
     """
     if sectors is None:
         sectors = find_sectors(stimulus)
@@ -432,7 +445,7 @@
         for first, last in sectors:
             if first - START_GUARD <= c <= first + START_GUARD:
                 problems.append(f"strobe at {c}: within {START_GUARD} cycles of the sector start {first}")
-            if not broken_tail and last + MISS_GUARD < c < last + LOAD_DISTANCE:
+            if not broken_tail and not exact and last + MISS_GUARD < c < last + LOAD_DISTANCE:
                 problems.append(f"strobe at {c}: between {MISS_GUARD} and {LOAD_DISTANCE} cycles "
                                 f"after the sector end {last}")
     if problems:
@@ -472,6 +485,10 @@
     overruns: set = field(default_factory=set)
     finishes: list = field(default_factory=list)
     reset_stats: list = None
+    # with exact set, the coefficients and the complete mark after the last edge
+    applied: list = None
+    shadow: list = None
+    complete: bool = False
 
     def event_words(self):
         return [(event.word | (OVERRUN_BIT if c in self.overruns else 0)) if event else 0
@@ -497,7 +514,130 @@
         return signed(self.get(values, c) >> (8 * half), 8)
 
 
-def run(config, coefficients, stimulus, check=True, short_gaps=False, broken_tail=False, commands=(), resets=()):
+class _UpdateControl:
+    """The update unit with the update's and the gradient array's regional clocks, edge by edge, for
+    run(exact=True). Each rule is the specification's, and its gate passes an edge GATE_EDGES after it
+    held. A sector end that waits in the array opens the update's region, and the array's with it, so its
+    update starts within two edges even while every other region is closed."""
+
+    def __init__(self, config, applied, ranges, answers):
+        self.config = config
+        self.ranges = ranges
+        self.applied = list(applied)
+        self.shadow = list(applied)
+        self.complete = False
+        self.strobe_miss = False
+        self.updates = 0
+        self.strobes = []
+        self.answers = answers
+        self.strobe_cycles = set()
+        self.ends = {}
+        self.deferred = []
+        self.end = None
+        self.busy = None
+        self.command = None
+        self.edge = -1
+        self.rules = {}
+
+    def open_after(self, n):
+        return any(first - 1 <= n <= last - 1 for first, last in self.ranges)
+
+    def sector_end(self, edge, accumulators, close=None):
+        """The array registers a sector end at edge, which is None for one that never reaches it. close
+        gives (last edge, first edge again) of the regions when the end waits in their pipeline."""
+        if edge is None:
+            return
+        if edge in self.ends:
+            raise TimingError(f"two sector ends at edge {edge}")
+        self.ends[edge] = accumulators
+        if close:
+            self.deferred.append((close, edge))
+
+    def request(self, first_edge, index):
+        if self.command and self.command[2] is None:
+            raise TimingError(f"COEF_READ at edge {first_edge}: the one before has not acted")
+        self.command = [first_edge, index, None]
+
+    def read(self, index):
+        inside = index < self.config.coefficient_count
+        return (((self.shadow[index] if inside else 0) & 0xFFFFFFFF) << 32
+                | ((self.applied[index] if inside else 0) & 0xFFFFFFFF))
+
+    def idle(self):
+        return (self.end is None and self.busy is None and not self.ends
+                and (not self.command or self.command[2] is not None))
+
+    def requesting(self, n):
+        """The request and its done pulse at the update unit after edge n."""
+        if not self.command:
+            return False, False
+        first, _, acted = self.command
+        pending = first + COMMAND_EDGES <= n and (acted is None or n <= acted)
+        done = acted is not None and acted <= n <= acted + 1
+        return pending, done
+
+    def run_to(self, last):
+        while self.edge < last:
+            self.step(self.edge + 1)
+
+    def step(self, n):
+        update_open, array_open = self.rules.get(n - GATE_EDGES, (False, False))
+        load = (n - STROBE_EDGES) in self.strobe_cycles
+        pending, done = self.requesting(n - 1)
+        end = self.end
+        busy = self.busy
+        complete = self.complete
+
+        for (closed, reopened), edge in self.deferred:
+            if array_open and closed < n < reopened and edge > n:
+                raise TimingError(f"edge {n}: the array's clock runs with the regions closed while a sector end "
+                                  f"is in its pipeline")
+        registered = self.ends.pop(n, None)
+        if registered is not None and not array_open:
+            raise TimingError(f"edge {n}: a sector end reaches the array while its clock is stopped")
+
+        start = update_open and end is not None and not end[1] and busy is None
+        finish = busy is not None and n == busy[0]
+        if end is not None and not end[1] and array_open and not start:
+            raise TimingError(f"edge {n}: the array drops a sector end that the update has not taken")
+        acts = (update_open and pending and not done and busy is None and end is None and not load)
+
+        if acts:
+            self.answers.append(self.read(self.command[1]))
+            self.command[2] = n
+        if load:
+            if complete:
+                self.applied = list(self.shadow)
+            else:
+                self.strobe_miss = True
+            self.strobes.append(Strobe(cycle=n - STROBE_EDGES, miss=not complete, coefficients=list(self.applied)))
+        if start:
+            self.busy = (n + UPDATE_EDGES, update_coefficients(self.applied, end[0], self.config))
+            self.complete = False
+            self.end = (end[0], True)
+        elif finish:
+            self.shadow = list(busy[1])
+            self.busy = None
+            self.complete = True
+            self.updates += 1
+        elif load:
+            self.complete = False
+        if array_open:
+            self.end = None if registered is None else (registered, False)
+
+        pending, done = self.requesting(n)
+        waiting = self.end is not None
+        running = self.busy is not None
+        regions = self.open_after(n)
+        update_rule = (regions or running or self.complete or n in self.strobe_cycles or (n - 1) in self.strobe_cycles
+                       or pending or done or waiting)
+        array_rule = regions or running or waiting
+        self.rules[n] = (update_rule, array_rule)
+        self.edge = n
+
+
+def run(config, coefficients, stimulus, check=True, short_gaps=False, broken_tail=False, commands=(), resets=(),
+        exact=False):
     """Run the engine over a stimulus, one Cycle a clk_ch cycle.
 
     coefficients: the values loaded by the setup strobe, in coefficient index order.
@@ -522,6 +662,13 @@
     resets: cycles of clk_ch resets while the regions are closed, each before the commands of its cycle.
     A reset drops the steps still in the extractor and clears the mismatch and update counts and the
     sticky flags. The statistics keep their entries.
+
+    exact: each update starts at the edge where the engine starts it, and each strobe and COEF_READ acts
+    at its own edge, so a strobe or a COEF_READ may fall anywhere around a sector's end and the regions'
+    close. A COEF_READ's cycle is then that of the first clk_ch edge after the hclk edge that lands
+    MAINT_CMD, and it may be issued with the regions open. The answers come in the order the commands act.
+    The sector end of a step that the regions take while they close waits in the array's pipeline, and
+    its update starts in the next window. exact does not take resets.
     """
     taps = config.eq_taps
     cursor = config.cursor
@@ -529,7 +676,7 @@
     delay = config.surv_delay
     sectors = find_sectors(stimulus)
     if check:
-        check_timing(config, stimulus, sectors, short_gaps, broken_tail)
+        check_timing(config, stimulus, sectors, short_gaps, broken_tail, exact)
     ends = {last for _, last in sectors}
     ports = _Ports(stimulus)
 
@@ -559,26 +706,36 @@
                 raise TimingError(f"cycle {c}: a sector within {SECTOR_GAP} cycles of the held steps leaving")
 
     # The step at the extractor's output when the regions close, and when each waiting step reaches the
-    # gradient array, in cycles of the ports. An update whose sector ended 1 to 4 cycles before that step
-    # starts before the close only if the update region is open for another reason, so the model refuses it.
+    # gradient array, in cycles of the ports. The end of a sector that ended 1 to 3 cycles before that step is
+    # still in the array's flag pipeline, so its update waits for the next window, which only exact follows.
+    # One 4 cycles before it is registered at the array's last edge and starts its update after the close,
+    # and the steps that meet that update are not followed (review row U8).
     outputs = set()
     arrival = {}
     for first, last in ranges:
         output = last - EXTRACT_HELD
         if last >= len(stimulus):
             continue
-        if check and any(end < output < end + UPDATE_FIRST for _, end in sectors):
+        if check and not exact and any(end < output < end + UPDATE_FIRST - 1 for _, end in sectors):
             raise TimingError(f"the regions close with the step of cycle {output} at the extractor's output, "
-                              f"1 to 4 cycles after a sector's end")
+                              f"1 to 3 cycles after a sector's end")
+        for _, end in sectors:
+            met = range(end + UPDATE_FIRST, config.update_cycles(end).stop + 1)
+            if check and end == output - UPDATE_FIRST + 1 and any(taken[c] and stimulus[c].valid for c in met):
+                raise TimingError(f"a step meets the update of the sector ending in cycle {end}, which starts "
+                                  f"after the close")
         outputs.add(output)
         for c in range(max(output, first), last + 1):
             arrival[c] = None if leave[last] is None else (leave[last], leave[last] - 1 - (last - c))
 
     issued = {}
     for c, op, context in commands:
-        if check and any(first <= c < last + CLOSE_SETTLE for first, last in ranges):
+        timed = exact and op == OP_COEF_READ
+        if check and not timed and any(first <= c < last + CLOSE_SETTLE for first, last in ranges):
             raise TimingError(f"command at {c}: the regions are open or still closing")
         issued.setdefault(c, []).append((op, context))
+    if exact and resets:
+        raise TimingError("exact timing after a clk_ch reset is not modelled")
 
     # nor does it follow the coefficients and the alignment after a reset
     for r in resets:
@@ -591,6 +748,8 @@
 
     applied = normalize_coefficients(coefficients, taps)
     shadow = list(applied)
+    answers = []
+    control = _UpdateControl(config, applied, ranges, answers) if exact else None
     complete = False
     pending = None
     target = (0, 0, 0, 0, 0)
@@ -599,7 +758,6 @@
     events = [None] * len(stimulus)
     strobes = []
     gradients = []
-    answers = []
     waiting = {}
     mismatches = 0
     updates = 0
@@ -616,10 +774,29 @@
     raw_low = WINDOW_LOW + cursor - (taps - 1)
     raw_high = SPAN - 1 + cursor
 
-    def finish_sector(last):
+    def end_edge(last):
+        """The edge at which the array registers the end of a sector whose last step left the extractor in
+        cycle last, and the regions' close that it waits through."""
+        for index, (first, final) in enumerate(ranges):
+            if first <= last <= final:
+                if last + SECTOR_END_EDGES <= final + 1:
+                    return last + SECTOR_END_EDGES, None
+                if index + 1 == len(ranges):
+                    return None, None
+                reopened = ranges[index + 1][0]
+                return reopened + last - final + SECTOR_END_EDGES - 1, (final + 1, reopened + 1)
+        return last + SECTOR_END_EDGES, None
+
+    def finish_sector(last, arrived=False):
         nonlocal accumulators, pending, complete, updates, update_cycles
         finishes.append(last)
         update_cycles = config.update_cycles(last)
+        if control:
+            gradients.append((last, accumulators))
+            edge, close = (last + SECTOR_END_EDGES, None) if arrived else end_edge(last)
+            control.sector_end(edge, accumulators, close)
+            accumulators = [0] * config.coefficient_count
+            return
         values = update_coefficients(applied, accumulators, config)
         gradients.append((last, accumulators))
         accumulators = [0] * config.coefficient_count
@@ -683,15 +860,21 @@
             closed_edges = False
         if arrivals and end_waits:
             end_waits = False
-            finish_sector(arrivals[-1][0])
+            finish_sector(arrivals[-1][0], arrived=True)
 
         if c in resets:
             reset()
             reset_stats = list(stats)
 
         for op, context in issued.pop(c, []):
-            execute(op, context)
+            if control and op == OP_COEF_READ:
+                control.request(c, context)
+            else:
+                execute(op, context)
 
+        if control:
+            control.run_to(c)
+            applied = control.applied
         if cycle.valid and (c == 0 or not stimulus[c - 1].valid):
             target = (config.tgt_main, *applied[2 * taps:2 * taps + 4])
 
@@ -730,14 +913,16 @@
             else:
                 closed_edges = c in outputs
                 take_gradient(c, c, extraction, raw)
-        elif cycle.valid and taken[c]:
-            # a step that stays in the extractor ends no sector
+        elif cycle.valid:
+            # a step that stays in the extractor, or that the regions never take, ends no sector
             last_leaves = False
 
         if c and stimulus[c - 1].valid and not cycle.valid and last_leaves and not end_waits:
             finish_sector(c - 1)
 
-        if cycle.strobe:
+        if cycle.strobe and control:
+            control.strobe_cycles.add(c)
+        elif cycle.strobe:
             if pending:
                 last, _, was_complete = pending
                 if check and (c > last + MISS_GUARD or was_complete):
@@ -757,16 +942,29 @@
 
     if stimulus and stimulus[-1].valid and last_leaves and not end_waits:
         finish_sector(len(stimulus) - 1)
+    if control:
+        control.run_to(len(stimulus) - 1)
 
     for c in sorted(set(issued) | {r for r in resets if r >= len(stimulus)}):
         if c in resets:
             reset()
             reset_stats = list(stats)
         for op, context in issued.get(c, []):
-            execute(op, context)
+            if control and op == OP_COEF_READ:
+                if check and not control.idle():
+                    raise TimingError(f"COEF_READ {context} at {c}: the update still runs when the stimulus ends")
+                answers.append(control.read(context))
+            else:
+                execute(op, context)
+
+    if control:
+        strobes = control.strobes
+        strobe_miss = control.strobe_miss
+        updates = control.updates
+        applied, shadow, complete = control.applied, control.shadow, control.complete
 
     # with the tail rule broken an update may start late, so the strobes are checked against each
-    if check and broken_tail:
+    if check and broken_tail and not exact:
         for last in finishes:
             for strobe in strobes:
                 if last + MISS_GUARD < strobe.cycle < last + LOAD_DISTANCE:
@@ -776,7 +974,7 @@
     return Result(events=events, strobes=strobes, stats=stats, mismatches=mismatches, updates=updates,
                   strobe_miss=strobe_miss, grad_overrun=grad_overrun, sectors=sectors, gradients=gradients,
                   answers=answers, closes=closes, overruns=overruns, finishes=finishes,
-                  reset_stats=reset_stats)
+                  reset_stats=reset_stats, applied=list(applied), shadow=list(shadow), complete=complete)
 
 
 def read_hex(path):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -478,14 +478,131 @@
 
 
 def test_a_close_just_after_a_sector_end_is_refused():
+    # A ends in cycle 249; a close at 257 leaves the step of 253 at the extractor's output and A's end
+    # registered at the array's last edge, whose update starts by itself
     config = Config(ctrl=0x2, align_delay=20, surv_delay=9, tgt_main=TARGET[0])
-    for close, refused in ((254, True), (257, True), (258, False), (275, False)):
+    for close, refused in ((254, True), (256, True), (257, False), (258, False), (275, False)):
         stimulus = tail_then_sector(config, close, 600)
         if refused:
             with pytest.raises(TimingError):
                 run(config, reset_coefficients(), stimulus, short_gaps=True, broken_tail=True)
         else:
             run(config, reset_coefficients(), stimulus, short_gaps=True, broken_tail=True)
+    run(config, reset_coefficients(), tail_then_sector(config, 254, 600), short_gaps=True, broken_tail=True,
+        exact=True)
+
+
+# a sector end around the regions' close, edge by edge
+
+def close_stimulus(config, end, window, strobes=(), earlier=False):
+    """Constant ports and a sector whose last det_valid is in cycle L = F + A + end, F being the first cycle with
+    sec_gate low, then a window with no decisions from cycle window. Strobes are given from L. With earlier set,
+    a sector in the same window leaves a complete shadow set before it."""
+    sectors = [(30, 89), (140, 229)] if earlier else [(140, 229)]
+    last = 229 + config.align_delay
+    fall = last - config.align_delay - end
+    stimulus = sectors_stimulus(config, sectors, {last + strobe for strobe in strobes}, window + 200, best=0)
+    for c, cycle in enumerate(stimulus):
+        cycle.gate = int(14 <= c < fall or window <= c < window + 24)
+    return stimulus, last
+
+
+START = reset_coefficients()[:20] + list(TARGET[1:])
+CLOSE_CONFIG = dict(ctrl=0x3, align_delay=20, surv_delay=9, thr_small=313, thr_grad=400, eq_shift=8, tgt_shift=14,
+                    tgt_main=TARGET[0])
+
+
+def test_exact_timing_keeps_the_results_within_the_rules():
+    config = Config(**CLOSE_CONFIG)
+    coefficients = reset_coefficients()
+    coefficients[20:24] = TARGET[1:]
+    end = 129 + config.align_delay
+    stimulus = constant_stimulus(config, (30, 129), {end + 10, end + 160, end + 200}, end + 240)
+    coarse = run(config, coefficients, stimulus)
+    exact = run(config, coefficients, stimulus, exact=True)
+    assert exact.strobes == coarse.strobes
+    assert [strobe.miss for strobe in exact.strobes] == [True, False, True]
+    assert (exact.stats, exact.diag(), exact.strobe_miss) == (coarse.stats, coarse.diag(), coarse.strobe_miss)
+    assert exact.applied == exact.shadow == coarse.strobes[1].coefficients
+
+
+def test_a_sector_end_at_the_arrays_last_edge_starts_its_update_closed():
+    # L = F + A + 120: the array registers the sector end at edge L + 9, the regions' last, and the waiting end
+    # opens the update's clock, which starts the update at edge L + 11 and completes the set at L + 37
+    config = Config(**CLOSE_CONFIG)
+    stimulus, last = close_stimulus(config, 120, 700, strobes=[160])
+    result = run(config, START, stimulus, broken_tail=True)
+    assert not result.strobes[0].miss and not result.strobe_miss
+    loaded = result.strobes[0].coefficients
+    assert loaded != START
+    assert run(config, START, stimulus, broken_tail=True, exact=True).strobes == result.strobes
+
+    stimulus, last = close_stimulus(config, 120, 700)
+    for cycles, updates in ((last + 36, 0), (last + 37, 0), (last + 38, 1)):
+        partial = run(config, START, stimulus[:cycles], broken_tail=True, exact=True)
+        assert (partial.updates, partial.complete) == (updates, bool(updates))
+    for strobe, miss in ((8, True), (35, True), (36, False)):
+        stimulus, last = close_stimulus(config, 120, 700, strobes=[strobe])
+        result = run(config, START, stimulus, broken_tail=True, exact=True)
+        assert result.strobes[0].miss == miss == result.strobe_miss
+        assert result.applied == (START if miss else loaded)
+        assert result.shadow == loaded
+
+
+def test_a_coef_read_answers_the_set_of_the_edge_it_acts_at():
+    # a COEF_READ acts four edges after its cycle with the regions open; from L + 6 it meets the sector end
+    # and answers once the update has written the set
+    config = Config(**CLOSE_CONFIG)
+    stimulus, last = close_stimulus(config, 120, 700)
+    loaded = run(config, START, stimulus, broken_tail=True, exact=True).shadow
+    for moment, shadow in ((last - 20, START[1]), (last + 5, START[1]), (last + 6, loaded[1]), (last + 60, loaded[1])):
+        result = run(config, START, stimulus, broken_tail=True, exact=True,
+                     commands=[(moment, OP_COEF_READ, 1)])
+        assert result.answers == [(shadow & 0xFFFFFFFF) << 32 | START[1]]
+        assert result.shadow == loaded and result.updates == 1
+    assert loaded[1] != START[1]
+
+    # the statistics commands keep to the stretches with the regions closed
+    with pytest.raises(TimingError):
+        run(config, START, stimulus, broken_tail=True, exact=True,
+            commands=[(last, OP_STATS_READ, 127)])
+
+
+def test_a_sector_end_in_the_flag_pipeline_waits_for_the_next_window():
+    # L = F + A + 121 to 123: the sector end is in the array's flag pipeline at the close, so its update runs
+    # when the window of cycle 700 opens, on top of the earlier set that a strobe loads meanwhile
+    config = Config(**CLOSE_CONFIG)
+    for end in (121, 122, 123):
+        stimulus, last = close_stimulus(config, end, 700, earlier=True)
+        with pytest.raises(TimingError):
+            run(config, START, stimulus, broken_tail=True)
+        waiting = run(config, START, stimulus[:699], broken_tail=True, exact=True)
+        assert waiting.updates == 1 and waiting.complete
+        result = run(config, START, stimulus, broken_tail=True, exact=True)
+        (_, first), (_, second) = result.gradients
+        earlier = update_coefficients(START, first, config)
+        assert waiting.shadow == earlier
+        assert result.updates == 2 and result.shadow == update_coefficients(START, second, config)
+
+        stimulus, last = close_stimulus(config, end, 700, strobes=[20], earlier=True)
+        result = run(config, START, stimulus, broken_tail=True, exact=True,
+                     commands=[(last + 40, OP_COEF_READ, 2)])
+        assert not result.strobes[0].miss and result.strobes[0].coefficients == earlier
+        assert result.answers == [(earlier[2] & 0xFFFFFFFF) << 32 | (earlier[2] & 0xFFFFFFFF)]
+        assert result.shadow == update_coefficients(earlier, second, config)
+
+
+def test_steps_that_meet_an_update_started_after_the_close_are_refused():
+    # The window of cycle L + 9 opens the regions again two edges after the close, and a step of cycle L + 25,
+    # whose samples came before the close, meets the update that the waiting sector end starts. Such an update
+    # meets the steps of L + 5 to L + 31 (review row U8), which the model does not follow.
+    config = Config(**CLOSE_CONFIG)
+    stimulus, last = close_stimulus(config, 120, 249 + 9)
+    run(config, START, stimulus, broken_tail=True, short_gaps=True)
+    stimulus[last + 25].valid = 1
+    for exact in (False, True):
+        with pytest.raises(TimingError):
+            run(config, START, stimulus, broken_tail=True, short_gaps=True, exact=exact)
 
 
 def test_frozen_statistics_stay_clear():
--- a/model/gen_sweep.py
+++ b/model/gen_sweep.py
@@ -0,0 +1,227 @@
+import argparse
+import multiprocessing
+import os
+import sys
+import textwrap
+
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+
+import tae_model  # noqa: E402
+from gen_cases import CASES, Case, build_stimulus, hex_lines  # noqa: E402
+from tae_model import OP_COEF_READ, Config, Cycle, reset_coefficients, run  # noqa: E402
+
+NAME = "sweep"
+CONFIG = Config(ctrl=0x3, align_delay=64, surv_delay=32, thr_small=200, thr_grad=300, eq_shift=12, tgt_shift=13,
+                tgt_main=32)
+CHANNEL = [32, 14, 5, 2, -1]
+SEED = 131
+
+# lines of the earlier and the swept sector; the swept one ends in line L
+EARLIER = (88, 127)
+SWEPT = (168, 230)
+# L - F - A, and the cycle of a strobe or a COEF_READ less F + A
+ENDS = range(100, 133)
+MOMENTS = range(121, 177)
+# cycles from F + A: the next window, the line before it that the probe holds, a strobe after the regions
+# have closed again, and the end of the case
+WINDOW = 200
+PROBE = WINDOW - 1
+WINDOW_CYCLES = 24
+LAST_STROBE = 424
+CASE_END = 432
+LINES = SWEPT[1] - ENDS[0] + CASE_END + 1
+
+NONE, STROBE, COEF_READ = 0, 1, 2
+COEFFICIENTS = CONFIG.coefficient_count
+# stim.hex bit of a det_valid that belongs to the earlier sector
+EARLIER_BIT = 89
+
+
+def port_lines():
+    """Detector and sample ports of every line, with det_valid of the swept sector and no sec_gate or strobe."""
+    align = CONFIG.align_delay
+    sectors = [(first - align, last - align) for first, last in (EARLIER, SWEPT)]
+    case = Case(NAME, SEED, CONFIG, reset_coefficients(), sectors, [], LINES, "", channel=CHANNEL)
+    lines = build_stimulus(case)
+    for c, line in enumerate(lines):
+        line.gate = 0
+        line.valid = int(SWEPT[0] <= c <= SWEPT[1])
+    return lines
+
+
+def case_stimulus(lines, end, earlier, action, moment):
+    base = SWEPT[1] - end
+    fall = base - CONFIG.align_delay
+    stimulus = []
+    for c in range(base + CASE_END + 1):
+        line = lines[c]
+        stimulus.append(Cycle(
+            raw0=line.raw0, raw1=line.raw1, y=line.y, surv=line.surv, best=line.best, dec=line.dec,
+            valid=int(line.valid or earlier and EARLIER[0] <= c <= EARLIER[1]),
+            gate=int(c < fall or base + WINDOW <= c < base + WINDOW + WINDOW_CYCLES),
+            strobe=int(action == STROBE and c == base + moment or c == base + LAST_STROBE)))
+    return stimulus
+
+
+def expect(lines, end, earlier, action, moment):
+    base = SWEPT[1] - end
+    stimulus = case_stimulus(lines, end, earlier, action, moment)
+    index = (moment - MOMENTS[0]) % COEFFICIENTS
+    command = [(base + moment, OP_COEF_READ, index)] if action == COEF_READ else []
+    reads = [(len(stimulus) + n, OP_COEF_READ, n) for n in range(COEFFICIENTS)]
+
+    # with the regions closed, after the strobe or the COEF_READ and before the next window
+    probe = run(CONFIG, reset_coefficients(), stimulus[:base + PROBE + 1], broken_tail=True, commands=command,
+                exact=True)
+
+    result = run(CONFIG, reset_coefficients(), stimulus, broken_tail=True, commands=command + reads, exact=True)
+    assert not result.grad_overrun
+    assert result.answers[len(command):] == [(shadow & 0xFFFFFFFF) << 32 | (applied & 0xFFFFFFFF)
+                                             for shadow, applied in zip(result.shadow, result.applied)]
+    assert len(result.strobes) == 1 + (action == STROBE) and result.strobes[-1].coefficients == result.applied
+
+    strobe = result.strobes[0] if action == STROBE else None
+    answer = result.answers[0] if command else 0
+    word = (end | earlier << 8 | action << 9 | (moment if action else 0) << 11 | (index if command else 0) << 19
+            | (strobe is not None and strobe.miss) << 24
+            | probe.complete << 25 | probe.strobe_miss << 26 | probe.updates << 27
+            | result.complete << 29 | result.strobe_miss << 30 | result.updates << 31
+            | (answer & 0x3FF) << 64 | (answer >> 32 & 0x3FF) << 74
+            | probe.mismatches << 84 | result.mismatches << 92)
+    assert probe.updates < 4 and result.updates < 4 and result.mismatches < 256
+    coefficients = [strobe.coefficients if strobe else reset_coefficients(), result.shadow, result.applied]
+    return word, coefficients, strobe.miss if strobe else None
+
+
+def cached(function):
+    """Extraction with the same ports repeats in every case of a sector end, so it is done once."""
+    results = {}
+
+    def extract(ml_bits, survivors, samples, target):
+        key = (tuple(ml_bits), tuple(survivors), tuple(samples), tuple(target))
+        if key not in results:
+            results[key] = function(ml_bits, survivors, samples, target)
+        return results[key]
+    return extract
+
+
+def start_worker():
+    tae_model.extract = cached(tae_model.extract)
+
+
+def sector_cases(arguments):
+    earlier, end = arguments
+    lines = port_lines()
+    actions = [(NONE, 0)] + [(action, moment) for action in (STROBE, COEF_READ) for moment in MOMENTS]
+    return [expect(lines, end, earlier, action, moment) for action, moment in actions]
+
+
+README = """Close sweep
+===========
+
+Each case ends a sector in cycle L of a window whose sec_gate falls in cycle F, and sends a strobe, a COEF_READ
+or neither while the regions close. L runs from F + A + {end_first} to F + A + {end_last}, and the strobe or
+COEF_READ falls in each cycle from F + A + {moment_first} to F + A + {moment_last}. Every case runs once with no
+complete shadow set and once with the set that an earlier sector of the same window leaves complete, which
+gives {cases:,} cases. A is {align}, and the sectors break the tail rule on purpose. {summary}
+
+The files are written with their expected results by ``model/gen_sweep.py`` of the 2.1 sources from a fixed
+seed (``make eco3-src``, then ``python3 build/eco3/src/model/gen_sweep.py --cases tests/cases``), and are not
+edited by hand.
+
+Running a case
+--------------
+
+A case starts with a clk_ch reset, after which the hclk end pushes the configuration of cfg.hex again and
+every coefficient and shadow holds its reset value. Line c of stim.hex is driven in clk_ch cycle c, with
+F + A = {last} - (L - F - A) and sec_gate high in cycles 0 to F - 1 and F + A + {window} to
+F + A + {window_last}. det_valid is bit 86 of the line, or'ed with bit {earlier_bit} in a case with a complete set.
+A strobe in cycle T is high in that cycle alone. A COEF_READ in cycle T is written so that the first clk_ch
+edge after the hclk edge that lands MAINT_CMD samples cycle T. The stimulus stays on line F + A + {probe},
+with the regions closed, until STATUS and DIAG_READ have been read there. A strobe in cycle
+F + A + {last_strobe} follows the next window, and after line F + A + {case_end} every port returns to 0 and
+the testbench reads STATUS, COEF_READ of coefficients 0 to 23 and DIAG_READ.
+
+Files
+-----
+
+==========  ===============  ==================================================================================
+file        one line per     content
+==========  ===============  ==================================================================================
+cfg.hex     32 lines         0 CTRL, 1 ALIGN_DELAY, 2 SURV_DELAY, 3 THRESH, 4 STEP, 5 TGT_MAIN, 6 to 29 the reset
+                             coefficients, 30 stim.hex lines, 31 cases
+stim.hex    stimulus line    the ports as in the other cases, with sec_gate and sec_strobe 0, and bit {earlier_bit} set
+                             for det_valid of the earlier sector
+cases.hex   case             [7:0] L - F - A, [8] 1 with a complete set, [10:9] 0 nothing, 1 strobe, 2 COEF_READ,
+                             [18:11] T - F - A, [23:19] the index that the COEF_READ reads, [24] 1 if the swept
+                             strobe loads nothing, then before the next window [25] shadow_complete, [26]
+                             strobe_miss, [28:27] updates, after the case [29] shadow_complete, [30]
+                             strobe_miss, [32:31] updates, [47:40] the set applied after the swept strobe,
+                             [55:48] the shadow set and [63:56] the applied set after the case, [73:64] and
+                             [83:74] the applied and shadow values that the COEF_READ returns, [91:84] and
+                             [99:92] the best-state mismatches before the next window and after the case
+sets.hex    coefficient      24 lines a set, coefficients 0 to 23 sign-extended
+==========  ===============  ==================================================================================
+"""
+
+
+def reflow(text):
+    """Paragraphs filled again after the figures went in; titles and tables stay as written."""
+    blocks = []
+    for block in text.strip().split("\n\n"):
+        if any(line[:1] in "=-" for line in block.splitlines()):
+            blocks.append(block)
+        else:
+            blocks.append(textwrap.fill(" ".join(block.split()), 110))
+    return "\n\n".join(blocks) + "\n"
+
+
+def main(arguments):
+    parser = argparse.ArgumentParser(description="Write the close sweep and its expected results.")
+    parser.add_argument("--cases", default=CASES, help="folder that holds the case folders")
+    parser.add_argument("--jobs", type=int, default=4, help="processes that run the model")
+    options = parser.parse_args(arguments)
+    lines = port_lines()
+    sectors = [(earlier, end) for earlier in (0, 1) for end in ENDS]
+    with multiprocessing.Pool(options.jobs, initializer=start_worker) as pool:
+        outcomes = pool.map(sector_cases, sectors)
+
+    sets = {tuple(reset_coefficients()): 0}
+    words = []
+    counts = {}
+    for (earlier, _), cases in zip(sectors, outcomes):
+        for word, coefficients, miss in cases:
+            numbers = []
+            for values in coefficients:
+                numbers.append(sets.setdefault(tuple(values), len(sets)))
+            words.append(word | numbers[0] << 40 | numbers[1] << 48 | numbers[2] << 56)
+            if miss is not None:
+                counts[earlier, miss] = counts.get((earlier, miss), 0) + 1
+    assert len(sets) <= 256
+
+    folder = os.path.join(options.cases, NAME)
+    os.makedirs(folder, exist_ok=True)
+    cfg = CONFIG.registers() + reset_coefficients() + [LINES, len(words)]
+    stim = [line.pack() | (int(EARLIER[0] <= c <= EARLIER[1]) << EARLIER_BIT) for c, line in enumerate(lines)]
+    table = [value for values in sorted(sets, key=sets.get) for value in values]
+    files = {"cfg.hex": hex_lines(cfg, 8), "stim.hex": hex_lines(stim, 32), "cases.hex": hex_lines(words, 32),
+             "sets.hex": hex_lines(table, 8)}
+    for name, text in files.items():
+        with open(os.path.join(folder, name), "w") as handle:
+            handle.write(text)
+
+    summary = (
+        f"The model gives {len(sets)} coefficient sets. Of the swept strobes, {counts.get((0, False), 0):,} load and "
+        f"{counts.get((0, True), 0):,} miss with no complete set, and {counts.get((1, False), 0):,} load and "
+        f"{counts.get((1, True), 0):,} miss with a complete set.")
+    text = README.format(end_first=ENDS[0], end_last=ENDS[-1], moment_first=MOMENTS[0], moment_last=MOMENTS[-1],
+                         cases=len(words), align=CONFIG.align_delay, window=WINDOW,
+                         window_last=WINDOW + WINDOW_CYCLES - 1, last=SWEPT[1], earlier_bit=EARLIER_BIT,
+                         probe=PROBE, last_strobe=LAST_STROBE, case_end=CASE_END, summary=summary)
+    with open(os.path.join(folder, "README.rst"), "w") as handle:
+        handle.write(reflow(text))
+    print(f"{NAME}: {len(words)} cases, {LINES} lines. {summary}")
+
+
+if __name__ == "__main__":
+    main(sys.argv[1:])
