SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow

include flow/config.mk
include tools/flow.mk

B := $(FLOW_BUILD)

DESIGN_TOP = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])' 2>/dev/null)
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
export DESIGN_TOP RTL_FILES

PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)
export PICTURE_RESOLUTION ?= 0.1
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_MERGE = klayout -zz -r flow/gds_merge.py -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" \
	-rd cells="$(GDS_CELLS)" -rd allow_empty=fake

.PHONY: ci model-test bench synth floorplan place pictures ci-flow check-place early cts route finish layout-picture eco handoff signoff clean-flow
.DELETE_ON_ERROR:

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
place: $(B)/3_3_place_dp.odb
pictures: $(B)/floorplan.png $(B)/place.png

$(B)/.dirs:
	mkdir -p $(B) $(FLOW_REPORTS) $(FLOW_LOGS)
	touch $@

# synthesis
$(B)/1_synth.v: $(DESIGN_JSON) $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl | $(B)/.dirs
	SYNTH_SDC=$(SDC_FUNC) SYNTH_NETLIST=$@ $(SYNTH_RUN) 2>&1 | tee $(FLOW_LOGS)/1_synth.log; test $${PIPESTATUS[0]} -eq 0

# floorplan: outline, then macros and pins from its geometry, then taps, scan flops and grid
$(B)/2_1_outline.odb: $(B)/1_synth.v flow/libs.tcl flow/outline.tcl
	rm -f $(FLOW_LOGS)/2_1_outline.log
	$(PNR_RUN) -log $(FLOW_LOGS)/2_1_outline.log flow/outline.tcl

$(B)/2_2_macros.tcl: $(B)/2_1_outline.odb flow/macros.py
	python3 flow/macros.py $(B)/2_1_outline.json $@ $(B)/2_2_macros.json

$(B)/2_3_pins.tcl: $(B)/2_2_macros.tcl flow/pins.py
	python3 flow/pins.py $(B)/2_1_outline.json $(B)/2_2_macros.json $@

$(B)/2_floorplan.odb: $(B)/2_2_macros.tcl $(B)/2_3_pins.tcl flow/libs.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl
	rm -f $(FLOW_LOGS)/2_floorplan.log
	$(PNR_RUN) -log $(FLOW_LOGS)/2_floorplan.log flow/floorplan.tcl

# placement: a first placement orders the chains, then timing-driven global and detailed placement
$(B)/3_2_place_gp.odb: $(B)/2_floorplan.odb flow/libs.tcl flow/place.tcl flow/scan_stitch.tcl flow/report_timing.tcl $(SDC_FUNC)
	rm -f $(FLOW_LOGS)/3_2_place_gp.log
	$(PNR_RUN) -log $(FLOW_LOGS)/3_2_place_gp.log flow/place.tcl

$(B)/3_3_place_dp.odb: $(B)/3_2_place_gp.odb flow/libs.tcl flow/detail_place.tcl flow/spares.tcl flow/port_captures.tcl flow/report_timing.tcl
	rm -f $(FLOW_LOGS)/3_3_place_dp.log
	$(PNR_RUN) -log $(FLOW_LOGS)/3_3_place_dp.log flow/detail_place.tcl

# pictures from the DEF of each stage
$(B)/floorplan.png: $(B)/2_floorplan.odb flow/picture.tcl
	PICTURE_DEF=$(B)/2_floorplan.def PICTURE_PNG=$@ $(PICTURE_RUN) flow/picture.tcl > $(FLOW_LOGS)/floorplan_picture.log 2>&1

$(B)/place.png: $(B)/3_3_place_dp.odb flow/picture.tcl
	PICTURE_DEF=$(B)/3_3_place_dp.def PICTURE_PNG=$@ $(PICTURE_RUN) flow/picture.tcl > $(FLOW_LOGS)/place_picture.log 2>&1

# the flow through global placement, held to both modes' constraints, the grid and the floorplan
ci-flow: $(B)/3_2_place_gp.odb
	rm -f $(FLOW_LOGS)/ci_checks_func.log $(FLOW_LOGS)/ci_checks_shift.log
	CHECK_DB=$< CHECK_SDC=$(SDC_FUNC) CHECK_MODE=func $(PNR_CHECK_RUN) -log $(FLOW_LOGS)/ci_checks_func.log $(PNR_CHECK_HOOK)
	CHECK_DB=$< CHECK_SDC=$(SDC_SHIFT) CHECK_MODE=shift $(PNR_CHECK_RUN) -log $(FLOW_LOGS)/ci_checks_shift.log $(PNR_CHECK_HOOK)
	python3 flow/check_floorplan.py $(B)/3_2_place_gp.def

check-place: $(B)/3_3_place_dp.odb
	python3 flow/check_floorplan.py $(B)/3_3_place_dp.def

# constraints and taps of the CI flow's placement, ahead of routing
SIGNOFF_CONFIG ?= signoff/dugong_tae.toml
SIGNOFF_EARLY ?= build/signoff_early
SIGNOFF_BENCH ?= build/signoff_bench

early: $(B)/3_2_place_gp.odb
	signoff run $(SIGNOFF_CONFIG) --early $(B)/3_2_place_gp.def --out $(SIGNOFF_EARLY)

# continuous integration: the model tests, then three lanes side by side whose threads add up to THREADS,
# for the bench of 2.5, for those of 1.0 and 1.2 in turn, and for 2.5's flow through global placement, its
# equivalence proof and early sign-off; the layouts are left to make signoff
CI_LOGS = build/ci
CI_LANES = ci-bench-25 ci-bench-10-12 ci-layout-25
CI_NARROW = $(shell threads=$$(( $(THREADS) / 4 )); echo $$(( threads > 0 ? threads : 1 )))
CI_WIDE = $(shell threads=$$(( ($(THREADS) - $(CI_NARROW)) / 2 )); echo $$(( threads > 0 ? threads : 1 )))

.PHONY: $(CI_LANES)

ci: model-test eco1-model-test eco2-model-test rel25-model-test
	@mkdir -p $(CI_LOGS)
	@echo "ci: threads $(CI_WIDE) for each bench lane and $(CI_NARROW) for the layout's, logs in $(CI_LOGS)"
	@$(MAKE) --no-print-directory -j $(words $(CI_LANES)) --output-sync=target $(CI_LANES)

ci-bench-25 ci-bench-10-12: CI_THREADS = $(CI_WIDE)
ci-layout-25: CI_THREADS = $(CI_NARROW)

# The bench and early targets take no core count, so a lane puts -j in front of the configuration. The
# layout's make hands its configuration on unquoted, hence the second quotes.
CI_MAKE = $(MAKE) --output-sync=none THREADS=$(CI_THREADS)
ci-bench-25: CI_LANE = $(CI_MAKE) rel25-bench REL25_CONFIG='-j $(CI_THREADS) $(REL25_CONFIG)'
ci-bench-10-12: CI_LANE = $(CI_MAKE) bench SIGNOFF_CONFIG='-j $(CI_THREADS) $(SIGNOFF_CONFIG)' \
	&& $(CI_MAKE) eco2-bench ECO2_CONFIG='-j $(CI_THREADS) $(ECO2_CONFIG)'
ci-layout-25: CI_LANE = $(CI_MAKE) rel25-ci-flow && $(CI_MAKE) rel25-equivalence \
	&& $(CI_MAKE) rel25-early REL25_CONFIG='"-j $(CI_THREADS) $(REL25_CONFIG)"'

# each lane runs into its own log, printed whole when the lane ends
$(CI_LANES):
	+@start=$$(date +%s); \
	{ $(CI_LANE); } > $(CI_LOGS)/$@.log 2>&1; status=$$?; \
	cat $(CI_LOGS)/$@.log; \
	if [ $$status -eq 0 ]; then result=passed; else result=FAILED; fi; \
	echo "ci: $@ $$result in $$(( $$(date +%s) - start )) s, log in $(CI_LOGS)/$@.log"; \
	exit $$status

model-test:
	python3 -m pytest -q model

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_BENCH)

# clock trees, then timing repair at both corners
cts: $(B)/4_cts.odb

$(B)/4_1_cts.odb: $(B)/3_3_place_dp.odb flow/corners.tcl flow/cts.tcl $(SDC_FUNC) $(SDC_SHIFT)
	rm -f $(FLOW_LOGS)/4_1_cts.log
	$(PNR_RUN) -log $(FLOW_LOGS)/4_1_cts.log flow/cts.tcl

$(B)/4_cts.odb: $(B)/4_1_cts.odb flow/corners.tcl flow/cts_repair.tcl flow/report_timing.tcl $(SDC_FUNC) $(SDC_SHIFT)
	rm -f $(FLOW_LOGS)/4_cts.log
	$(PNR_RUN) -log $(FLOW_LOGS)/4_cts.log flow/cts_repair.tcl

# global route, repair on its wires, detailed route
route: $(B)/5_route.odb

$(B)/5_route.odb: $(B)/4_cts.odb flow/corners.tcl flow/route.tcl $(SDC_FUNC) $(SDC_SHIFT)
	rm -f $(FLOW_LOGS)/5_route.log
	$(PNR_RUN) -log $(FLOW_LOGS)/5_route.log flow/route.tcl

# fill, final DEF and netlist, then the GDS merged with the kit's cells; the kit has no layout of the
# macros, which stay empty cells
finish: $(B)/final.gds $(B)/final.png

$(B)/6_final.odb: $(B)/5_route.odb flow/corners.tcl flow/finish.tcl $(SDC_FUNC) $(SDC_SHIFT)
	rm -f $(FLOW_LOGS)/6_final.log
	$(PNR_RUN) -log $(FLOW_LOGS)/6_final.log flow/finish.tcl

$(B)/final.gds: $(B)/6_final.odb flow/gds_merge.py
	$(GDS_MERGE) -rd def_file=$(B)/final.def -rd gds_file=$@ > $(FLOW_LOGS)/6_gds.log 2>&1 \
		|| { tail -5 $(FLOW_LOGS)/6_gds.log; exit 1; }

$(B)/final.png: $(B)/6_final.odb flow/picture.tcl
	PICTURE_DEF=$(B)/final.def PICTURE_PNG=$@ $(PICTURE_RUN) flow/picture.tcl > $(FLOW_LOGS)/final_picture.log 2>&1

# the routed layout for the run records, at a third of the stages' resolution
layout-picture: $(B)/6_final.odb flow/picture.tcl
	PICTURE_DEF=$(B)/final.def PICTURE_PNG=runs/layout.png PICTURE_RESOLUTION=0.3 $(PICTURE_RUN) flow/picture.tcl \
		> $(FLOW_LOGS)/layout_picture.log 2>&1

# repairs on the routed design, with its own final DEF, netlist and GDS
eco: $(B)/eco_final.gds

$(B)/7_eco.odb: $(B)/6_final.odb flow/corners.tcl flow/eco.tcl flow/eco_chains.tcl $(SDC_FUNC) $(SDC_SHIFT) $(ECO_PORTS_TCL)
	rm -f $(FLOW_LOGS)/7_eco.log
	$(PNR_RUN) -log $(FLOW_LOGS)/7_eco.log flow/eco.tcl

$(B)/eco_final.gds: $(B)/7_eco.odb flow/gds_merge.py
	$(GDS_MERGE) -rd def_file=$(B)/eco_final.def -rd gds_file=$@ > $(FLOW_LOGS)/7_gds.log 2>&1 \
		|| { tail -5 $(FLOW_LOGS)/7_gds.log; exit 1; }

# the whole sign-off of the routed block, then the block checks on the same layout; both must pass
SIGNOFF_OUT ?= build/signoff/dugong_tae
# the clock-tree and power checks read sign-off's extraction of the layout
FINAL_CHECKS = SCAN_DESIGN=$(B)/6_final.odb GATING_DESIGN=$(B)/6_final.odb VT_DEF=$(B)/final.def \
	UTILIZATION_DEF=$(B)/final.def CLOCK_TREE_DESIGN=$(B)/6_final.odb CLOCK_TREE_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
	IDLE_POWER_DESIGN=$(B)/6_final.odb IDLE_POWER_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef CHECKS_BUILD=build/checks_final

# SIGNOFF_FLAGS=--record renews runs/signoff.csv, and --release holds the run to the release bars
SIGNOFF_FLAGS ?=

signoff: $(B)/final.gds $(B)/final.png
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) checks $(FINAL_CHECKS) || status=1; \
	$(MAKE) eco1-signoff || status=1; \
	$(MAKE) eco2-signoff || status=1; \
	$(MAKE) grade-signoff || status=1; \
	$(MAKE) rel25-signoff || status=1; \
	exit $$status

clean-flow:
	rm -rf $(B)/[0-9]_* $(B)/*.png $(B)/.dirs $(B)/final.* $(B)/eco_final.*
	rm -rf $(FLOW_REPORTS) $(FLOW_LOGS)

include flow/eco1.mk
include flow/eco2.mk
include flow/grade_1125.mk
include flow/eco3.mk
include flow/eco4.mk
include flow/eco5.mk
include flow/eco5_bench.mk
include flow/rel24.mk
include flow/rel25.mk
include flow/handoff.mk
include $(wildcard report/*.mk)
include checks/checks.mk
