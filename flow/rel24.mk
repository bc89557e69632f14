# Release 2.4: the 1.125 GHz grade's flow run anew on the 2.4 sources, in 2.0's outline and with its pins
# and settings. The patches in eco/rel24/ go on top of ECO 5's patched copy and make build/rel24/src, and the
# model writes every test case of that copy, since the 2.4 arithmetic changes the expected results.
REL24 := build/rel24
REL24_SRC := $(REL24)/src
REL24_FLOW := $(REL24)/flow
REL24_PATCHES := $(sort $(wildcard eco/rel24/*.patch))
REL24_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REL24_SRC)/design.json"))["files"]))' 2>/dev/null)
REL24_CASES = $(REL24_SRC)/tests/cases

.PHONY: rel24-src rel24-bench rel24-model-test

rel24-src: $(REL24_SRC)/.patched

$(REL24_SRC)/.patched: $(REL24_PATCHES) $(ECO5_SRC)/.patched
	rm -rf $(REL24_SRC)
	mkdir -p $(REL24_SRC)
	cp -r $(addprefix $(ECO5_SRC)/,$(ECO1_COPIED)) $(REL24_SRC)/
	find $(REL24_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for p in $(REL24_PATCHES); do patch -d $(REL24_SRC) -p1 --no-backup-if-mismatch < $$p || exit 1; done
	mkdir -p $(REL24_CASES)
	cd $(REL24_SRC) && python3 model/gen_cases.py --cases tests/cases > /dev/null
	cd $(REL24_SRC) && python3 model/gen_sweep.py --cases tests/cases --jobs $(THREADS) > /dev/null
	cd $(REL24_SRC) && python3 model/gen_history.py --cases tests/cases --jobs $(THREADS) > /dev/null
	cd $(REL24_SRC) && python3 model/gen_collisions.py --cases tests/cases > /dev/null
	touch $@

REL24_CONFIG = signoff/dugong_tae_1125_rel24.toml
REL24_BENCH ?= build/signoff_bench_rel24

rel24-bench: $(REL24_SRC)/.patched
	signoff run $(REL24_CONFIG) --only lock,design,bench,coverage,mutants --out $(REL24_BENCH)

rel24-model-test: $(REL24_SRC)/.patched
	cd $(REL24_SRC) && python3 -m pytest -q -p no:cacheprovider model

# the grade's stages, settings and constraints on the 2.4 sources
REL24_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(REL24_FLOW) FLOW_REPORTS=$(REL24_FLOW)/reports \
	FLOW_LOGS=$(REL24_FLOW)/logs DESIGN_JSON=$(REL24_SRC)/design.json SDC_FUNC=$(GRADE_SDC_FUNC) \
	EQUIV_BUILD=$(REL24)/equivalence EQUIV_NETLIST_IN=$(REL24_FLOW)/3_2_place_gp.v $(GRADE_SETTINGS)

.PHONY: rel24-synth rel24-place rel24-route rel24 rel24-ci-flow rel24-equivalence rel24-early

rel24-synth: $(REL24_SRC)/.patched
	$(REL24_MAKE) synth

rel24-place: $(REL24_SRC)/.patched
	$(REL24_MAKE) place

rel24-route: $(REL24_SRC)/.patched
	$(REL24_MAKE) route

rel24: $(REL24_SRC)/.patched
	$(REL24_MAKE) finish

# the flow through global placement with its checks, the proof of that netlist and the early sign-off
rel24-ci-flow: $(REL24_SRC)/.patched
	$(REL24_MAKE) ci-flow

rel24-equivalence: $(REL24_SRC)/.patched
	$(REL24_MAKE) equivalence

rel24-early: $(REL24_SRC)/.patched
	$(REL24_MAKE) early SIGNOFF_CONFIG=$(REL24_CONFIG) SIGNOFF_EARLY=build/signoff_early_rel24

# The closing ECO as the grade's: sign-off's parasitics of the routed layout, the flavours of the detector
# inputs' delay cells, then the hold chains of the equalizer and sector inputs and the last repairs.
REL24_ROUTED_SIGNOFF ?= build/signoff/dugong_tae_1125_rel24_routed
REL24_ECO_SPEF = ECO_SPEF_SS=$(REL24_ROUTED_SIGNOFF)/parasitics/SS.spef ECO_SPEF_FF=$(REL24_ROUTED_SIGNOFF)/parasitics/FF.spef

.PHONY: rel24-routed-parasitics rel24-eco rel24-slew

rel24-routed-parasitics: $(REL24_SRC)/.patched
	$(REL24_MAKE) finish
	[ $(REL24_ROUTED_SIGNOFF)/parasitics/FF.spef -nt $(REL24_FLOW)/final.def ] || \
		signoff run $(REL24_CONFIG) -D layout=$(REL24_FLOW)/final --only parasitics --out $(REL24_ROUTED_SIGNOFF)

$(REL24_FLOW)/ports.tcl: $(REL24_FLOW)/6_final.odb flow/eco_ports.tcl flow/corners.tcl $(GRADE_SDC_FUNC) $(SDC_SHIFT) \
		$(REL24_ROUTED_SIGNOFF)/parasitics/SS.spef $(REL24_ROUTED_SIGNOFF)/parasitics/FF.spef
	rm -f $(REL24_FLOW)/logs/ports.log
	ECO_DB_IN=$(REL24_FLOW)/6_final.odb ECO_PORTS_OUT=$@.part ECO_PORTS_TABLE=$(REL24_FLOW)/ports.txt $(REL24_ECO_SPEF) \
		SDC_FUNC=$(GRADE_SDC_FUNC) ECO_PORT_HOLD_INPUTS= ECO_PORT_HOLD_TARGET=10 ECO_PORT_SETUP_FLOOR=3 \
		$(PNR_RUN) -log $(REL24_FLOW)/logs/ports.log flow/eco_ports.tcl
	mv $@.part $@

rel24-eco: rel24-routed-parasitics
	$(MAKE) $(REL24_FLOW)/ports.tcl
	$(REL24_MAKE) eco $(REL24_ECO_SPEF) ECO_PORTS_TCL=$(REL24_FLOW)/ports.tcl ECO_CHAIN_PORTS="eq_* sec_*" \
		ECO_CHAIN_HOLD=6 ECO_CHAIN_SETUP=3

# Slew repairs on the closing ECO's layout: sign-off's extraction and electrical check of that layout, whose
# failure lists the pins over the limit, then each of their drivers a drive strength up. Sign-off read four
# scan enable pins 2 ps over the limit there, where the flow's timer reads them below it. The layout that
# sign-off takes is slew_final.
REL24_ECO_SIGNOFF ?= build/signoff/dugong_tae_1125_rel24_eco
REL24_SLEW_REPORTS = $(foreach mode,func shift,$(REL24_ECO_SIGNOFF)/timing/$(mode)/SS/max_slew.rpt)

rel24-slew: rel24-eco
	[ $(REL24_ECO_SIGNOFF)/parasitics/FF.spef -nt $(REL24_FLOW)/eco_final.def ] || \
		signoff run $(REL24_CONFIG) -D layout=$(REL24_FLOW)/eco_final --only parasitics,electrical \
		--out $(REL24_ECO_SIGNOFF) || true
	for report in $(REL24_SLEW_REPORTS); do test -f $$report || { echo "rel24-slew: no $$report"; exit 1; }; done
	$(MAKE) $(REL24_FLOW)/slew_final.gds

$(REL24_FLOW)/8_slew.odb: $(REL24_FLOW)/7_eco.odb flow/eco_slew.tcl flow/corners.tcl $(GRADE_SDC_FUNC) $(SDC_SHIFT) \
		$(REL24_ECO_SIGNOFF)/parasitics/SS.spef $(REL24_ECO_SIGNOFF)/parasitics/FF.spef $(REL24_SLEW_REPORTS)
	rm -f $(REL24_FLOW)/logs/8_slew.log
	FLOW_BUILD=$(REL24_FLOW) FLOW_REPORTS=$(REL24_FLOW)/reports SDC_FUNC=$(GRADE_SDC_FUNC) \
		ECO_SPEF_SS=$(REL24_ECO_SIGNOFF)/parasitics/SS.spef ECO_SPEF_FF=$(REL24_ECO_SIGNOFF)/parasitics/FF.spef \
		ECO_SLEW_REPORTS="$(REL24_SLEW_REPORTS)" \
		$(PNR_RUN) -log $(REL24_FLOW)/logs/8_slew.log flow/eco_slew.tcl > /dev/null \
		|| { tail -3 $(REL24_FLOW)/logs/8_slew.log; exit 1; }
	test ! -s $(REL24_FLOW)/reports/8_slew_drc.rpt || { echo "rel24-slew: the router left violations"; exit 1; }

$(REL24_FLOW)/slew_final.gds: $(REL24_FLOW)/8_slew.odb flow/gds_merge.py
	$(GDS_MERGE) -rd def_file=$(REL24_FLOW)/slew_final.def -rd gds_file=$@ > $(REL24_FLOW)/logs/8_gds.log 2>&1 \
		|| { tail -5 $(REL24_FLOW)/logs/8_gds.log; exit 1; }

# the whole sign-off, then the grade's block checks and the pins against 2.0's, the regional clocks with
# 2.1's rule on the RTL and the routed netlist, the region report and the path classes, on the
# slew-repaired layout and sign-off's parasitics of it. Utilization is judged at placement. The pins are held to
# 2.0's closing-ECO layout, which make signoff builds before 2.4.
REL24_SIGNOFF_OUT ?= build/signoff/dugong_tae_1125_rel24
REL24_FINAL_DB = $(REL24_FLOW)/8_slew.odb
REL24_CHECKS = DESIGN_JSON=$(REL24_SRC)/design.json CHECK_RTL="$(REL24_RTL)" SDC_FUNC=$(GRADE_SDC_FUNC) \
	SCAN_DESIGN=$(REL24_FINAL_DB) SCAN_REPORT=$(REL24_FLOW)/reports/3_1_scan_chains.rpt \
	GATING_DESIGN=$(REL24_FINAL_DB) VT_DEF=$(REL24_FLOW)/slew_final.def UTILIZATION_DEF=$(REL24_FLOW)/3_3_place_dp.def \
	CLOCK_TREE_DESIGN=$(REL24_FINAL_DB) CLOCK_TREE_SPEF=$(REL24_SIGNOFF_OUT)/parasitics/SS.spef \
	IDLE_POWER_DESIGN=$(REL24_FINAL_DB) IDLE_POWER_SPEF=$(REL24_SIGNOFF_OUT)/parasitics/SS.spef \
	WORKLOAD_PLUSARGS=+period_ns=0.889 PINS_REFERENCE=$(GRADE_FLOW)/eco_final.def PINS_DEF=$(REL24_FLOW)/slew_final.def \
	CHECKS_BUILD=build/checks_rel24
REL24_CLOCKS = REGION_CLOCKS_SOURCE=$(REL24_SRC) REGION_CLOCKS_RELEASE=2.1
REL24_REGIONS = REGION_REPORT=build/report_rel24 REGION_DESIGN=$(REL24_FINAL_DB) SDC_FUNC=$(GRADE_SDC_FUNC) \
	REGION_SPEF_SS=$(REL24_SIGNOFF_OUT)/parasitics/SS.spef REGION_SPEF_FF=$(REL24_SIGNOFF_OUT)/parasitics/FF.spef \
	REGION_IDLE_SAIF=build/checks_rel24/idle_power/$(IDLE_WINDOW).saif \
	REGION_BUSY_SAIF=build/checks_rel24/idle_power/$(BUSY_WINDOW).saif

.PHONY: rel24-signoff rel24-checks rel24-routed-equivalence rel24-spares rel24-picture

rel24-signoff: $(REL24_SRC)/.patched
	$(MAKE) rel24-slew
	status=0; \
	signoff run $(REL24_CONFIG) $(SIGNOFF_FLAGS) --out $(REL24_SIGNOFF_OUT) || status=1; \
	$(MAKE) rel24-checks || status=1; \
	exit $$status

rel24-checks: $(REL24_SRC)/.patched
	status=0; \
	$(MAKE) checks pins $(REL24_CHECKS) || status=1; \
	$(MAKE) region_clocks $(REL24_CLOCKS) CHECKS_BUILD=build/checks_rel24/rtl || status=1; \
	$(MAKE) region_clocks $(REL24_CLOCKS) REGION_CLOCKS_DESIGN=$(REL24_FLOW)/slew_final.v \
		CHECKS_BUILD=build/checks_rel24/routed || status=1; \
	$(MAKE) region-report $(REL24_REGIONS) || status=1; \
	$(MAKE) path-classes SDC_FUNC=$(GRADE_SDC_FUNC) PATHS_DB=$(REL24_FINAL_DB) PATHS_SIGNOFF=$(REL24_SIGNOFF_OUT) \
		PATHS_BUILD=build/paths_rel24 || status=1; \
	exit $$status

# the netlist of the layout that sign-off takes against the 2.4 RTL, with the hints of its own synthesis
rel24-routed-equivalence: $(REL24_SRC)/.patched
	$(REL24_MAKE) equivalence EQUIV_BUILD=$(REL24)/routed_equivalence EQUIV_NETLIST_IN=$(REL24_FLOW)/slew_final.v

rel24-spares: report/spares.py
	python3 report/spares.py $(REL24_FLOW)/slew_final.def runs/rel24_spares.csv

rel24-picture:
	PICTURE_DEF=$(REL24_FLOW)/slew_final.def PICTURE_PNG=runs/rel24.png PICTURE_RESOLUTION=0.3 $(PICTURE_RUN) \
		flow/picture.tcl > $(REL24_FLOW)/logs/layout_picture.log 2>&1

# Closed loops around the block: the two readers' channel, the equalizer and the detector driven by the
# coefficients that the block applies, 280 sectors from reset (model/gen_loop.py). Each model's loop must
# hold or drift as given, its run() must match the loop at every strobe, and the RTL must give the model's
# coefficients at every strobe: 2.4's RTL on 2.4's loops, 2.3's RTL on 2.3's loop, and 2.3's RTL must not
# follow 2.4's loop with CTRL 0x3. The loops with 12 taps run in the model only, since the bench has 10.
REL24_LOOP := $(REL24)/loop
REL24_LOOP_CASES = loop24_c3:$(REL24_SRC):3:10:hold loop24_c1:$(REL24_SRC):1:10:hold \
	loop24_c2:$(REL24_SRC):2:10:hold loop23_c3:$(ECO5_SRC):3:10:drift loop24_c3_t12:$(REL24_SRC):3:12:hold \
	loop23_c3_t12:$(ECO5_SRC):3:12:drift
REL24_LOOP_REPLAYS = loop24_c3:$(REL24_SRC):passed loop24_c1:$(REL24_SRC):passed loop24_c2:$(REL24_SRC):passed \
	loop23_c3:$(ECO5_SRC):passed loop24_c3:$(ECO5_SRC):FAILED
REL24_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REL24_SRC)/design.json"))["bench"]["files"]))' 2>/dev/null)

.PHONY: rel24-loop rel24-faults-23

rel24-loop: $(REL24_SRC)/.patched $(ECO5_SRC)/.patched
	rm -rf $(REL24_LOOP)
	mkdir -p $(REL24_LOOP)
	status=0; \
	for entry in $(REL24_LOOP_CASES); do \
		IFS=: read name source ctrl taps expect <<< "$$entry"; \
		python3 $(REL24_SRC)/model/gen_loop.py --model $$source/model --ctrl $$ctrl --taps $$taps --seed 1 \
			--expect $$expect --name $$name --out $(REL24_LOOP) > $(REL24_LOOP)/$$name.gen 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for entry in $(REL24_LOOP_CASES); do \
		name=$${entry%%:*}; echo "$$name: $$(grep '^error rate over ten' $(REL24_LOOP)/$$name.gen)"; \
		grep -q '^run() matches the loop' $(REL24_LOOP)/$$name.gen || { echo "$$name: see $(REL24_LOOP)/$$name.gen"; status=1; }; \
	done; \
	for entry in $(REL24_LOOP_REPLAYS); do \
		IFS=: read name source verdict <<< "$$entry"; \
		log=$(REL24_LOOP)/$$name.$$(basename $$(dirname $$source)).log; \
		$(SIM_RUN) tb_dugong_tae $$(python3 -c "import json; print(' '.join(json.load(open('$$source/design.json'))['files']))") \
			sim/cells/*.sv sim/macros/*.sv $(REL24_BENCH_FILES) +test=workload +case=$(REL24_LOOP)/$$name > $$log 2>&1; \
		line=$$(grep "^case $(REL24_LOOP)/$$name: \(passed\|FAILED\)" $$log | tail -1); \
		echo "$$name on the RTL of $$source: $${line##*: }, $$verdict expected"; \
		case "$$line" in *": $$verdict"*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# the bench's tests of the first two mends on 2.3's RTL, which must fail
rel24-faults-23: $(REL24_SRC)/.patched $(ECO5_SRC)/.patched
	mkdir -p $(REL24)/faults_23
	status=0; \
	for test in reset_clear met_sectors; do \
		$(SIM_RUN) tb_dugong_tae $(ECO5_RTL) sim/cells/*.sv sim/macros/*.sv $(REL24_BENCH_FILES) +test=$$test \
			> $(REL24)/faults_23/$$test.log 2>&1; \
		line=$$(grep '^BENCH' $(REL24)/faults_23/$$test.log | tail -1); \
		echo "$$test on 2.3's RTL: $$line"; \
		case "$$line" in "BENCH FAIL"*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status
