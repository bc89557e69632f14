# ECO 2: the gradient array takes each step once, and the detector inputs hold what they need. The
# patches in eco/eco2/ go on top of ECO 1's patched copy and make build/eco2/src, whose synthesis gives the
# cones that the ECO brings into 1.1's routed database.
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_FLOW := $(ECO2)/flow
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_SRC)/design.json"))["files"]))' 2>/dev/null)

.PHONY: eco2-src eco2-synth eco2-plan eco2-bench eco2-model-test

eco2-src: $(ECO2_SRC)/.patched

$(ECO2_SRC)/.patched: $(ECO2_PATCHES) $(ECO1_SRC)/.patched
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(addprefix $(ECO1_SRC)/,$(ECO1_COPIED)) $(ECO2_SRC)/
	find $(ECO2_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for p in $(ECO2_PATCHES); do patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $$p || exit 1; done
	touch $@

# synthesis of the 1.2 RTL with the 1.0 script and settings
eco2-synth: $(ECO2_FLOW)/1_synth.v

$(ECO2_FLOW)/1_synth.v: eco/eco1/rtl.patch eco/eco2/rtl.patch $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl | $(ECO2_SRC)/.patched
	mkdir -p $(ECO2_FLOW)/reports $(ECO2_FLOW)/logs
	RTL_FILES="$(ECO2_RTL)" FLOW_REPORTS=$(ECO2_FLOW)/reports SYNTH_STAGES=$(ECO2_FLOW)/1_synth_stages \
		SYNTH_SDC=$(SDC_FUNC) SYNTH_NETLIST=$@ $(SYNTH_RUN) 2>&1 | tee $(ECO2_FLOW)/logs/1_synth.log; \
		test $${PIPESTATUS[0]} -eq 0

# the 1.2 sources, bench, coverage and mutants
ECO2_CONFIG = signoff/dugong_tae_eco2.toml
ECO2_BENCH ?= build/signoff_bench_eco2

eco2-bench: $(ECO2_SRC)/.patched
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants --out $(ECO2_BENCH)

eco2-model-test: $(ECO2_SRC)/.patched
	cd $(ECO2_SRC) && python3 -m pytest -q -p no:cacheprovider model

# the cones of the registers that the patch changes, as edits of the routed database
ECO2_REGISTERS = 'u_grad.take_event$$_SDFF_PP0_' 'u_grad.overrun$$_SDFF_PP0_' 'u_cg_grad.en_q$$_SDFF_PP1_' 'u_ctrl.grad_fresh$$_DFF_P_'

$(ECO2_FLOW)/cone.tcl: $(ECO2_FLOW)/1_synth.v flow/eco_cone.py
	python3 flow/eco_cone.py $< $@ $(ECO2_FLOW)/cone.txt eco2 $(ECO2_REGISTERS) -- $(ECO1_LEFS)

# the flavours of the detector and sector inputs' delay cells, chosen on 1.1's routed database and sign-off's
# parasitics of it before the ECO runs, so that the sign-off goals can count them
# The plan's session holds both corners, which reads the sector inputs' setup about 6.6 ps below sign-off's
# session of one corner, so a floor of 3 ps keeps about 10 ps at sign-off.
export ECO_PORT_HOLD_TARGET ?= 10
export ECO_PORT_SETUP_FLOOR ?= 3
ECO2_SIGNOFF_11 ?= $(ECO1_SIGNOFF_OUT)

eco2-plan: $(ECO2_FLOW)/ports.tcl

$(ECO2_FLOW)/ports.tcl: $(ECO1_FLOW)/eco1.odb flow/eco_ports.tcl flow/corners.tcl $(SDC_FUNC) $(SDC_SHIFT) \
		$(ECO2_SIGNOFF_11)/parasitics/SS.spef $(ECO2_SIGNOFF_11)/parasitics/FF.spef
	mkdir -p $(ECO2_FLOW)/logs
	rm -f $(ECO2_FLOW)/logs/ports.log
	ECO_DB_IN=$(ECO1_FLOW)/eco1.odb ECO_PORTS_OUT=$@.part ECO_PORTS_TABLE=$(ECO2_FLOW)/ports.txt \
		ECO_SPEF_SS=$(ECO2_SIGNOFF_11)/parasitics/SS.spef ECO_SPEF_FF=$(ECO2_SIGNOFF_11)/parasitics/FF.spef \
		$(PNR_RUN) -log $(ECO2_FLOW)/logs/ports.log flow/eco_ports.tcl
	mv $@.part $@

# 1.1's routed database on sign-off's parasitics of it; the new register and the cones go in, dead gates go
# out, the port paths' delay cells change flavour, the new cells are placed with every standing cell locked,
# and the touched nets are routed anew
.PHONY: eco2 eco2-equivalence

# a new register's hold is mended to 15 ps at the fast corner before routing, and the new cells on a
# changed register's slow path take the fastest flavour until it has 20 ps of setup at the slow corner
ECO2_HOLD_TARGET ?= 15
ECO2_SETUP_TARGET ?= 20

eco2: $(ECO2_FLOW)/final.gds

$(ECO2_FLOW)/eco2.odb: $(ECO1_FLOW)/eco1.odb $(ECO2_FLOW)/cone.tcl $(ECO2_FLOW)/ports.tcl flow/eco2_registers.tcl \
		flow/corners.tcl flow/eco_patch.tcl $(SDC_FUNC) $(SDC_SHIFT) \
		$(ECO2_SIGNOFF_11)/parasitics/SS.spef $(ECO2_SIGNOFF_11)/parasitics/FF.spef
	rm -f $(ECO2_FLOW)/logs/eco2.log
	ECO_HOLD_TARGET=$(ECO2_HOLD_TARGET) ECO_SETUP_TARGET=$(ECO2_SETUP_TARGET) ECO_DB_IN=$(ECO1_FLOW)/eco1.odb ECO_CONE_TCL=$(ECO2_FLOW)/cone.tcl ECO_OUT=$(ECO2_FLOW) ECO_PREFIX=eco2 \
		ECO_REGISTERS_TCL=flow/eco2_registers.tcl ECO_PORTS_TCL=$(ECO2_FLOW)/ports.tcl \
		ECO_SPEF_SS=$(ECO2_SIGNOFF_11)/parasitics/SS.spef ECO_SPEF_FF=$(ECO2_SIGNOFF_11)/parasitics/FF.spef \
		FLOW_REPORTS=$(ECO2_FLOW)/reports $(PNR_RUN) -log $(ECO2_FLOW)/logs/eco2.log flow/eco_patch.tcl

$(ECO2_FLOW)/final.gds: $(ECO2_FLOW)/eco2.odb flow/gds_merge.py
	$(GDS_MERGE) -rd def_file=$(ECO2_FLOW)/final.def -rd gds_file=$@ > $(ECO2_FLOW)/logs/gds.log 2>&1 \
		|| { tail -5 $(ECO2_FLOW)/logs/gds.log; exit 1; }

# the ECO's netlist against the 1.2 RTL, in the functional mode
eco2-equivalence: $(ECO2_FLOW)/eco2.odb tools/eqcheck.sh tools/eqcheck_netlist.tcl
	EQUIV_BUILD=$(ECO2)/equivalence FLOW_BUILD=$(ECO2_FLOW) EQUIV_NETLIST_IN=$(ECO2_FLOW)/final.v \
		RTL_FILES="$(ECO2_RTL)" bash tools/eqcheck.sh

# the ECO's sign-off, then the block checks, the regional clocks on the RTL and both netlists, and the region
# report on the ECO's layout and sign-off's parasitics of it
ECO2_SIGNOFF_OUT ?= build/signoff/dugong_tae_eco2
ECO2_CHECKS = DESIGN_JSON=$(ECO2_SRC)/design.json CHECK_RTL="$(ECO2_RTL)" SCAN_DESIGN=$(ECO2_FLOW)/eco2.odb \
	SCAN_REPORT=$(FLOW_REPORTS)/3_1_scan_chains.rpt GATING_DESIGN=$(ECO2_FLOW)/eco2.odb VT_DEF=$(ECO2_FLOW)/final.def \
	UTILIZATION_DEF=$(ECO2_FLOW)/final.def CLOCK_TREE_DESIGN=$(ECO2_FLOW)/eco2.odb \
	CLOCK_TREE_SPEF=$(ECO2_SIGNOFF_OUT)/parasitics/SS.spef IDLE_POWER_DESIGN=$(ECO2_FLOW)/eco2.odb \
	IDLE_POWER_SPEF=$(ECO2_SIGNOFF_OUT)/parasitics/SS.spef CHECKS_BUILD=build/checks_eco2
ECO2_REGIONS = REGION_REPORT=build/report_eco2 REGION_DESIGN=$(ECO2_FLOW)/eco2.odb \
	REGION_SPEF_SS=$(ECO2_SIGNOFF_OUT)/parasitics/SS.spef REGION_SPEF_FF=$(ECO2_SIGNOFF_OUT)/parasitics/FF.spef \
	REGION_IDLE_SAIF=build/checks_eco2/idle_power/$(IDLE_WINDOW).saif \
	REGION_BUSY_SAIF=build/checks_eco2/idle_power/$(BUSY_WINDOW).saif

.PHONY: eco2-signoff eco2-checks

ECO2_CLOCKS = REGION_CLOCKS_SOURCE=$(ECO2_SRC) REGION_CLOCKS_RELEASE=1.2

eco2-signoff: $(ECO2_FLOW)/final.gds
	status=0; \
	signoff run $(ECO2_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF_OUT) || status=1; \
	$(MAKE) eco2-checks || status=1; \
	exit $$status

eco2-checks: $(ECO2_SRC)/.patched
	status=0; \
	$(MAKE) checks $(ECO2_CHECKS) || status=1; \
	$(MAKE) region_clocks $(ECO2_CLOCKS) CHECKS_BUILD=build/checks_eco2/rtl || status=1; \
	$(MAKE) region_clocks $(ECO2_CLOCKS) REGION_CLOCKS_DESIGN=$(ECO2_FLOW)/1_synth.v CHECKS_BUILD=build/checks_eco2/synth \
		|| status=1; \
	$(MAKE) region_clocks $(ECO2_CLOCKS) REGION_CLOCKS_DESIGN=$(ECO2_FLOW)/final.v CHECKS_BUILD=build/checks_eco2/routed \
		|| status=1; \
	$(MAKE) region-report $(ECO2_REGIONS) || status=1; \
	$(MAKE) path-classes PATHS_DB=$(ECO2_FLOW)/eco2.odb PATHS_SIGNOFF=$(ECO2_SIGNOFF_OUT) PATHS_BUILD=build/paths_eco2 \
		|| status=1; \
	exit $$status
