# ECO 5 on the grade's 2.2 layout, in all layers: the gradient array's raw-sample history moves only with a
# step new to the array (review row G8). The patches in eco/eco5/ go on top of ECO 3's patched copy and make
# build/eco5/src, the 2.3 sources.
ECO5 := build/eco5
ECO5_SRC := $(ECO5)/src
ECO5_FLOW := $(ECO5)/flow
ECO5_PLAN := $(ECO5)/plan
ECO5_PATCHES := $(sort $(wildcard eco/eco5/*.patch))
ECO5_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO5_SRC)/design.json"))["files"]))' 2>/dev/null)

.PHONY: eco5-src eco5-synth eco5-bench eco5-model-test

eco5-src: $(ECO5_SRC)/.patched

$(ECO5_SRC)/.patched: $(ECO5_PATCHES) $(ECO3_SRC)/.patched
	rm -rf $(ECO5_SRC)
	mkdir -p $(ECO5_SRC)
	cp -r $(addprefix $(ECO3_SRC)/,$(ECO1_COPIED)) $(ECO5_SRC)/
	find $(ECO5_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for p in $(ECO5_PATCHES); do patch -d $(ECO5_SRC) -p1 --no-backup-if-mismatch < $$p || exit 1; done
	touch $@

# synthesis of the 2.3 RTL with the grade's script, settings and constraints
eco5-synth: $(ECO5_FLOW)/1_synth.v

$(ECO5_FLOW)/1_synth.v: eco/eco1/rtl.patch eco/eco2/rtl.patch eco/eco3/rtl.patch eco/eco5/rtl.patch $(RTL_FILES) \
		$(GRADE_SDC_FUNC) tools/synth.tcl | $(ECO5_SRC)/.patched
	mkdir -p $(ECO5_FLOW)/reports $(ECO5_FLOW)/logs
	RTL_FILES="$(ECO5_RTL)" FLOW_REPORTS=$(ECO5_FLOW)/reports SYNTH_STAGES=$(ECO5_FLOW)/1_synth_stages \
		SYNTH_SDC=$(GRADE_SDC_FUNC) SYNTH_NETLIST=$@ $(SYNTH_RUN) 2>&1 | tee $(ECO5_FLOW)/logs/1_synth.log; \
		test $${PIPESTATUS[0]} -eq 0

# the 2.3 sources, bench, coverage and mutants
ECO5_CONFIG = signoff/dugong_tae_1125_eco5.toml
ECO5_BENCH ?= build/signoff_bench_eco5

eco5-bench: $(ECO5_SRC)/.patched
	signoff run $(ECO5_CONFIG) --only lock,design,bench,coverage,mutants --out $(ECO5_BENCH)

eco5-model-test: $(ECO5_SRC)/.patched
	cd $(ECO5_SRC) && python3 -m pytest -q -p no:cacheprovider model

# 2.2's layout with sign-off's extraction of 2.0, 2.1 and 2.2 and the activity and groups that the plans
# read, for a plan ahead of the whole sign-offs. Extraction runs alone where no sign-off has left its
# parasitics.
.PHONY: eco5-base

eco5-base: $(ECO3_SRC)/.patched
	$(MAKE) grade-eco
	[ -s $(GRADE_SIGNOFF_OUT)/parasitics/FF.spef ] || \
		signoff run $(GRADE_CONFIG) --only parasitics --out $(GRADE_SIGNOFF_OUT)
	$(MAKE) eco3
	[ -s $(ECO3_SIGNOFF_OUT)/parasitics/FF.spef ] || \
		signoff run $(ECO3_CONFIG) --only parasitics --out $(ECO3_SIGNOFF_OUT)
	$(MAKE) idle_power $(ECO3_CHECKS)
	$(MAKE) region-report $(ECO3_REGIONS)
	$(MAKE) eco4
	[ -s $(ECO4_SIGNOFF_OUT)/parasitics/FF.spef ] || \
		signoff run $(ECO4_CONFIG) --only parasitics --out $(ECO4_SIGNOFF_OUT)
	$(MAKE) idle_power $(ECO4_CHECKS)
	$(MAKE) region-report $(ECO4_REGIONS)

# The ECO on 2.2's routed database: an AOI22 beside each history register holds it unless the step is new,
# its enable and complement copied from the gate that forms grad_new and spread by a trunk pair for each
# reader and a buffer pair for each group of about 16 registers. The plan step stops after placement and
# gives the new paths' timing and the power on sign-off's parasitics of 2.2.
ECO5_BASE_DB = $(ECO4_FLOW)/final.odb
ECO5_BASE_DEF = $(ECO4_FLOW)/final.def
ECO5_BASE_SIGNOFF = $(ECO4_SIGNOFF_OUT)
export ECO5_ROOT_CELL ?= OAI21x1_ASAP7_75t_R
export ECO5_ROOT_N_CELL ?= OA21x2_ASAP7_75t_R
export ECO5_TRUNK_CELL ?= BUFx4_ASAP7_75t_R
export ECO5_GROUP_CELL ?= BUFx2_ASAP7_75t_R
export ECO5_GROUP ?= 16
export ECO5_MUX_CELL ?= AO22x1_ASAP7_75t_R
export ECO5_INV_CELL ?= INVx1_ASAP7_75t_R
export ECO5_HOLD_CELL ?= HB1xp67_ASAP7_75t_R
export ECO5_HOLD_MIN ?= 6
export ECO5_SETUP_MIN ?= 5
ECO5_RUN = ECO_DB_IN=$(ECO5_BASE_DB) ECO_SPEF_SS=$(ECO5_BASE_SIGNOFF)/parasitics/SS.spef \
	ECO_SPEF_FF=$(ECO5_BASE_SIGNOFF)/parasitics/FF.spef SDC_FUNC=$(GRADE_SDC_FUNC) ECO_ROOM_X=3 ECO_ROOM_ROWS=2 \
	ACTIVITY_SCOPE=$(subst .,/,$(ACTIVITY_SCOPE)) PLAN_IDLE_SAIF=build/checks_eco4/idle_power/$(IDLE_WINDOW).saif \
	PLAN_BUSY_SAIF=build/checks_eco4/idle_power/$(BUSY_WINDOW).saif
ECO5_INPUTS = $(ECO5_BASE_DB) flow/eco5.tcl flow/corners.tcl $(GRADE_SDC_FUNC) $(SDC_SHIFT)

.PHONY: eco5-plan eco5

eco5-plan: $(ECO5_PLAN)/plan.log

$(ECO5_PLAN)/plan.log: $(ECO5_INPUTS)
	mkdir -p $(ECO5_PLAN)/reports
	$(ECO5_RUN) ECO5_STEP=plan ECO5_OUT=$(ECO5_PLAN) FLOW_REPORTS=$(ECO5_PLAN)/reports \
		$(PNR_RUN) -log $@.part flow/eco5.tcl > /dev/null || { tail -3 $@.part; exit 1; }
	mv $@.part $@
	grep '^eco5:' $@

eco5: $(ECO5_FLOW)/final.gds

$(ECO5_FLOW)/final.odb: $(ECO5_INPUTS)
	mkdir -p $(ECO5_FLOW)/logs $(ECO5_FLOW)/reports
	rm -f $(ECO5_FLOW)/reports/route_drc.rpt
	$(ECO5_RUN) ECO5_STEP=eco ECO5_OUT=$(ECO5_FLOW) FLOW_REPORTS=$(ECO5_FLOW)/reports \
		$(PNR_RUN) -log $(ECO5_FLOW)/logs/eco.log flow/eco5.tcl > /dev/null \
		|| { tail -3 $(ECO5_FLOW)/logs/eco.log; exit 1; }
	grep '^eco5:' $(ECO5_FLOW)/logs/eco.log
	test ! -s $(ECO5_FLOW)/reports/route_drc.rpt || { echo "eco5: the router left violations"; exit 1; }

$(ECO5_FLOW)/final.gds: $(ECO5_FLOW)/final.odb flow/gds_merge.py
	$(GDS_MERGE) -rd def_file=$(ECO5_FLOW)/final.def -rd gds_file=$@ > $(ECO5_FLOW)/logs/gds.log 2>&1 \
		|| { tail -5 $(ECO5_FLOW)/logs/gds.log; exit 1; }

# the ECO's netlist against the 2.3 RTL, in the functional mode. The layout keeps the lanes of 2.2's
# synthesis, whose multipliers 2.3's own synthesis builds in another form in some lanes, so the hints are
# 2.2's synthesis stages with 2.3's enable on the history registers of each stage.
.PHONY: eco5-equivalence eco5-equivalence-22 eco5-hints

ECO5_HINTS = $(ECO5)/hints
ECO5_EQUIV_HINTS ?= $(ECO5_HINTS)

eco5-hints: $(ECO5_HINTS)/1_synth_stages/ladder.txt

$(ECO5_HINTS)/1_synth_stages/ladder.txt: $(ECO3_FLOW)/1_synth.v tools/eco5_hints.py
	python3 tools/eco5_hints.py $(ECO3_FLOW)/1_synth_stages $(ECO5_HINTS)/1_synth_stages > $(ECO5)/hints.log \
		|| { tail -3 $(ECO5)/hints.log; exit 1; }

eco5-equivalence: $(ECO5_FLOW)/final.odb $(ECO5_HINTS)/1_synth_stages/ladder.txt tools/eqcheck.sh tools/eqcheck_netlist.tcl
	EQUIV_BUILD=$(ECO5)/equivalence FLOW_BUILD=$(ECO5_EQUIV_HINTS) EQUIV_NETLIST_IN=$(ECO5_FLOW)/final.v \
		RTL_FILES="$(ECO5_RTL)" bash tools/eqcheck.sh

# ECO 5's netlist before layout, which sign-off's equivalence check compares with the routed netlist: 2.2's
# synthesized netlist with the ECO's edit, proved against the 2.3 RTL with the same hints
.PHONY: eco5-netlist eco5-equivalence-netlist

eco5-netlist: $(ECO5_FLOW)/eco_netlist.v

$(ECO5_FLOW)/eco_netlist.v: $(ECO3_FLOW)/1_synth.v flow/eco5_netlist.tcl flow/libs.tcl
	mkdir -p $(ECO5_FLOW)/logs
	ECO5_NETLIST_IN=$(ECO3_FLOW)/1_synth.v ECO5_NETLIST_OUT=$@ \
		$(PNR_RUN) -log $(ECO5_FLOW)/logs/eco_netlist.log flow/eco5_netlist.tcl > /dev/null \
		|| { tail -3 $(ECO5_FLOW)/logs/eco_netlist.log; exit 1; }
	grep '^eco5-netlist:' $(ECO5_FLOW)/logs/eco_netlist.log

eco5-equivalence-netlist: $(ECO5_FLOW)/eco_netlist.v $(ECO5_HINTS)/1_synth_stages/ladder.txt tools/eqcheck.sh \
		tools/eqcheck_netlist.tcl
	EQUIV_BUILD=$(ECO5)/equivalence_netlist FLOW_BUILD=$(ECO5_EQUIV_HINTS) EQUIV_NETLIST_IN=$(ECO5_FLOW)/eco_netlist.v \
		RTL_FILES="$(ECO5_RTL)" bash tools/eqcheck.sh

# the same netlist against 2.2's RTL must show a difference; the log names the points that differ
eco5-equivalence-22: $(ECO5_FLOW)/final.odb $(ECO3_FLOW)/1_synth.v tools/eqcheck.sh tools/eqcheck_netlist.tcl
	EQUIV_BUILD=$(ECO5)/equivalence_22 FLOW_BUILD=$(ECO3_FLOW) EQUIV_NETLIST_IN=$(ECO5_FLOW)/final.v \
		RTL_FILES="$(ECO3_RTL)" bash tools/eqcheck.sh > $(ECO5)/equivalence_22.log 2>&1; \
	status=$$?; tail -3 $(ECO5)/equivalence_22.log; \
	test $$status -eq 1 || { echo "eco5-equivalence-22: no difference shown (exit $$status)"; exit 1; }

# the ECO's sign-off, then the grade's block checks, the pins against 2.0's, the regional clocks with 2.3's
# sources on the RTL and the routed netlist, the region report, and the path classes with their change from
# 2.2, on the ECO's layout and sign-off's parasitics of it. Utilization is judged at placement.
ECO5_SIGNOFF_OUT ?= build/signoff/dugong_tae_1125_eco5
ECO5_FINAL_DB = $(ECO5_FLOW)/final.odb
ECO5_CHECKS = DESIGN_JSON=$(ECO5_SRC)/design.json CHECK_RTL="$(ECO5_RTL)" SDC_FUNC=$(GRADE_SDC_FUNC) \
	SCAN_DESIGN=$(ECO5_FINAL_DB) SCAN_REPORT=$(GRADE_FLOW)/reports/3_1_scan_chains.rpt GATING_DESIGN=$(ECO5_FINAL_DB) \
	VT_DEF=$(ECO5_FLOW)/final.def UTILIZATION_DEF=$(GRADE_FLOW)/3_3_place_dp.def CLOCK_TREE_DESIGN=$(ECO5_FINAL_DB) \
	CLOCK_TREE_SPEF=$(ECO5_SIGNOFF_OUT)/parasitics/SS.spef IDLE_POWER_DESIGN=$(ECO5_FINAL_DB) \
	IDLE_POWER_SPEF=$(ECO5_SIGNOFF_OUT)/parasitics/SS.spef WORKLOAD_PLUSARGS=+period_ns=0.889 \
	PINS_REFERENCE=$(GRADE_FLOW)/eco_final.def PINS_DEF=$(ECO5_FLOW)/final.def CHECKS_BUILD=build/checks_eco5
ECO5_CLOCKS = REGION_CLOCKS_SOURCE=$(ECO5_SRC) REGION_CLOCKS_RELEASE=2.1
ECO5_REGIONS = REGION_REPORT=build/report_eco5 REGION_DESIGN=$(ECO5_FINAL_DB) SDC_FUNC=$(GRADE_SDC_FUNC) \
	REGION_SPEF_SS=$(ECO5_SIGNOFF_OUT)/parasitics/SS.spef REGION_SPEF_FF=$(ECO5_SIGNOFF_OUT)/parasitics/FF.spef \
	REGION_IDLE_SAIF=build/checks_eco5/idle_power/$(IDLE_WINDOW).saif \
	REGION_BUSY_SAIF=build/checks_eco5/idle_power/$(BUSY_WINDOW).saif

.PHONY: eco5-signoff eco5-checks eco5-spares

eco5-signoff: $(ECO5_SRC)/.patched $(ECO5_FLOW)/final.gds $(ECO5_FLOW)/eco_netlist.v
	status=0; \
	signoff run $(ECO5_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO5_SIGNOFF_OUT) || status=1; \
	$(MAKE) eco5-checks || status=1; \
	exit $$status

eco5-checks: $(ECO5_SRC)/.patched
	status=0; \
	$(MAKE) checks pins $(ECO5_CHECKS) || status=1; \
	$(MAKE) region_clocks $(ECO5_CLOCKS) CHECKS_BUILD=build/checks_eco5/rtl || status=1; \
	$(MAKE) region_clocks $(ECO5_CLOCKS) REGION_CLOCKS_DESIGN=$(ECO5_FLOW)/final.v CHECKS_BUILD=build/checks_eco5/routed \
		|| status=1; \
	$(MAKE) region-report $(ECO5_REGIONS) || status=1; \
	$(MAKE) path-classes SDC_FUNC=$(GRADE_SDC_FUNC) PATHS_DB=$(ECO5_FINAL_DB) PATHS_SIGNOFF=$(ECO5_SIGNOFF_OUT) \
		PATHS_BUILD=build/paths_eco5 || status=1; \
	python3 report/slack_gap.py build/paths_eco4 build/paths_eco5 build/paths_eco5/against_2_2.txt 2.2 2.3 || status=1; \
	$(MAKE) eco5-breakdown || status=1; \
	exit $$status

# power by class at SS in the workload's windows, with ECO 4's classes, on sign-off's parasitics of 2.3
ECO5_BREAKDOWN = BREAKDOWN_DB=$(ECO5_FINAL_DB) BREAKDOWN_SPEF=$(ECO5_SIGNOFF_OUT)/parasitics/SS.spef \
	BREAKDOWN_PADS=$(ECO4_PLAN)/pads.txt BREAKDOWN_GROUPS=build/report_eco5/cell_groups.csv \
	BREAKDOWN_IDLE_SAIF=build/checks_eco5/idle_power/$(IDLE_WINDOW).saif \
	BREAKDOWN_BUSY_SAIF=build/checks_eco5/idle_power/$(BUSY_WINDOW).saif BREAKDOWN_OUT=build/report_eco5/breakdown.txt

.PHONY: eco5-breakdown

eco5-breakdown: report/eco4_breakdown.tcl $(ECO4_PLAN)/pads.txt
	$(ECO5_BREAKDOWN) SDC_FUNC=$(GRADE_SDC_FUNC) ACTIVITY_SCOPE=$(subst .,/,$(ACTIVITY_SCOPE)) \
		$(PNR_RUN) -log build/report_eco5/breakdown.log report/eco4_breakdown.tcl > /dev/null \
		|| { tail -3 build/report_eco5/breakdown.log; exit 1; }
	cat build/report_eco5/breakdown.txt

eco5-spares: report/spares.py
	python3 report/spares.py $(ECO5_FLOW)/final.def runs/eco5_spares.csv

# the ECO's layout with its new cells, the standing cells it moved and those it gave SLVT masters marked
.PHONY: eco5-picture

eco5-picture: report/eco5_picture.tcl $(ECO5_FLOW)/final.odb
	python3 report/eco5_moved.py $(ECO5_BASE_DEF) $(ECO5_FLOW)/final.def $(ECO5_FLOW)/added.txt $(ECO5_FLOW)/moved.txt
	PICTURE_DEF=$(ECO5_FLOW)/final.def PICTURE_PNG=runs/eco5.png PICTURE_RESOLUTION=0.1 \
		PICTURE_ADDED=$(ECO5_FLOW)/added.txt PICTURE_MOVED=$(ECO5_FLOW)/moved.txt PICTURE_RESIZED=$(ECO5_FLOW)/resized.txt \
		$(PICTURE_RUN) report/eco5_picture.tcl > $(ECO5_FLOW)/logs/picture.log 2>&1
	grep '^eco5-picture:' $(ECO5_FLOW)/logs/picture.log
