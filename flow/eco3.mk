# ECO 3 on the 1.125 GHz grade, in metal only: a sector end that waits opens the update's clock (review row
# G11). The patches in eco/eco3/ go on top of ECO 2's patched copy and make build/eco3/src, the 2.1 sources.
ECO3 := build/eco3
ECO3_SRC := $(ECO3)/src
ECO3_FLOW := $(ECO3)/flow
ECO3_PATCHES := $(sort $(wildcard eco/eco3/*.patch))
ECO3_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO3_SRC)/design.json"))["files"]))' 2>/dev/null)

.PHONY: eco3-src eco3-synth eco3-bench eco3-model-test

eco3-src: $(ECO3_SRC)/.patched

$(ECO3_SRC)/.patched: $(ECO3_PATCHES) $(ECO2_SRC)/.patched
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r $(addprefix $(ECO2_SRC)/,$(ECO1_COPIED)) $(ECO3_SRC)/
	find $(ECO3_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for p in $(ECO3_PATCHES); do patch -d $(ECO3_SRC) -p1 --no-backup-if-mismatch < $$p || exit 1; done
	touch $@

# synthesis of the 2.1 RTL with the grade's script, settings and constraints: the netlist that the ECO's
# layout is proved against
eco3-synth: $(ECO3_FLOW)/1_synth.v

$(ECO3_FLOW)/1_synth.v: eco/eco1/rtl.patch eco/eco2/rtl.patch eco/eco3/rtl.patch $(RTL_FILES) $(GRADE_SDC_FUNC) tools/synth.tcl \
		| $(ECO3_SRC)/.patched
	mkdir -p $(ECO3_FLOW)/reports $(ECO3_FLOW)/logs
	RTL_FILES="$(ECO3_RTL)" FLOW_REPORTS=$(ECO3_FLOW)/reports SYNTH_STAGES=$(ECO3_FLOW)/1_synth_stages \
		SYNTH_SDC=$(GRADE_SDC_FUNC) SYNTH_NETLIST=$@ $(SYNTH_RUN) 2>&1 | tee $(ECO3_FLOW)/logs/1_synth.log; \
		test $${PIPESTATUS[0]} -eq 0

# the 2.1 sources, bench, coverage and mutants
ECO3_CONFIG = signoff/dugong_tae_1125_eco3.toml
ECO3_BENCH ?= build/signoff_bench_eco3

eco3-bench: $(ECO3_SRC)/.patched
	signoff run $(ECO3_CONFIG) --only lock,design,bench,coverage,mutants --out $(ECO3_BENCH)

eco3-model-test: $(ECO3_SRC)/.patched
	cd $(ECO3_SRC) && python3 -m pytest -q -p no:cacheprovider model

# the spare plan's timing: the change on 2.0's closing-ECO database, with sign-off's parasitics of 2.0 and
# the difference of two placement estimates for the changed nets
ECO3_BASE_DB = $(GRADE_FLOW)/7_eco.odb
ECO3_BASE_DEF = $(GRADE_FLOW)/eco_final.def
ECO3_SPEF = ECO_SPEF_SS=$(GRADE_SIGNOFF_OUT)/parasitics/SS.spef ECO_SPEF_FF=$(GRADE_SIGNOFF_OUT)/parasitics/FF.spef

.PHONY: eco3-plan

eco3-plan: $(ECO3_FLOW)/plan.txt

$(ECO3_FLOW)/plan.txt: $(ECO3_BASE_DB) flow/eco3_plan.tcl flow/eco3_edits.tcl flow/corners.tcl $(GRADE_SDC_FUNC) $(SDC_SHIFT) \
		$(GRADE_SIGNOFF_OUT)/parasitics/SS.spef $(GRADE_SIGNOFF_OUT)/parasitics/FF.spef
	mkdir -p $(ECO3_FLOW)/logs
	rm -f $(ECO3_FLOW)/logs/plan.log
	ECO_DB_IN=$(ECO3_BASE_DB) ECO3_EDITS=flow/eco3_edits.tcl ECO3_PLAN_OUT=$@.part $(ECO3_SPEF) SDC_FUNC=$(GRADE_SDC_FUNC) \
		$(PNR_RUN) -log $(ECO3_FLOW)/logs/plan.log flow/eco3_plan.tcl
	mv $@.part $@

# The ECO in metal only: the spare and the enable's inverter are rewired on the closing-ECO database, the
# changed nets are routed on M2 and M3 in a scratch session that holds every other net's wires, and their
# wiring is spliced into the patched DEF. No cell is added, moved or resized.
export ECO3_LAYERS ?= M2-M3
export ECO3_WINDOW ?= 10

.PHONY: eco3 eco3-equivalence

eco3: $(ECO3_FLOW)/final.gds

$(ECO3_FLOW)/patched.def: $(ECO3_BASE_DB) flow/eco3.tcl flow/eco3_edits.tcl
	mkdir -p $(ECO3_FLOW)/logs $(ECO3_FLOW)/reports
	rm -f $(ECO3_FLOW)/logs/1_patch.log
	ECO_DB_IN=$(ECO3_BASE_DB) ECO3_OUT=$(ECO3_FLOW) $(PNR_RUN) -log $(ECO3_FLOW)/logs/1_patch.log flow/eco3.tcl

$(ECO3_FLOW)/routed_changed.def: $(ECO3_FLOW)/patched.def flow/eco3_route.tcl
	rm -f $(ECO3_FLOW)/logs/2_route.log
	ECO3_OUT=$(ECO3_FLOW) $(PNR_RUN) -log $(ECO3_FLOW)/logs/2_route.log flow/eco3_route.tcl
	test ! -s $(ECO3_FLOW)/route_drc.rpt || { echo "eco3: the router left violations"; exit 1; }

$(ECO3_FLOW)/spliced.def: $(ECO3_FLOW)/routed_changed.def flow/eco3_splice.py
	python3 flow/eco3_splice.py $(ECO3_FLOW)/patched.def $< $(ECO3_FLOW)/changed.txt $@ $(lastword $(subst -, ,$(ECO3_LAYERS)))

$(ECO3_FLOW)/final.odb: $(ECO3_FLOW)/spliced.def flow/eco3_final.tcl flow/corners.tcl $(GRADE_SDC_FUNC) $(SDC_SHIFT)
	rm -f $(ECO3_FLOW)/logs/3_final.log
	ECO3_OUT=$(ECO3_FLOW) FLOW_REPORTS=$(ECO3_FLOW)/reports SDC_FUNC=$(GRADE_SDC_FUNC) \
		$(PNR_RUN) -log $(ECO3_FLOW)/logs/3_final.log flow/eco3_final.tcl

$(ECO3_FLOW)/final.gds: $(ECO3_FLOW)/final.odb flow/gds_merge.py
	$(GDS_MERGE) -rd def_file=$(ECO3_FLOW)/final.def -rd gds_file=$@ > $(ECO3_FLOW)/logs/gds.log 2>&1 \
		|| { tail -5 $(ECO3_FLOW)/logs/gds.log; exit 1; }

# the ECO's netlist against the 2.1 RTL, in the functional mode
eco3-equivalence: $(ECO3_FLOW)/final.odb tools/eqcheck.sh tools/eqcheck_netlist.tcl
	EQUIV_BUILD=$(ECO3)/equivalence FLOW_BUILD=$(ECO3_FLOW) EQUIV_NETLIST_IN=$(ECO3_FLOW)/final.v \
		RTL_FILES="$(ECO3_RTL)" bash tools/eqcheck.sh

# the ECO's sign-off, then the grade's block checks, the pins against 2.0's, the regional clocks with 2.1's
# rule on the RTL and the routed netlist, the region report and the path classes, on the ECO's layout and
# sign-off's parasitics of it. Utilization is judged at placement, which the ECO keeps.
ECO3_SIGNOFF_OUT ?= build/signoff/dugong_tae_1125_eco3
ECO3_FINAL_DB = $(ECO3_FLOW)/final.odb
ECO3_CHECKS = DESIGN_JSON=$(ECO3_SRC)/design.json CHECK_RTL="$(ECO3_RTL)" SDC_FUNC=$(GRADE_SDC_FUNC) \
	SCAN_DESIGN=$(ECO3_FINAL_DB) SCAN_REPORT=$(GRADE_FLOW)/reports/3_1_scan_chains.rpt GATING_DESIGN=$(ECO3_FINAL_DB) \
	VT_DEF=$(ECO3_FLOW)/final.def UTILIZATION_DEF=$(GRADE_FLOW)/3_3_place_dp.def CLOCK_TREE_DESIGN=$(ECO3_FINAL_DB) \
	CLOCK_TREE_SPEF=$(ECO3_SIGNOFF_OUT)/parasitics/SS.spef IDLE_POWER_DESIGN=$(ECO3_FINAL_DB) \
	IDLE_POWER_SPEF=$(ECO3_SIGNOFF_OUT)/parasitics/SS.spef WORKLOAD_PLUSARGS=+period_ns=0.889 \
	PINS_REFERENCE=$(ECO3_BASE_DEF) PINS_DEF=$(ECO3_FLOW)/final.def CHECKS_BUILD=build/checks_eco3
ECO3_REGIONS = REGION_REPORT=build/report_eco3 REGION_DESIGN=$(ECO3_FINAL_DB) SDC_FUNC=$(GRADE_SDC_FUNC) \
	REGION_SPEF_SS=$(ECO3_SIGNOFF_OUT)/parasitics/SS.spef REGION_SPEF_FF=$(ECO3_SIGNOFF_OUT)/parasitics/FF.spef \
	REGION_IDLE_SAIF=build/checks_eco3/idle_power/$(IDLE_WINDOW).saif \
	REGION_BUSY_SAIF=build/checks_eco3/idle_power/$(BUSY_WINDOW).saif
ECO3_CLOCKS = REGION_CLOCKS_SOURCE=$(ECO3_SRC) REGION_CLOCKS_RELEASE=2.1

.PHONY: eco3-signoff eco3-checks

eco3-signoff: $(ECO3_FLOW)/final.gds $(ECO3_FLOW)/1_synth.v
	status=0; \
	signoff run $(ECO3_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO3_SIGNOFF_OUT) || status=1; \
	$(MAKE) eco3-checks || status=1; \
	exit $$status

eco3-checks: $(ECO3_SRC)/.patched
	status=0; \
	$(MAKE) checks pins $(ECO3_CHECKS) || status=1; \
	$(MAKE) region_clocks $(ECO3_CLOCKS) CHECKS_BUILD=build/checks_eco3/rtl || status=1; \
	$(MAKE) region_clocks $(ECO3_CLOCKS) REGION_CLOCKS_DESIGN=$(ECO3_FLOW)/final.v CHECKS_BUILD=build/checks_eco3/routed \
		|| status=1; \
	$(MAKE) region-report $(ECO3_REGIONS) || status=1; \
	$(MAKE) path-classes SDC_FUNC=$(GRADE_SDC_FUNC) PATHS_DB=$(ECO3_FINAL_DB) PATHS_SIGNOFF=$(ECO3_SIGNOFF_OUT) \
		PATHS_BUILD=build/paths_eco3 || status=1; \
	exit $$status

# the spare table, each spare marked used or free, and the picture of the change
.PHONY: eco3-spares eco3-picture

eco3-spares: report/spares.py
	python3 report/spares.py $(ECO3_FLOW)/final.def runs/eco3_spares.csv

eco3-picture: $(ECO3_FLOW)/final.odb report/eco3_picture.tcl
	PICTURE_DEF=$(ECO3_FLOW)/final.def PICTURE_PNG=runs/eco3.png PICTURE_NETS=$(ECO3_FLOW)/changed.txt \
		PICTURE_CELLS=spare_control_ao22x1_0 PICTURE_RESOLUTION=0.03 \
		$(PICTURE_RUN) report/eco3_picture.tcl > $(ECO3_FLOW)/logs/eco3_picture.log 2>&1

# the new path on its own, on sign-off's parasitics of the ECO's layout
.PHONY: eco3-path

eco3-path: $(ECO3_FINAL_DB) report/eco3_path.tcl
	PATH_DB=$(ECO3_FINAL_DB) PATH_SPEF_SS=$(ECO3_SIGNOFF_OUT)/parasitics/SS.spef PATH_SPEF_FF=$(ECO3_SIGNOFF_OUT)/parasitics/FF.spef \
		PATH_OUT=$(ECO3_FLOW)/new_path.txt SDC_FUNC=$(GRADE_SDC_FUNC) \
		$(PNR_RUN) -log $(ECO3_FLOW)/logs/new_path.log report/eco3_path.tcl > /dev/null
	cat $(ECO3_FLOW)/new_path.txt

# 2.1's close sweep on 2.0's RTL, which must fail: the log counts the failing cases by class and by sector
# end. The regional clocks of 2.0's design with 2.1's rule and the waiting test must fail as well, on the RTL
# or, with ECO3_DESIGN_20 set to it, on a netlist.
ECO3_SWEEP_20 ?= build/eco3/sweep_20
ECO3_CLOCKS_20 ?= build/checks_eco3_20
ECO3_DESIGN_20 ?= $(ECO2_RTL)
ECO3_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO3_SRC)/design.json"))["bench"]["files"]))' 2>/dev/null)

.PHONY: eco3-sweep-20 eco3-clocks-20

eco3-sweep-20: $(ECO3_SRC)/.patched
	mkdir -p $(ECO3_SWEEP_20)
	$(SIM_RUN) tb_dugong_tae $(ECO2_RTL) sim/cells/*.sv sim/macros/*.sv $(ECO3_BENCH_FILES) +test=sweep +sweep_all \
		> $(ECO3_SWEEP_20)/sweep.log 2>&1; \
	grep '^sweep' $(ECO3_SWEEP_20)/sweep.log; \
	failed=$$(sed -n 's/^sweep: [0-9]* cases, \([0-9]*\) failed$$/\1/p' $(ECO3_SWEEP_20)/sweep.log); \
	if grep -q '^BENCH FAIL' $(ECO3_SWEEP_20)/sweep.log && [ "$${failed:-0}" -gt 0 ]; then \
		echo "eco3-sweep-20: $$failed cases fail on 2.0's RTL, as expected"; \
	else \
		echo "eco3-sweep-20: the sweep did not fail on 2.0's RTL, see $(ECO3_SWEEP_20)/sweep.log"; exit 1; \
	fi

eco3-clocks-20: $(ECO3_SRC)/.patched
	mkdir -p $(ECO3_CLOCKS_20)
	$(MAKE) --no-print-directory region_clocks REGION_CLOCKS_SOURCE=$(ECO2_SRC) REGION_CLOCKS_RELEASE=2.1 \
		REGION_CLOCKS_TESTS=waiting REGION_CLOCKS_BENCH="$(ECO3_BENCH_FILES)" REGION_CLOCKS_DESIGN="$(ECO3_DESIGN_20)" \
		CHECKS_BUILD=$(ECO3_CLOCKS_20) > $(ECO3_CLOCKS_20)/make.log 2>&1; \
	status=$$?; grep '^region_clocks:' $(ECO3_CLOCKS_20)/make.log; \
	if [ $$status -ne 0 ] && grep -q '^region_clocks: FAILED' $(ECO3_CLOCKS_20)/make.log; then \
		echo "eco3-clocks-20: 2.0's design fails 2.1's rule, as expected"; \
	else \
		echo "eco3-clocks-20: 2.0's design did not fail 2.1's rule, see $(ECO3_CLOCKS_20)/make.log"; exit 1; \
	fi
