# The 1.125 GHz grade: release 1.2's sources (build/eco2/src) implemented anew at an 889 ps clk_ch, in
# 1.2's outline and with its pins. The stages are the 1.0 flow's, run by a make of their own on the
# grade's folder, constraints and settings.
GRADE := build/grade_1125
GRADE_FLOW := $(GRADE)/flow
GRADE_SDC_FUNC := constraints/grade_1125/func.sdc
GRADE_RTL = $(ECO2_RTL)

# floorplan: 1.2's outline, so that macros and pins come out where 1.2 has them
GRADE_FLOORPLAN = DIE_SIZE="118.368 177.120"

# placement: spare clusters, the flops among them plain and unscanned. The library has no mux cell, so
# AO22x1 stands for one, with a spare inverter for its select.
GRADE_PLACE = SPARE_FLAVOUR=L SPARE_CELLS_PER_TIE=4 \
	SPARE_CELLS="INVx2 10 NAND2x1 10 NOR2x1 10 AOI21x1 6 OAI21x1 6 AOI22x1 4 OAI22x1 4 AO22x1 4 BUFx2 8 DFFHQNx1 6"

# clock trees: the equalizer and sector capture registers on leaves of their own, straight from their
# gate or tap; smaller clusters for faster leaves, since the mean arrival counts against the port windows
GRADE_CTS = CTS_PORT_LEAF_PORTS="eq_* sec_*" CTS_PORT_LEAF_CELL=BUFx12f_ASAP7_75t_L CTS_PORT_LEAF_DEPTH=3 \
	CTS_PORT_LEAF_FANOUT=16 CTS_CLUSTER_SIZE=20

# timing repair: shift hold chains of the buffer with the lowest ratio of slow to fast delay
GRADE_REPAIR = SHIFT_HOLD_CELL=BUFx12f_ASAP7_75t_SL

GRADE_SETTINGS = $(GRADE_FLOORPLAN) $(GRADE_PLACE) $(GRADE_CTS) $(GRADE_REPAIR)

GRADE_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(GRADE_FLOW) FLOW_REPORTS=$(GRADE_FLOW)/reports \
	FLOW_LOGS=$(GRADE_FLOW)/logs DESIGN_JSON=$(ECO2_SRC)/design.json SDC_FUNC=$(GRADE_SDC_FUNC) \
	EQUIV_BUILD=$(GRADE)/equivalence EQUIV_NETLIST_IN=$(GRADE_FLOW)/3_2_place_gp.v $(GRADE_SETTINGS)

.PHONY: grade-synth grade-floorplan grade-gp grade-place grade-cts grade-route grade grade-equivalence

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
