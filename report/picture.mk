# the floorplan picture and the trunk plan, both from the routed DEF
LAYOUT_LEFS ?= $(GDS_LEFS)
PYTHON_EXE ?= python3

FLOORPLAN_DEF ?= $(B)/final.def
FLOORPLAN_PNG ?= doc/floorplan.png
# the region report's cell groups; set empty, each cell takes the unit of the nearest register
FLOORPLAN_GROUPS ?= build/report/cell_groups.csv

TRUNK_PLAN_DEF ?= $(B)/final.def
TRUNK_PLAN_LATENCY ?= build/report/clock_latency.csv
TRUNK_PLAN_DOC ?= doc/trunk.rst

.PHONY: floorplan-picture trunk-plan eco1-picture eco2-picture

floorplan-picture: $(FLOORPLAN_DEF) $(FLOORPLAN_GROUPS) report/floorplan_picture.py
	$(PYTHON_EXE) report/floorplan_picture.py --def $(FLOORPLAN_DEF) --lef $(LAYOUT_LEFS) \
		$(if $(FLOORPLAN_GROUPS),--groups $(FLOORPLAN_GROUPS)) --output $(FLOORPLAN_PNG)

trunk-plan: $(TRUNK_PLAN_DEF) $(TRUNK_PLAN_LATENCY) report/trunk_plan.py
	$(PYTHON_EXE) report/trunk_plan.py --def $(TRUNK_PLAN_DEF) --lef $(LAYOUT_LEFS) \
		--latency $(TRUNK_PLAN_LATENCY) --doc $(TRUNK_PLAN_DOC)

# the standing cells around ECO 1, with its cells highlighted
eco1-picture: $(ECO1_FLOW)/eco1.odb report/eco_picture.tcl
	PICTURE_DEF=$(ECO1_FLOW)/final.def PICTURE_PNG=runs/eco1.png PICTURE_PREFIX=eco1 PICTURE_RESOLUTION=0.03 \
		$(PICTURE_RUN) report/eco_picture.tcl > $(ECO1_FLOW)/logs/eco1_picture.log 2>&1

# the standing cells around ECO 2's cone, with its cells highlighted
eco2-picture: $(ECO2_FLOW)/eco2.odb report/eco_picture.tcl
	PICTURE_DEF=$(ECO2_FLOW)/final.def PICTURE_PNG=runs/eco2.png PICTURE_PREFIX=eco2 PICTURE_RESOLUTION=0.03 \
		$(PICTURE_RUN) report/eco_picture.tcl > $(ECO2_FLOW)/logs/eco2_picture.log 2>&1
