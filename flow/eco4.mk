# ECO 4 on the grade's 2.1 layout: power and area recovery with no change of function. Threshold swaps
# where setup allows, closing-ECO hold pads removed where hold allows, each decided on sign-off's
# parasitics of 2.1 in sessions of one mode and corner (flow/eco4_plan.tcl).
ECO4 := build/eco4
ECO4_FLOW := $(ECO4)/flow
ECO4_PLAN := $(ECO4)/plan
ECO4_BASE_DB = $(ECO3_FLOW)/final.odb
ECO4_BASE_DEF = $(ECO3_FLOW)/final.def
ECO4_BASE_SIGNOFF = $(ECO3_SIGNOFF_OUT)
ECO4_BASE_GROUPS = build/report_eco3/cell_groups.csv
ECO4_BASE_ACTIVITY = build/checks_eco3/idle_power

# setup kept by a swap: the largest gap between the flow's extraction and sign-off's on any path class of
# 2.1 (runs/eco4.rst); hold kept by a removal: the chip-level margin of the integration notes
export ECO4_SETUP_MARGIN ?= 14
export ECO4_HOLD_MIN ?= 6
# the chains' ports keep 4 ps of setup, and 1.5 ps more for each stage that leaves, whose merged net the
# plan times without wires
export ECO4_CHAIN_SETUP ?= 4
export ECO4_CHAIN_WIRE ?= 1.5
# buffers of the trees that no regional gate stops, each pattern with the size it takes: the control group's
# leaves and branches, and the detector port's branch
export ECO4_LEAVES ?= clkbuf_*_clk_control:BUFx12f clkbuf_*_clk_detport:BUFx6f detport_root:BUFx6f

ECO4_SESSION = PLAN_LIBERTY=$(ECO4_BASE_SIGNOFF)/liberty ECO_DB_IN=$(ECO4_BASE_DB) \
	ECO_SPEF_SS=$(ECO4_BASE_SIGNOFF)/parasitics/SS.spef ECO_SPEF_FF=$(ECO4_BASE_SIGNOFF)/parasitics/FF.spef \
	SDC_FUNC=$(GRADE_SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) PLAN_GROUPS=$(ECO4_BASE_GROUPS) \
	ACTIVITY_SCOPE=$(subst .,/,$(ACTIVITY_SCOPE)) PLAN_IDLE_SAIF=$(ECO4_BASE_ACTIVITY)/$(IDLE_WINDOW).saif \
	PLAN_BUSY_SAIF=$(ECO4_BASE_ACTIVITY)/$(BUSY_WINDOW).saif
ECO4_PLAN_INPUTS = $(ECO4_BASE_DB) $(ECO4_BASE_SIGNOFF)/parasitics/SS.spef $(ECO4_BASE_SIGNOFF)/parasitics/FF.spef \
	$(ECO4_BASE_GROUPS) flow/eco4_session.tcl flow/eco4_plan.tcl $(GRADE_SDC_FUNC) $(SDC_SHIFT)

# one session: $(1) step, $(2) mode, $(3) corner, $(4) output, then the decisions it takes
define eco4_session
$(ECO4_SESSION) PLAN_STEP=$(1) PLAN_MODE=$(2) PLAN_CORNER=$(3) PLAN_OUT=$(4).part $(5) \
	$(PNR_RUN) -log $(ECO4_PLAN)/logs/$(notdir $(4)).log flow/eco4_plan.tcl > /dev/null \
	|| { tail -3 $(ECO4_PLAN)/logs/$(notdir $(4)).log; exit 1; }
mv $(4).part $(4)
endef

.PHONY: eco4-plan

eco4-plan: $(ECO4_PLAN)/check_func_SS.txt $(ECO4_PLAN)/check_func_FF.txt $(ECO4_PLAN)/check_shift_FF.txt \
	$(ECO4_PLAN)/check_shift_SS.txt

$(ECO4_PLAN)/pads.txt: $(ECO4_BASE_DEF) flow/eco4_pads.py
	mkdir -p $(ECO4_PLAN)/logs
	python3 flow/eco4_pads.py $(GRADE_FLOW)/final.def $(ECO4_BASE_DEF) $@

# decisions so far, each step's file adding to the lists that the next session replays
P := $(ECO4_PLAN)
ECO4_SWAP_FILES = $(P)/swaps.txt $(P)/chain_swap1.txt $(P)/chain_swap2.txt $(P)/leaves.txt
ECO4_REMOVAL_FILES = $(P)/removed.txt $(P)/chain_remove1.txt $(P)/chain_remove2.txt
replay = ECO4_SWAPS="$(filter $(1),$(ECO4_SWAP_FILES))" ECO4_REMOVED="$(filter $(1),$(ECO4_REMOVAL_FILES))"

$(P)/swaps.txt: $(ECO4_PLAN_INPUTS) $(P)/pads.txt
	$(call eco4_session,swap,func,SS,$@)

$(P)/pads_func.txt: $(P)/swaps.txt
	$(call eco4_session,pads,func,FF,$@,$(call replay,$^) ECO4_PADS=$(P)/pads.txt)

$(P)/removed.txt: $(P)/pads_func.txt $(P)/swaps.txt
	$(call eco4_session,pads,shift,FF,$@,$(call replay,$^) ECO4_PADS=$<)

$(P)/leaves.txt: $(P)/swaps.txt $(P)/removed.txt
	$(call eco4_session,leaves,func,SS,$@,$(call replay,$^))

$(P)/chain_remove1.txt: $(P)/swaps.txt $(P)/removed.txt $(P)/leaves.txt
	$(call eco4_session,chain_remove,shift,FF,$@,$(call replay,$^))

$(P)/chain_swap1.txt: $(P)/swaps.txt $(P)/removed.txt $(P)/leaves.txt $(P)/chain_remove1.txt
	$(call eco4_session,chain_swap,func,SS,$@,$(call replay,$^))

$(P)/chain_remove2.txt: $(P)/swaps.txt $(P)/removed.txt $(P)/leaves.txt $(P)/chain_remove1.txt $(P)/chain_swap1.txt
	$(call eco4_session,chain_remove,shift,FF,$@,$(call replay,$^))

$(P)/chain_swap2.txt: $(P)/swaps.txt $(P)/removed.txt $(P)/leaves.txt $(P)/chain_remove1.txt $(P)/chain_swap1.txt \
		$(P)/chain_remove2.txt
	$(call eco4_session,chain_swap,func,SS,$@,$(call replay,$^))

$(P)/check_%.txt: $(ECO4_SWAP_FILES) $(ECO4_REMOVAL_FILES)
	$(call eco4_session,check,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$@,$(call replay,$^))

# The ECO: the plan's masters and removals on 2.1's routed database, the nets of removed and resized cells
# routed again with every other wire in place, the gaps filled, and the GDS merged.
ECO4_ECO = ECO_DB_IN=$(ECO4_BASE_DB) ECO4_OUT=$(ECO4_FLOW) FLOW_REPORTS=$(ECO4_FLOW)/reports SDC_FUNC=$(GRADE_SDC_FUNC) \
	ECO4_SWAPS="$(ECO4_SWAP_FILES)" ECO4_REMOVED="$(ECO4_REMOVAL_FILES)"

.PHONY: eco4 eco4-equivalence

eco4: $(ECO4_FLOW)/final.gds

$(ECO4_FLOW)/final.odb: $(ECO4_BASE_DB) flow/eco4.tcl flow/corners.tcl $(ECO4_SWAP_FILES) $(ECO4_REMOVAL_FILES)
	mkdir -p $(ECO4_FLOW)/logs $(ECO4_FLOW)/reports
	rm -f $(ECO4_FLOW)/logs/eco.log $(ECO4_FLOW)/reports/route_drc.rpt
	$(ECO4_ECO) $(PNR_RUN) -log $(ECO4_FLOW)/logs/eco.log flow/eco4.tcl > /dev/null \
		|| { tail -3 $(ECO4_FLOW)/logs/eco.log; exit 1; }
	grep '^eco4:' $(ECO4_FLOW)/logs/eco.log
	test ! -s $(ECO4_FLOW)/reports/route_drc.rpt || { echo "eco4: the router left violations"; exit 1; }

$(ECO4_FLOW)/final.gds: $(ECO4_FLOW)/final.odb flow/gds_merge.py
	$(GDS_MERGE) -rd def_file=$(ECO4_FLOW)/final.def -rd gds_file=$@ > $(ECO4_FLOW)/logs/gds.log 2>&1 \
		|| { tail -5 $(ECO4_FLOW)/logs/gds.log; exit 1; }

# the ECO's netlist against the 2.1 RTL, in the functional mode, with the stages of 2.1's synthesis
eco4-equivalence: $(ECO4_FLOW)/final.odb $(ECO3_FLOW)/1_synth.v tools/eqcheck.sh tools/eqcheck_netlist.tcl
	EQUIV_BUILD=$(ECO4)/equivalence FLOW_BUILD=$(ECO3_FLOW) EQUIV_NETLIST_IN=$(ECO4_FLOW)/final.v \
		RTL_FILES="$(ECO3_RTL)" bash tools/eqcheck.sh

# the ECO's sign-off, then the grade's block checks, the pins against 2.0's, the regional clocks with 2.1's
# rule on the routed netlist, the region report, the path classes and their change from 2.1, on the ECO's
# layout and sign-off's parasitics of it. Utilization is judged at placement, which the ECO keeps.
ECO4_CONFIG = signoff/dugong_tae_1125_eco4.toml
ECO4_SIGNOFF_OUT ?= build/signoff/dugong_tae_1125_eco4
ECO4_FINAL_DB = $(ECO4_FLOW)/final.odb
ECO4_CHECKS = DESIGN_JSON=$(ECO3_SRC)/design.json CHECK_RTL="$(ECO3_RTL)" SDC_FUNC=$(GRADE_SDC_FUNC) \
	SCAN_DESIGN=$(ECO4_FINAL_DB) SCAN_REPORT=$(GRADE_FLOW)/reports/3_1_scan_chains.rpt GATING_DESIGN=$(ECO4_FINAL_DB) \
	VT_DEF=$(ECO4_FLOW)/final.def UTILIZATION_DEF=$(GRADE_FLOW)/3_3_place_dp.def CLOCK_TREE_DESIGN=$(ECO4_FINAL_DB) \
	CLOCK_TREE_SPEF=$(ECO4_SIGNOFF_OUT)/parasitics/SS.spef IDLE_POWER_DESIGN=$(ECO4_FINAL_DB) \
	IDLE_POWER_SPEF=$(ECO4_SIGNOFF_OUT)/parasitics/SS.spef WORKLOAD_PLUSARGS=+period_ns=0.889 \
	PINS_REFERENCE=$(GRADE_FLOW)/eco_final.def PINS_DEF=$(ECO4_FLOW)/final.def CHECKS_BUILD=build/checks_eco4
ECO4_REGIONS = REGION_REPORT=build/report_eco4 REGION_DESIGN=$(ECO4_FINAL_DB) SDC_FUNC=$(GRADE_SDC_FUNC) \
	REGION_SPEF_SS=$(ECO4_SIGNOFF_OUT)/parasitics/SS.spef REGION_SPEF_FF=$(ECO4_SIGNOFF_OUT)/parasitics/FF.spef \
	REGION_IDLE_SAIF=build/checks_eco4/idle_power/$(IDLE_WINDOW).saif \
	REGION_BUSY_SAIF=build/checks_eco4/idle_power/$(BUSY_WINDOW).saif

.PHONY: eco4-signoff eco4-checks eco4-breakdown

eco4-signoff: $(ECO4_FLOW)/final.gds $(ECO3_FLOW)/1_synth.v
	status=0; \
	signoff run $(ECO4_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO4_SIGNOFF_OUT) || status=1; \
	$(MAKE) eco4-checks || status=1; \
	exit $$status

eco4-checks: $(ECO3_SRC)/.patched
	status=0; \
	$(MAKE) checks pins $(ECO4_CHECKS) || status=1; \
	$(MAKE) region_clocks $(ECO3_CLOCKS) REGION_CLOCKS_DESIGN=$(ECO4_FLOW)/final.v CHECKS_BUILD=build/checks_eco4/routed \
		|| status=1; \
	$(MAKE) region-report $(ECO4_REGIONS) || status=1; \
	$(MAKE) path-classes SDC_FUNC=$(GRADE_SDC_FUNC) PATHS_DB=$(ECO4_FINAL_DB) PATHS_SIGNOFF=$(ECO4_SIGNOFF_OUT) \
		PATHS_BUILD=build/paths_eco4 || status=1; \
	python3 report/slack_gap.py build/paths_eco3 build/paths_eco4 build/paths_eco4/against_2_1.txt 2.1 2.2 || status=1; \
	$(MAKE) eco4-breakdown || status=1; \
	exit $$status

# power by class at SS in the workload's windows, on sign-off's parasitics of the ECO's layout
ECO4_BREAKDOWN = BREAKDOWN_DB=$(ECO4_FINAL_DB) BREAKDOWN_SPEF=$(ECO4_SIGNOFF_OUT)/parasitics/SS.spef \
	BREAKDOWN_PADS=$(ECO4_PLAN)/pads.txt BREAKDOWN_GROUPS=build/report_eco4/cell_groups.csv \
	BREAKDOWN_IDLE_SAIF=build/checks_eco4/idle_power/$(IDLE_WINDOW).saif \
	BREAKDOWN_BUSY_SAIF=build/checks_eco4/idle_power/$(BUSY_WINDOW).saif BREAKDOWN_OUT=build/report_eco4/breakdown.txt

eco4-breakdown: report/eco4_breakdown.tcl $(ECO4_PLAN)/pads.txt
	$(ECO4_BREAKDOWN) SDC_FUNC=$(GRADE_SDC_FUNC) ACTIVITY_SCOPE=$(subst .,/,$(ACTIVITY_SCOPE)) \
		$(PNR_RUN) -log build/report_eco4/breakdown.log report/eco4_breakdown.tcl > /dev/null \
		|| { tail -3 build/report_eco4/breakdown.log; exit 1; }
	cat build/report_eco4/breakdown.txt

# the spare table and the picture of the change
.PHONY: eco4-spares eco4-picture

eco4-spares: report/spares.py
	python3 report/spares.py $(ECO4_FLOW)/final.def runs/eco4_spares.csv

# 2.1's placement with the plan's cells marked: removed, to RVT, to LVT, clock buffers resized
eco4-picture: report/eco4_picture.tcl $(ECO4_SWAP_FILES) $(ECO4_REMOVAL_FILES)
	PICTURE_DEF=$(ECO4_BASE_DEF) PICTURE_PNG=runs/eco4.png PICTURE_RESOLUTION=0.1 PICTURE_SWAPS="$(filter-out %/leaves.txt,$(ECO4_SWAP_FILES))" \
		PICTURE_RESIZED=$(P)/leaves.txt \
		PICTURE_REMOVED="$(ECO4_REMOVAL_FILES)" $(PICTURE_RUN) report/eco4_picture.tcl > $(ECO4_PLAN)/logs/picture.log 2>&1
	grep '^eco4-picture:' $(ECO4_PLAN)/logs/picture.log

# the pads that stay, with their ends and hold in both modes at FF, and the plan's estimate without them
.PHONY: eco4-kept-pads

eco4-kept-pads: report/eco4_kept_pads.tcl $(ECO4_SWAP_FILES) $(ECO4_REMOVAL_FILES)
	for mode in func shift; do \
		$(ECO4_SESSION) PLAN_MODE=$$mode PLAN_CORNER=FF PLAN_OUT=$(P)/kept_$$mode.txt ECO4_PADS=$(P)/pads.txt \
			ECO4_SWAPS="$(ECO4_SWAP_FILES)" ECO4_REMOVED="$(ECO4_REMOVAL_FILES)" \
			$(PNR_RUN) -log $(P)/logs/kept_$$mode.log report/eco4_kept_pads.tcl > /dev/null \
			|| { tail -3 $(P)/logs/kept_$$mode.log; exit 1; }; \
	done
	python3 report/eco4_kept_pads.py $(P)/kept_func.txt $(P)/kept_shift.txt $(P)/pads_func.txt $(P)/removed.txt \
		runs/eco4_kept_pads.csv
