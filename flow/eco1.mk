# ECO 1: the statistics take each event once. The 1.0 sources stay as they are; the patches in eco/eco1/
# make a patched copy under build/eco1/src, whose synthesis gives the cones that the ECO brings into
# 1.0's routed database.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_FLOW := $(ECO1)/flow
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED := rtl tb model design.json
ECO1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC)/design.json"))["files"]))' 2>/dev/null)

.PHONY: eco1-src eco1-synth eco1 eco1-equivalence eco1-signoff eco1-checks eco1-bench eco1-model-test

eco1-src: $(ECO1_SRC)/.patched

$(ECO1_SRC)/.patched: $(ECO1_PATCHES) $(shell find $(ECO1_COPIED) -type f -not -path '*/__pycache__/*')
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	find $(ECO1_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for p in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$p || exit 1; done
	touch $@

# synthesis of the patched RTL with the 1.0 script and settings
eco1-synth: $(ECO1_FLOW)/1_synth.v

# the test patches leave the patched RTL as it is, so only the RTL patch and the sources start a synthesis
$(ECO1_FLOW)/1_synth.v: eco/eco1/rtl.patch $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl | $(ECO1_SRC)/.patched
	mkdir -p $(ECO1_FLOW)/reports $(ECO1_FLOW)/logs
	RTL_FILES="$(ECO1_RTL)" FLOW_REPORTS=$(ECO1_FLOW)/reports SYNTH_STAGES=$(ECO1_FLOW)/1_synth_stages \
		SYNTH_SDC=$(SDC_FUNC) SYNTH_NETLIST=$@ $(SYNTH_RUN) 2>&1 | tee $(ECO1_FLOW)/logs/1_synth.log; \
		test $${PIPESTATUS[0]} -eq 0

# the cones of the registers that the patch changes, as edits of the routed database
ECO1_REGISTERS = 'u_stats.in_bank[*]$$_DFF_P_' 'u_cg_stats.en_q$$_DFF_P_'
ECO1_LEFS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)

$(ECO1_FLOW)/cone.tcl: $(ECO1_FLOW)/1_synth.v flow/eco_cone.py
	python3 flow/eco_cone.py $< $@ $(ECO1_FLOW)/cone.txt eco1 $(ECO1_REGISTERS) -- $(ECO1_LEFS)

# 1.0's routed database on sign-off's parasitics of it; the cones go in, dead gates go out, the new cells are
# placed with every standing cell locked, and the touched nets are routed anew
ECO1_SIGNOFF_10 ?= $(SIGNOFF_OUT)
export ECO_HOLD_TARGET ?= 30
export ECO_HOLD_CELL ?= HB4xp67_ASAP7_75t_R
export ECO_ROOM_X ?= 4
export ECO_ROOM_ROWS ?= 1

eco1: $(ECO1_FLOW)/final.gds

$(ECO1_FLOW)/eco1.odb: $(B)/6_final.odb $(ECO1_FLOW)/cone.tcl flow/corners.tcl flow/eco_patch.tcl $(SDC_FUNC) $(SDC_SHIFT) \
		$(ECO1_SIGNOFF_10)/parasitics/SS.spef $(ECO1_SIGNOFF_10)/parasitics/FF.spef
	rm -f $(ECO1_FLOW)/logs/eco1.log
	ECO_DB_IN=$(B)/6_final.odb ECO_CONE_TCL=$(ECO1_FLOW)/cone.tcl ECO_OUT=$(ECO1_FLOW) ECO_PREFIX=eco1 \
		ECO_SPEF_SS=$(ECO1_SIGNOFF_10)/parasitics/SS.spef ECO_SPEF_FF=$(ECO1_SIGNOFF_10)/parasitics/FF.spef \
		FLOW_REPORTS=$(ECO1_FLOW)/reports $(PNR_RUN) -log $(ECO1_FLOW)/logs/eco1.log flow/eco_patch.tcl

$(ECO1_FLOW)/final.gds: $(ECO1_FLOW)/eco1.odb flow/gds_merge.py
	$(GDS_MERGE) -rd def_file=$(ECO1_FLOW)/final.def -rd gds_file=$@ > $(ECO1_FLOW)/logs/gds.log 2>&1 \
		|| { tail -5 $(ECO1_FLOW)/logs/gds.log; exit 1; }

# 1.0's sign-off parasitics, where no whole sign-off of 1.0 has run
$(ECO1_SIGNOFF_10)/parasitics/%.spef: $(B)/final.gds
	signoff run $(SIGNOFF_CONFIG) --only parasitics --out $(ECO1_SIGNOFF_10)

# the ECO's netlist against the patched RTL, in the functional mode
eco1-equivalence: $(ECO1_FLOW)/eco1.odb tools/eqcheck.sh tools/eqcheck_netlist.tcl
	EQUIV_BUILD=$(ECO1)/equivalence FLOW_BUILD=$(ECO1_FLOW) EQUIV_NETLIST_IN=$(ECO1_FLOW)/final.v \
		RTL_FILES="$(ECO1_RTL)" bash tools/eqcheck.sh

# the ECO's sign-off, then the block checks and the region report on the ECO's layout and sign-off's
# parasitics of it
ECO1_CONFIG = signoff/dugong_tae_eco1.toml
ECO1_SIGNOFF_OUT ?= build/signoff/dugong_tae_eco1
ECO1_CHECKS = DESIGN_JSON=$(ECO1_SRC)/design.json CHECK_RTL="$(ECO1_RTL)" SCAN_DESIGN=$(ECO1_FLOW)/eco1.odb \
	SCAN_REPORT=$(FLOW_REPORTS)/3_1_scan_chains.rpt GATING_DESIGN=$(ECO1_FLOW)/eco1.odb VT_DEF=$(ECO1_FLOW)/final.def \
	UTILIZATION_DEF=$(ECO1_FLOW)/final.def CLOCK_TREE_DESIGN=$(ECO1_FLOW)/eco1.odb \
	CLOCK_TREE_SPEF=$(ECO1_SIGNOFF_OUT)/parasitics/SS.spef IDLE_POWER_DESIGN=$(ECO1_FLOW)/eco1.odb \
	IDLE_POWER_SPEF=$(ECO1_SIGNOFF_OUT)/parasitics/SS.spef CHECKS_BUILD=build/checks_eco1
ECO1_REGIONS = REGION_REPORT=build/report_eco1 REGION_DESIGN=$(ECO1_FLOW)/eco1.odb \
	REGION_SPEF_SS=$(ECO1_SIGNOFF_OUT)/parasitics/SS.spef REGION_SPEF_FF=$(ECO1_SIGNOFF_OUT)/parasitics/FF.spef \
	REGION_IDLE_SAIF=build/checks_eco1/idle_power/$(IDLE_WINDOW).saif \
	REGION_BUSY_SAIF=build/checks_eco1/idle_power/$(BUSY_WINDOW).saif

eco1-signoff: $(ECO1_FLOW)/final.gds
	status=0; \
	signoff run $(ECO1_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF_OUT) || status=1; \
	$(MAKE) eco1-checks || status=1; \
	exit $$status

eco1-checks:
	status=0; \
	$(MAKE) checks $(ECO1_CHECKS) || status=1; \
	$(MAKE) region-report $(ECO1_REGIONS) || status=1; \
	$(MAKE) path-classes PATHS_DB=$(ECO1_FLOW)/eco1.odb PATHS_SIGNOFF=$(ECO1_SIGNOFF_OUT) PATHS_BUILD=build/paths_eco1 \
		|| status=1; \
	exit $$status

# the patched design's sources, bench, coverage and mutants
ECO1_BENCH ?= build/signoff_bench_eco1

eco1-bench: $(ECO1_SRC)/.patched
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants --out $(ECO1_BENCH)

eco1-model-test: $(ECO1_SRC)/.patched
	cd $(ECO1_SRC) && python3 -m pytest -q -p no:cacheprovider model
