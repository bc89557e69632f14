# Release 2.5: the 1.125 GHz grade's flow run anew on the 2.5 sources, in 2.0's outline and with its pins
# and settings. The patches in eco/rel25/ go on top of 2.4's patched copy and make build/rel25/src, and the
# model writes every test case of that copy, among them the settings test's closed loop at THR_GRAD 1200.
REL25 := build/rel25
REL25_SRC := $(REL25)/src
REL25_FLOW := $(REL25)/flow
REL25_PATCHES := $(sort $(wildcard eco/rel25/*.patch))
REL25_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REL25_SRC)/design.json"))["files"]))' 2>/dev/null)
REL25_CASES = $(REL25_SRC)/tests/cases

.PHONY: rel25-src rel25-bench rel25-model-test

rel25-src: $(REL25_SRC)/.patched

$(REL25_SRC)/.patched: $(REL25_PATCHES) $(REL24_SRC)/.patched
	rm -rf $(REL25_SRC)
	mkdir -p $(REL25_SRC)
	cp -r $(addprefix $(REL24_SRC)/,$(ECO1_COPIED)) $(REL25_SRC)/
	find $(REL25_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for p in $(REL25_PATCHES); do patch -d $(REL25_SRC) -p1 --no-backup-if-mismatch < $$p || exit 1; done
	mkdir -p $(REL25_CASES)
	cd $(REL25_SRC) && python3 model/gen_cases.py --cases tests/cases > /dev/null
	cd $(REL25_SRC) && python3 model/gen_sweep.py --cases tests/cases --jobs $(THREADS) > /dev/null
	cd $(REL25_SRC) && python3 model/gen_history.py --cases tests/cases --jobs $(THREADS) > /dev/null
	cd $(REL25_SRC) && python3 model/gen_collisions.py --cases tests/cases > /dev/null
	cd $(REL25_SRC) && python3 model/gen_loop.py --ctrl 3 --taps 10 --seed 1 --sectors 12 --thr-grad 1200 \
		--out tests/cases --name loop_thr > /dev/null
	touch $@

REL25_CONFIG = signoff/dugong_tae_1125_rel25.toml
REL25_BENCH ?= build/signoff_bench_rel25

rel25-bench: $(REL25_SRC)/.patched
	signoff run $(REL25_CONFIG) --only lock,design,bench,coverage,mutants --out $(REL25_BENCH)

rel25-model-test: $(REL25_SRC)/.patched
	cd $(REL25_SRC) && python3 -m pytest -q -p no:cacheprovider model

# the grade's stages, settings and constraints on the 2.5 sources
REL25_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(REL25_FLOW) FLOW_REPORTS=$(REL25_FLOW)/reports \
	FLOW_LOGS=$(REL25_FLOW)/logs DESIGN_JSON=$(REL25_SRC)/design.json SDC_FUNC=$(GRADE_SDC_FUNC) \
	EQUIV_BUILD=$(REL25)/equivalence EQUIV_NETLIST_IN=$(REL25_FLOW)/3_2_place_gp.v $(GRADE_SETTINGS)

.PHONY: rel25-synth rel25-place rel25-route rel25 rel25-ci-flow rel25-equivalence rel25-early

rel25-synth: $(REL25_SRC)/.patched
	$(REL25_MAKE) synth

rel25-place: $(REL25_SRC)/.patched
	$(REL25_MAKE) place

rel25-route: $(REL25_SRC)/.patched
	$(REL25_MAKE) route

rel25: $(REL25_SRC)/.patched
	$(REL25_MAKE) finish

# the flow through global placement with its checks, the proof of that netlist and the early sign-off
rel25-ci-flow: $(REL25_SRC)/.patched
	$(REL25_MAKE) ci-flow

rel25-equivalence: $(REL25_SRC)/.patched
	$(REL25_MAKE) equivalence

rel25-early: $(REL25_SRC)/.patched
	$(REL25_MAKE) early SIGNOFF_CONFIG=$(REL25_CONFIG) SIGNOFF_EARLY=build/signoff_early_rel25

# The closing ECO as the grade's: sign-off's parasitics of the routed layout, the flavours of the detector
# inputs' delay cells, then the hold chains of the equalizer and sector inputs and the last repairs.
REL25_ROUTED_SIGNOFF ?= build/signoff/dugong_tae_1125_rel25_routed
REL25_ECO_SPEF = ECO_SPEF_SS=$(REL25_ROUTED_SIGNOFF)/parasitics/SS.spef ECO_SPEF_FF=$(REL25_ROUTED_SIGNOFF)/parasitics/FF.spef

.PHONY: rel25-routed-parasitics rel25-eco rel25-slew

rel25-routed-parasitics: $(REL25_SRC)/.patched
	$(REL25_MAKE) finish
	[ $(REL25_ROUTED_SIGNOFF)/parasitics/FF.spef -nt $(REL25_FLOW)/final.def ] || \
		signoff run $(REL25_CONFIG) -D layout=$(REL25_FLOW)/final --only parasitics --out $(REL25_ROUTED_SIGNOFF)

$(REL25_FLOW)/ports.tcl: $(REL25_FLOW)/6_final.odb flow/eco_ports.tcl flow/corners.tcl $(GRADE_SDC_FUNC) $(SDC_SHIFT) \
		$(REL25_ROUTED_SIGNOFF)/parasitics/SS.spef $(REL25_ROUTED_SIGNOFF)/parasitics/FF.spef
	rm -f $(REL25_FLOW)/logs/ports.log
	ECO_DB_IN=$(REL25_FLOW)/6_final.odb ECO_PORTS_OUT=$@.part ECO_PORTS_TABLE=$(REL25_FLOW)/ports.txt $(REL25_ECO_SPEF) \
		SDC_FUNC=$(GRADE_SDC_FUNC) ECO_PORT_HOLD_INPUTS= ECO_PORT_HOLD_TARGET=10 ECO_PORT_SETUP_FLOOR=3 \
		$(PNR_RUN) -log $(REL25_FLOW)/logs/ports.log flow/eco_ports.tcl
	mv $@.part $@

rel25-eco: rel25-routed-parasitics
	$(MAKE) $(REL25_FLOW)/ports.tcl
	$(REL25_MAKE) eco $(REL25_ECO_SPEF) ECO_PORTS_TCL=$(REL25_FLOW)/ports.tcl ECO_CHAIN_PORTS="eq_* sec_*" \
		ECO_CHAIN_HOLD=6 ECO_CHAIN_SETUP=3

# Slew repairs on the closing ECO's layout: sign-off's extraction and electrical check of that layout, whose
# failure lists the pins over the limit, then each of their drivers a drive strength up. The layout that
# sign-off takes is slew_final.
REL25_ECO_SIGNOFF ?= build/signoff/dugong_tae_1125_rel25_eco
REL25_SLEW_REPORTS = $(foreach mode,func shift,$(REL25_ECO_SIGNOFF)/timing/$(mode)/SS/max_slew.rpt)

rel25-slew: rel25-eco
	[ $(REL25_ECO_SIGNOFF)/parasitics/FF.spef -nt $(REL25_FLOW)/eco_final.def ] || \
		signoff run $(REL25_CONFIG) -D layout=$(REL25_FLOW)/eco_final --only parasitics,electrical \
		--out $(REL25_ECO_SIGNOFF) || true
	for report in $(REL25_SLEW_REPORTS); do test -f $$report || { echo "rel25-slew: no $$report"; exit 1; }; done
	$(MAKE) $(REL25_FLOW)/slew_final.gds

$(REL25_FLOW)/8_slew.odb: $(REL25_FLOW)/7_eco.odb flow/eco_slew.tcl flow/corners.tcl $(GRADE_SDC_FUNC) $(SDC_SHIFT) \
		$(REL25_ECO_SIGNOFF)/parasitics/SS.spef $(REL25_ECO_SIGNOFF)/parasitics/FF.spef $(REL25_SLEW_REPORTS)
	rm -f $(REL25_FLOW)/logs/8_slew.log
	FLOW_BUILD=$(REL25_FLOW) FLOW_REPORTS=$(REL25_FLOW)/reports SDC_FUNC=$(GRADE_SDC_FUNC) \
		ECO_SPEF_SS=$(REL25_ECO_SIGNOFF)/parasitics/SS.spef ECO_SPEF_FF=$(REL25_ECO_SIGNOFF)/parasitics/FF.spef \
		ECO_SLEW_REPORTS="$(REL25_SLEW_REPORTS)" \
		$(PNR_RUN) -log $(REL25_FLOW)/logs/8_slew.log flow/eco_slew.tcl > /dev/null \
		|| { tail -3 $(REL25_FLOW)/logs/8_slew.log; exit 1; }
	test ! -s $(REL25_FLOW)/reports/8_slew_drc.rpt || { echo "rel25-slew: the router left violations"; exit 1; }

$(REL25_FLOW)/slew_final.gds: $(REL25_FLOW)/8_slew.odb flow/gds_merge.py
	$(GDS_MERGE) -rd def_file=$(REL25_FLOW)/slew_final.def -rd gds_file=$@ > $(REL25_FLOW)/logs/8_gds.log 2>&1 \
		|| { tail -5 $(REL25_FLOW)/logs/8_gds.log; exit 1; }

# the whole sign-off, then the grade's block checks and the pins against 2.0's, the regional clocks with
# 2.1's rule on the RTL and the routed netlist, the region report and the path classes, on the
# slew-repaired layout and sign-off's parasitics of it. Utilization is judged at placement. The pins are held to
# 2.0's closing-ECO layout, which make signoff builds before 2.5.
REL25_SIGNOFF_OUT ?= build/signoff/dugong_tae_1125_rel25
REL25_FINAL_DB = $(REL25_FLOW)/8_slew.odb
REL25_CHECKS = DESIGN_JSON=$(REL25_SRC)/design.json CHECK_RTL="$(REL25_RTL)" SDC_FUNC=$(GRADE_SDC_FUNC) \
	SCAN_DESIGN=$(REL25_FINAL_DB) SCAN_REPORT=$(REL25_FLOW)/reports/3_1_scan_chains.rpt \
	GATING_DESIGN=$(REL25_FINAL_DB) VT_DEF=$(REL25_FLOW)/slew_final.def UTILIZATION_DEF=$(REL25_FLOW)/3_3_place_dp.def \
	CLOCK_TREE_DESIGN=$(REL25_FINAL_DB) CLOCK_TREE_SPEF=$(REL25_SIGNOFF_OUT)/parasitics/SS.spef \
	IDLE_POWER_DESIGN=$(REL25_FINAL_DB) IDLE_POWER_SPEF=$(REL25_SIGNOFF_OUT)/parasitics/SS.spef \
	WORKLOAD_PLUSARGS=+period_ns=0.889 PINS_REFERENCE=$(GRADE_FLOW)/eco_final.def PINS_DEF=$(REL25_FLOW)/slew_final.def \
	CHECKS_BUILD=build/checks_rel25
REL25_CLOCKS = REGION_CLOCKS_SOURCE=$(REL25_SRC) REGION_CLOCKS_RELEASE=2.1
REL25_REGIONS = REGION_REPORT=build/report_rel25 REGION_DESIGN=$(REL25_FINAL_DB) SDC_FUNC=$(GRADE_SDC_FUNC) \
	REGION_SPEF_SS=$(REL25_SIGNOFF_OUT)/parasitics/SS.spef REGION_SPEF_FF=$(REL25_SIGNOFF_OUT)/parasitics/FF.spef \
	REGION_IDLE_SAIF=build/checks_rel25/idle_power/$(IDLE_WINDOW).saif \
	REGION_BUSY_SAIF=build/checks_rel25/idle_power/$(BUSY_WINDOW).saif

.PHONY: rel25-signoff rel25-checks rel25-routed-equivalence rel25-spares rel25-picture

rel25-signoff: $(REL25_SRC)/.patched
	$(MAKE) rel25-slew
	status=0; \
	signoff run $(REL25_CONFIG) $(SIGNOFF_FLAGS) --out $(REL25_SIGNOFF_OUT) || status=1; \
	$(MAKE) rel25-checks || status=1; \
	exit $$status

rel25-checks: $(REL25_SRC)/.patched
	status=0; \
	$(MAKE) checks pins $(REL25_CHECKS) || status=1; \
	$(MAKE) region_clocks $(REL25_CLOCKS) CHECKS_BUILD=build/checks_rel25/rtl || status=1; \
	$(MAKE) region_clocks $(REL25_CLOCKS) REGION_CLOCKS_DESIGN=$(REL25_FLOW)/slew_final.v \
		CHECKS_BUILD=build/checks_rel25/routed || status=1; \
	$(MAKE) region-report $(REL25_REGIONS) || status=1; \
	$(MAKE) path-classes SDC_FUNC=$(GRADE_SDC_FUNC) PATHS_DB=$(REL25_FINAL_DB) PATHS_SIGNOFF=$(REL25_SIGNOFF_OUT) \
		PATHS_BUILD=build/paths_rel25 || status=1; \
	exit $$status

# the netlist of the layout that sign-off takes against the 2.5 RTL, with the hints of its own synthesis
rel25-routed-equivalence: $(REL25_SRC)/.patched
	$(REL25_MAKE) equivalence EQUIV_BUILD=$(REL25)/routed_equivalence EQUIV_NETLIST_IN=$(REL25_FLOW)/slew_final.v

rel25-spares: report/spares.py
	python3 report/spares.py $(REL25_FLOW)/slew_final.def runs/rel25_spares.csv

rel25-picture:
	PICTURE_DEF=$(REL25_FLOW)/slew_final.def PICTURE_PNG=runs/rel25.png PICTURE_RESOLUTION=0.3 $(PICTURE_RUN) \
		flow/picture.tcl > $(REL25_FLOW)/logs/layout_picture.log 2>&1

# Closed loops around the block: the two readers' channel, the equalizer and the detector driven by the
# coefficients that the block applies, 280 sectors from reset (model/gen_loop.py). Each entry is name,
# source, CTRL, taps, THR_GRAD, TGT_MAIN, seed and whether the model's loop must hold or drift, and run()
# must match the loop at every strobe. 2.5 holds with CTRL 0x3 from THR_GRAD 600 to 2047 on two seeds at
# 10 taps and one at 12, CTRL 0x1 and 0x2 alone hold at 1200 and 2047, and 2.4 drifts at 1200.
REL25_LOOP := $(REL25)/loop
REL25_LOOP_CASES = \
	loop25_600:$(REL25_SRC):3:10:600:40:1:hold loop25_855:$(REL25_SRC):3:10:855:38:1:hold \
	loop25_1200:$(REL25_SRC):3:10:1200:40:1:hold loop25_2047:$(REL25_SRC):3:10:2047:40:1:hold \
	loop25_855_s3:$(REL25_SRC):3:10:855:38:3:hold loop25_1200_s3:$(REL25_SRC):3:10:1200:40:3:hold \
	loop25_2047_s3:$(REL25_SRC):3:10:2047:40:3:hold loop25_1200_t12:$(REL25_SRC):3:12:1200:40:1:hold \
	loop25_2047_t12:$(REL25_SRC):3:12:2047:40:1:hold loop25_c1_1200:$(REL25_SRC):1:10:1200:40:1:hold \
	loop25_c2_2047:$(REL25_SRC):2:10:2047:40:1:hold loop24_1200:$(REL24_SRC):3:10:1200:40:1:drift
# The RTL must give the model's coefficients at every strobe of each replay: 2.5's RTL on 2.5's loops, at
# 12 taps too, 2.4's RTL on 2.4's drifting loop, and 2.4's RTL must not follow 2.5's loop at 1200.
REL25_LOOP_REPLAYS = loop25_600:$(REL25_SRC):10:passed loop25_855:$(REL25_SRC):10:passed \
	loop25_1200:$(REL25_SRC):10:passed loop25_2047:$(REL25_SRC):10:passed \
	loop25_1200_s3:$(REL25_SRC):10:passed loop25_2047_t12:$(REL25_SRC):12:passed \
	loop24_1200:$(REL24_SRC):10:passed loop25_1200:$(REL24_SRC):10:FAILED
REL25_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REL25_SRC)/design.json"))["bench"]["files"]))' 2>/dev/null)
REL25_LOOP_JOBS ?= $(THREADS)

.PHONY: rel25-loop rel25-faults-24

rel25-loop: $(REL25_SRC)/.patched $(REL24_SRC)/.patched
	rm -rf $(REL25_LOOP)
	mkdir -p $(REL25_LOOP)
	status=0; \
	for entry in $(REL25_LOOP_CASES); do \
		IFS=: read name source ctrl taps thr main seed expect <<< "$$entry"; \
		while [ $$(jobs -pr | wc -l) -ge $(REL25_LOOP_JOBS) ]; do sleep 1; done; \
		python3 $(REL25_SRC)/model/gen_loop.py --model $$source/model --ctrl $$ctrl --taps $$taps --thr-grad $$thr \
			--tgt-main $$main --seed $$seed --expect $$expect --name $$name --out $(REL25_LOOP) \
			> $(REL25_LOOP)/$$name.gen 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for entry in $(REL25_LOOP_CASES); do \
		name=$${entry%%:*}; echo "$$name: $$(grep '^error rate over ten' $(REL25_LOOP)/$$name.gen)"; \
		grep -q '^run() matches the loop' $(REL25_LOOP)/$$name.gen || { echo "$$name: see $(REL25_LOOP)/$$name.gen"; status=1; }; \
	done; \
	for entry in $(REL25_LOOP_REPLAYS); do \
		IFS=: read name source taps verdict <<< "$$entry"; \
		log=$(REL25_LOOP)/$$name.$$(basename $$(dirname $$source)).log; \
		while [ $$(jobs -pr | wc -l) -ge $(REL25_LOOP_JOBS) ]; do sleep 1; done; \
		$(SIM_RUN) tb_dugong_tae -D TB_EQ_TAPS=$$taps \
			$$(python3 -c "import json; print(' '.join(json.load(open('$$source/design.json'))['files']))") \
			sim/cells/*.sv sim/macros/*.sv $(REL25_BENCH_FILES) +test=workload +case=$(REL25_LOOP)/$$name > $$log 2>&1 & \
	done; \
	wait; \
	for entry in $(REL25_LOOP_REPLAYS); do \
		IFS=: read name source taps verdict <<< "$$entry"; \
		log=$(REL25_LOOP)/$$name.$$(basename $$(dirname $$source)).log; \
		line=$$(grep "^case $(REL25_LOOP)/$$name: \(passed\|FAILED\)" $$log | tail -1); \
		echo "$$name on the RTL of $$source: $${line##*: }, $$verdict expected"; \
		case "$$line" in *": $$verdict"*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# the bench's settings test, whose closed loop at THR_GRAD 1200 the 2.5 model wrote, on 2.4's RTL: it must fail
rel25-faults-24: $(REL25_SRC)/.patched $(REL24_SRC)/.patched
	mkdir -p $(REL25)/faults_24
	$(SIM_RUN) tb_dugong_tae $(REL24_RTL) sim/cells/*.sv sim/macros/*.sv $(REL25_BENCH_FILES) +test=settings \
		> $(REL25)/faults_24/settings.log 2>&1 || true
	line=$$(grep '^BENCH' $(REL25)/faults_24/settings.log | tail -1); \
	echo "settings on 2.4's RTL: $$line"; \
	grep '^case .*loop_thr: ' $(REL25)/faults_24/settings.log | tail -1; \
	case "$$line" in "BENCH FAIL"*) ;; *) exit 1 ;; esac
