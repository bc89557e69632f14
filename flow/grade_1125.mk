# The 1.125 GHz grade: release 1.2's sources (build/eco2/src) implemented anew at an 889 ps clk_ch, in
# 1.2's outline and with its pins. The stages are the 1.0 flow's, run by a make of their own on the
# grade's folder, constraints and settings.
GRADE := build/grade_1125
GRADE_FLOW := $(GRADE)/flow
GRADE_SDC_FUNC := constraints/grade_1125/func.sdc
GRADE_RTL = $(ECO2_RTL)

# floorplan: 1.2's outline, so that macros and pins come out where 1.2 has them
GRADE_FLOORPLAN = DIE_SIZE="118.368 177.120"

# placement: the equalizer and sector capture registers at their pins; spare clusters, the flops among them
# plain and unscanned. The library has no mux cell, so AO22x1 stands for one, with a spare inverter for its
# select.
GRADE_PLACE = PLACE_PORT_CAPTURE_PORTS="eq_* sec_*" PLACE_PORT_CAPTURE_DEPTH=3 PLACE_PORT_CAPTURE_INSET=4 \
	SPARE_FLAVOUR=L SPARE_CELLS_PER_TIE=4 \
	SPARE_CELLS="INVx2 10 NAND2x1 10 NOR2x1 10 AOI21x1 6 OAI21x1 6 AOI22x1 4 OAI22x1 4 AO22x1 4 BUFx2 8 DFFHQNx1 6"

# clock trees: the equalizer and sector capture registers on leaves of their own below their gate or the
# control tap, in SLVT flops; SLVT buffers and smaller clusters for a shorter insertion, since the mean
# arrival counts against the port windows. The pad buffers stay LVT, as they serve for delay.
GRADE_CTS = CTS_PORT_LEAF_PORTS="eq_* sec_*" CTS_PORT_LEAF_CELL=BUFx12f_ASAP7_75t_SL CTS_PORT_LEAF_DEPTH=3 \
	CTS_PORT_LEAF_FANOUT=16 CTS_PORT_CAPTURE_FLAVOUR=SL CTS_CLUSTER_SIZE=20 \
	CTS_TRUNK_CELL=BUFx16f_ASAP7_75t_SL CTS_TAP_CELL=BUFx6f_ASAP7_75t_SL CTS_MACRO_CELL=BUFx12f_ASAP7_75t_SL \
	CTS_DETPORT_CELL=BUFx12f_ASAP7_75t_SL CTS_BUFFERS="BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
	BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL"

# timing repair: shift hold chains of the buffer with the lowest ratio of slow to fast delay
GRADE_REPAIR = SHIFT_HOLD_CELL=BUFx12f_ASAP7_75t_SL

GRADE_SETTINGS = $(GRADE_FLOORPLAN) $(GRADE_PLACE) $(GRADE_CTS) $(GRADE_REPAIR)

GRADE_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(GRADE_FLOW) FLOW_REPORTS=$(GRADE_FLOW)/reports \
	FLOW_LOGS=$(GRADE_FLOW)/logs DESIGN_JSON=$(ECO2_SRC)/design.json SDC_FUNC=$(GRADE_SDC_FUNC) \
	EQUIV_BUILD=$(GRADE)/equivalence EQUIV_NETLIST_IN=$(GRADE_FLOW)/3_2_place_gp.v $(GRADE_SETTINGS)

.PHONY: grade-synth grade-floorplan grade-gp grade-place grade-cts grade-route grade grade-equivalence grade-ci-flow

grade-synth: $(ECO2_SRC)/.patched
	$(GRADE_MAKE) synth

grade-floorplan: $(ECO2_SRC)/.patched
	$(GRADE_MAKE) floorplan

grade-gp: $(ECO2_SRC)/.patched
	$(GRADE_MAKE) $(GRADE_FLOW)/3_2_place_gp.odb

grade-place: $(ECO2_SRC)/.patched
	$(GRADE_MAKE) place

grade-cts: $(ECO2_SRC)/.patched
	$(GRADE_MAKE) cts

grade-route: $(ECO2_SRC)/.patched
	$(GRADE_MAKE) route

grade: $(ECO2_SRC)/.patched
	$(GRADE_MAKE) finish

grade-equivalence: $(ECO2_SRC)/.patched
	$(GRADE_MAKE) equivalence

# the flow through global placement, held to both modes' constraints, the grid and the floorplan
grade-ci-flow: $(ECO2_SRC)/.patched
	$(GRADE_MAKE) ci-flow

# constraints and taps of the placement, ahead of routing
GRADE_CONFIG = signoff/dugong_tae_1125.toml

.PHONY: grade-early grade-signoff grade-checks grade-spares grade-picture

grade-early: $(ECO2_SRC)/.patched
	$(GRADE_MAKE) early SIGNOFF_CONFIG=$(GRADE_CONFIG) SIGNOFF_EARLY=build/signoff_early_1125

# the grade's sign-off, then the block checks, the pins against 1.2's, the regional clocks on the routed
# netlist, the region report and the path classes, on the grade's layout and sign-off's parasitics of it.
# Utilization is judged at placement, where the specification sets it.
GRADE_SIGNOFF_OUT ?= build/signoff/dugong_tae_1125
GRADE_FINAL_DB = $(GRADE_FLOW)/7_eco.odb
GRADE_CHECKS = DESIGN_JSON=$(ECO2_SRC)/design.json CHECK_RTL="$(ECO2_RTL)" SDC_FUNC=$(GRADE_SDC_FUNC) \
	SCAN_DESIGN=$(GRADE_FINAL_DB) SCAN_REPORT=$(GRADE_FLOW)/reports/3_1_scan_chains.rpt GATING_DESIGN=$(GRADE_FINAL_DB) \
	VT_DEF=$(GRADE_FLOW)/eco_final.def UTILIZATION_DEF=$(GRADE_FLOW)/3_3_place_dp.def CLOCK_TREE_DESIGN=$(GRADE_FINAL_DB) \
	CLOCK_TREE_SPEF=$(GRADE_SIGNOFF_OUT)/parasitics/SS.spef IDLE_POWER_DESIGN=$(GRADE_FINAL_DB) \
	IDLE_POWER_SPEF=$(GRADE_SIGNOFF_OUT)/parasitics/SS.spef WORKLOAD_PLUSARGS=+period_ns=0.889 PINS_DEF=$(GRADE_FLOW)/eco_final.def CHECKS_BUILD=build/checks_1125
GRADE_REGIONS = REGION_REPORT=build/report_1125 REGION_DESIGN=$(GRADE_FINAL_DB) SDC_FUNC=$(GRADE_SDC_FUNC) \
	REGION_SPEF_SS=$(GRADE_SIGNOFF_OUT)/parasitics/SS.spef REGION_SPEF_FF=$(GRADE_SIGNOFF_OUT)/parasitics/FF.spef \
	REGION_IDLE_SAIF=build/checks_1125/idle_power/$(IDLE_WINDOW).saif \
	REGION_BUSY_SAIF=build/checks_1125/idle_power/$(BUSY_WINDOW).saif

grade-signoff: $(ECO2_SRC)/.patched
	$(MAKE) grade-eco
	status=0; \
	signoff run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF_OUT) || status=1; \
	$(MAKE) grade-checks || status=1; \
	exit $$status

grade-checks: $(ECO2_SRC)/.patched
	status=0; \
	$(MAKE) checks pins $(GRADE_CHECKS) || status=1; \
	$(MAKE) region_clocks $(ECO2_CLOCKS) REGION_CLOCKS_DESIGN=$(GRADE_FLOW)/eco_final.v CHECKS_BUILD=build/checks_1125/routed \
		|| status=1; \
	$(MAKE) region-report $(GRADE_REGIONS) || status=1; \
	$(MAKE) path-classes SDC_FUNC=$(GRADE_SDC_FUNC) PATHS_DB=$(GRADE_FINAL_DB) PATHS_SIGNOFF=$(GRADE_SIGNOFF_OUT) \
		PATHS_BUILD=build/paths_1125 || status=1; \
	exit $$status

# The closing ECO on the routed database, with sign-off's parasitics of it. A plan step gives the delay
# cells of the detector inputs faster flavours while their hold keeps 10 ps at FF, and the ECO stage swaps
# them in place. It then sets the hold chains of the equalizer and sector inputs a stage at a time, to 6 ps
# of hold at FF where setup at SS keeps 3 ps (a session of both corners reads setup about 6 ps below
# sign-off's), and repairs the last setup and hold misses with every standing cell locked.
GRADE_ROUTED_SIGNOFF ?= build/signoff/dugong_tae_1125_routed
GRADE_ECO_SPEF = ECO_SPEF_SS=$(GRADE_ROUTED_SIGNOFF)/parasitics/SS.spef ECO_SPEF_FF=$(GRADE_ROUTED_SIGNOFF)/parasitics/FF.spef

.PHONY: grade-routed-parasitics grade-eco-plan grade-eco

grade-routed-parasitics: $(ECO2_SRC)/.patched
	$(GRADE_MAKE) finish
	[ $(GRADE_ROUTED_SIGNOFF)/parasitics/FF.spef -nt $(GRADE_FLOW)/final.def ] || \
		signoff run $(GRADE_CONFIG) -D layout=$(GRADE_FLOW)/final --only parasitics --out $(GRADE_ROUTED_SIGNOFF)

grade-eco-plan: $(GRADE_FLOW)/ports.tcl

$(GRADE_FLOW)/ports.tcl: $(GRADE_FLOW)/6_final.odb flow/eco_ports.tcl flow/corners.tcl $(GRADE_SDC_FUNC) $(SDC_SHIFT) \
		$(GRADE_ROUTED_SIGNOFF)/parasitics/SS.spef $(GRADE_ROUTED_SIGNOFF)/parasitics/FF.spef
	rm -f $(GRADE_FLOW)/logs/ports.log
	ECO_DB_IN=$(GRADE_FLOW)/6_final.odb ECO_PORTS_OUT=$@.part ECO_PORTS_TABLE=$(GRADE_FLOW)/ports.txt $(GRADE_ECO_SPEF) \
		SDC_FUNC=$(GRADE_SDC_FUNC) ECO_PORT_HOLD_INPUTS= ECO_PORT_HOLD_TARGET=10 ECO_PORT_SETUP_FLOOR=3 \
		$(PNR_RUN) -log $(GRADE_FLOW)/logs/ports.log flow/eco_ports.tcl
	mv $@.part $@

grade-eco: grade-routed-parasitics
	$(MAKE) $(GRADE_FLOW)/ports.tcl
	$(GRADE_MAKE) eco $(GRADE_ECO_SPEF) ECO_PORTS_TCL=$(GRADE_FLOW)/ports.tcl ECO_CHAIN_PORTS="eq_* sec_*" \
		ECO_CHAIN_HOLD=6 ECO_CHAIN_SETUP=3

# the table of spare cells, from the routed DEF
grade-spares: report/spares.py
	python3 report/spares.py $(GRADE_FLOW)/eco_final.def runs/grade_1125_spares.csv

# the routed layout for the run records
grade-picture:
	PICTURE_DEF=$(GRADE_FLOW)/eco_final.def PICTURE_PNG=runs/grade_1125.png PICTURE_RESOLUTION=0.3 $(PICTURE_RUN) flow/picture.tcl \
		> $(GRADE_FLOW)/logs/layout_picture.log 2>&1
