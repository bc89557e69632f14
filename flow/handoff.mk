# hand-off views: database, GDS, abstract, a timing view for each mode and corner, netlist, parasitics
# and constraints. The timing views are written from the constraints without the port drivers, since a
# driver would be counted into every arc, and each in a session of its own with one corner loaded. They
# are timed on sign-off's parasitics, which the hand-off also carries, so that a top times the block as
# sign-off did.
# make handoff writes the views of release 1.2 (ECO 2's layout) into build/handoff, those of the 1.125 GHz
# grade (release 2.0) into build/handoff_1125 and those of release 2.4 (the grade's flow on the 2.4
# sources) into build/handoff_2_4, each with its trunk plan and region report; all three share outline and
# pins. The targets of releases 2.1 to 2.3 below are no longer part of make handoff.
HANDOFF ?= build/handoff
HANDOFF_DB ?= $(ECO2_FLOW)/eco2.odb
HANDOFF_GDS ?= $(ECO2_FLOW)/final.gds
HANDOFF_SIGNOFF ?= $(ECO2_SIGNOFF_OUT)
HANDOFF_SPEF_SS ?= $(HANDOFF_SIGNOFF)/parasitics/SS.spef
HANDOFF_SPEF_TT ?= $(HANDOFF_SIGNOFF)/parasitics/TT.spef
HANDOFF_SPEF_FF ?= $(HANDOFF_SIGNOFF)/parasitics/FF.spef
HANDOFF_CHECK ?= build/handoff_check
HANDOFF_REGIONS ?= build/report_eco2
HANDOFF_DEF ?= $(ECO2_FLOW)/final.def
# an earlier release's abstract, whose pins the views must keep, and the GDS that the mask list starts from
HANDOFF_PINS_REFERENCE ?=
HANDOFF_MASKS_FROM ?=

# sign-off picks the register nearest the mean clock arrival in each corner's session and audits the
# constraints at SS, so the hand-off constraints carry the registers picked at SS
HANDOFF_ARRIVAL_CORNER = SS

.PHONY: handoff-check handoff-views handoff-views-check

GRADE_GDS = $(GRADE_FLOW)/eco_final.gds
GRADE_HANDOFF = HANDOFF=build/handoff_1125 HANDOFF_CHECK=build/handoff_check_1125 HANDOFF_DB=$(GRADE_FINAL_DB) \
	HANDOFF_GDS=$(GRADE_GDS) HANDOFF_SIGNOFF=$(GRADE_SIGNOFF_OUT) HANDOFF_REGIONS=build/report_1125 \
	HANDOFF_DEF=$(GRADE_FLOW)/eco_final.def SDC_FUNC=$(GRADE_SDC_FUNC) HANDOFF_PINS_REFERENCE=build/handoff/dugong_tae.lef

# release 2.1, a metal-only ECO on the grade, with the grade's constraints; its database and sign-off
# folder are set in flow/eco3.mk
ECO3_GDS ?= $(ECO3_FLOW)/final.gds
ECO3_DEF ?= $(ECO3_FLOW)/final.def
ECO3_REGION_REPORT ?= build/report_eco3
ECO3_HANDOFF_DIR ?= build/handoff_2_1
ECO3_HANDOFF_CHECK ?= build/handoff_check_2_1
ECO3_HANDOFF = HANDOFF=$(ECO3_HANDOFF_DIR) HANDOFF_CHECK=$(ECO3_HANDOFF_CHECK) HANDOFF_DB=$(ECO3_FINAL_DB) \
	HANDOFF_GDS=$(ECO3_GDS) HANDOFF_SIGNOFF=$(ECO3_SIGNOFF_OUT) HANDOFF_REGIONS=$(ECO3_REGION_REPORT) \
	HANDOFF_DEF=$(ECO3_DEF) SDC_FUNC=$(GRADE_SDC_FUNC) HANDOFF_PINS_REFERENCE=build/handoff_1125/dugong_tae.lef \
	HANDOFF_MASKS_FROM=$(GRADE_GDS)

# release 2.2, ECO 4 on 2.1, whose cells differ from 2.1's; its database and sign-off folder are set in
# flow/eco4.mk
ECO4_HANDOFF = HANDOFF=build/handoff_2_2 HANDOFF_CHECK=build/handoff_check_2_2 HANDOFF_DB=$(ECO4_FINAL_DB) \
	HANDOFF_GDS=$(ECO4_FLOW)/final.gds HANDOFF_SIGNOFF=$(ECO4_SIGNOFF_OUT) HANDOFF_REGIONS=build/report_eco4 \
	HANDOFF_DEF=$(ECO4_FLOW)/final.def SDC_FUNC=$(GRADE_SDC_FUNC) HANDOFF_PINS_REFERENCE=build/handoff_1125/dugong_tae.lef \
	HANDOFF_MASKS_FROM=$(ECO3_GDS) MASKS_OUT=runs/eco4_masks.csv HANDOFF_MASKS_SAME=

# release 2.4, the grade's flow on the 2.4 sources; its database and sign-off folder are set in
# flow/rel24.mk
REL24_HANDOFF = HANDOFF=build/handoff_2_4 HANDOFF_CHECK=build/handoff_check_2_4 HANDOFF_DB=$(REL24_FINAL_DB) \
	HANDOFF_GDS=$(REL24_FLOW)/slew_final.gds HANDOFF_SIGNOFF=$(REL24_SIGNOFF_OUT) HANDOFF_REGIONS=build/report_rel24 \
	HANDOFF_DEF=$(REL24_FLOW)/slew_final.def SDC_FUNC=$(GRADE_SDC_FUNC) HANDOFF_PINS_REFERENCE=build/handoff_1125/dugong_tae.lef

# release 2.5, the grade's flow on the 2.5 sources; its database and sign-off folder are set in
# flow/rel25.mk
REL25_HANDOFF = HANDOFF=build/handoff_2_5 HANDOFF_CHECK=build/handoff_check_2_5 HANDOFF_DB=$(REL25_FINAL_DB) \
	HANDOFF_GDS=$(REL25_FLOW)/slew_final.gds HANDOFF_SIGNOFF=$(REL25_SIGNOFF_OUT) HANDOFF_REGIONS=build/report_rel25 \
	HANDOFF_DEF=$(REL25_FLOW)/slew_final.def SDC_FUNC=$(GRADE_SDC_FUNC) HANDOFF_PINS_REFERENCE=build/handoff_1125/dugong_tae.lef

# release 2.3, ECO 5 on 2.2 in all layers; its database and sign-off folder are set in flow/eco5.mk
ECO5_HANDOFF = HANDOFF=build/handoff_2_3 HANDOFF_CHECK=build/handoff_check_2_3 HANDOFF_DB=$(ECO5_FINAL_DB) \
	HANDOFF_GDS=$(ECO5_FLOW)/final.gds HANDOFF_SIGNOFF=$(ECO5_SIGNOFF_OUT) HANDOFF_REGIONS=build/report_eco5 \
	HANDOFF_DEF=$(ECO5_FLOW)/final.def SDC_FUNC=$(GRADE_SDC_FUNC) HANDOFF_PINS_REFERENCE=build/handoff_1125/dugong_tae.lef \
	HANDOFF_MASKS_FROM=$(ECO4_FLOW)/final.gds MASKS_OUT=runs/eco5_masks.csv HANDOFF_MASKS_SAME=

.PHONY: handoff-rel25 handoff-rel25-check handoff-rel24 handoff-rel24-check handoff-eco3 handoff-eco3-check handoff-eco4 handoff-eco4-check handoff-eco5 handoff-eco5-check masks masks-eco4 \
	masks-eco5

handoff:
	$(MAKE) handoff-views
	$(MAKE) handoff-views $(GRADE_HANDOFF)
	$(MAKE) handoff-rel25

handoff-check:
	$(MAKE) handoff-views-check
	$(MAKE) handoff-views-check $(GRADE_HANDOFF)
	$(MAKE) handoff-rel25-check

handoff-rel25:
	$(MAKE) handoff-views $(REL25_HANDOFF)

handoff-rel25-check:
	$(MAKE) handoff-views-check $(REL25_HANDOFF)

handoff-rel24:
	$(MAKE) handoff-views $(REL24_HANDOFF)

handoff-rel24-check:
	$(MAKE) handoff-views-check $(REL24_HANDOFF)

handoff-eco3:
	$(MAKE) handoff-views $(ECO3_HANDOFF)

handoff-eco3-check:
	$(MAKE) handoff-views-check $(ECO3_HANDOFF)

handoff-eco4:
	$(MAKE) handoff-views $(ECO4_HANDOFF)

handoff-eco4-check:
	$(MAKE) handoff-views-check $(ECO4_HANDOFF)

handoff-eco5:
	$(MAKE) handoff-views $(ECO5_HANDOFF)

handoff-eco5-check:
	$(MAKE) handoff-views-check $(ECO5_HANDOFF)

# the mask list: shapes in one file only on each GDS layer, and the instances; the committed lists hold 2.1
# against 2.0, 2.2 against 2.1 and 2.3 against 2.2
MASKS_FROM ?= $(GRADE_GDS)
MASKS_TO ?= $(ECO3_GDS)
MASKS_OUT ?= runs/eco3_masks.csv
MASKS_RUN = $(PYTHON_EXE) report/masks.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp \
	--macros "$(MACRO_MASTERS)"

masks: report/masks.py
	$(MASKS_RUN) $(MASKS_FROM) $(MASKS_TO) $(MASKS_OUT)

masks-eco4: report/masks.py
	$(MASKS_RUN) --command "make masks-eco4" $(ECO3_GDS) $(ECO4_FLOW)/final.gds runs/eco4_masks.csv

masks-eco5: report/masks.py
	$(MASKS_RUN) --command "make masks-eco5" $(ECO4_FLOW)/final.gds $(ECO5_FLOW)/final.gds runs/eco5_masks.csv

handoff-views: $(HANDOFF_DB) $(HANDOFF_GDS) $(HANDOFF_SPEF_SS) $(HANDOFF_SPEF_TT) $(HANDOFF_SPEF_FF) \
		flow/handoff.tcl flow/handoff_sdc.tcl flow/handoff_session.tcl $(SDC_FUNC) $(SDC_SHIFT)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs
	HANDOFF_CORNER=$(HANDOFF_ARRIVAL_CORNER) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF_$(HANDOFF_ARRIVAL_CORNER)) \
		HANDOFF_SOURCE_SDC=$(SDC_FUNC) HANDOFF_PROBE=$(HANDOFF)/logs/func_probe.sdc HANDOFF_OUT=$(HANDOFF)/dugong_tae_func.sdc \
		$(PNR_RUN) -log $(HANDOFF)/logs/func_sdc.log flow/handoff_sdc.tcl > /dev/null \
		|| { tail -3 $(HANDOFF)/logs/func_sdc.log; exit 1; }
	grep 'mean arrival of' $(HANDOFF)/logs/func_sdc.log
	cp $(SDC_SHIFT) $(HANDOFF)/dugong_tae_shift.sdc
	for mode in func shift; do \
		grep -v '^set_driving_cell' $(HANDOFF)/dugong_tae_$$mode.sdc > $(HANDOFF)/logs/$${mode}_views.sdc; \
		for corner in SS TT FF; do \
			spef=$(HANDOFF_SPEF_SS); test $$corner = TT && spef=$(HANDOFF_SPEF_TT); test $$corner = FF && spef=$(HANDOFF_SPEF_FF); \
			HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$$spef \
				HANDOFF_SDC=$(HANDOFF)/logs/$${mode}_views.sdc \
				$(PNR_RUN) -log $(HANDOFF)/logs/$${mode}_$$corner.log flow/handoff.tcl > /dev/null \
				|| { tail -3 $(HANDOFF)/logs/$${mode}_$$corner.log; exit 1; }; \
		done; \
	done
	cp $(HANDOFF_DB) $(HANDOFF)/dugong_tae.odb
	cp $(HANDOFF_GDS) $(HANDOFF)/dugong_tae.gds
	cp $(HANDOFF_SPEF_SS) $(HANDOFF)/dugong_tae.spef
	cp $(HANDOFF_REGIONS)/regions.txt $(HANDOFF)/regions.txt
	printf 'Trunk plan\n==========\n\nLayout %s, latencies from %s.\n\n.. trunk-plan begin\n.. trunk-plan end\n' \
		$(HANDOFF_DEF) $(HANDOFF_REGIONS)/clock_latency.csv > $(HANDOFF)/trunk_plan.rst
	$(PYTHON_EXE) report/trunk_plan.py --def $(HANDOFF_DEF) --lef $(LAYOUT_LEFS) \
		--latency $(HANDOFF_REGIONS)/clock_latency.csv --doc $(HANDOFF)/trunk_plan.rst
	$(if $(HANDOFF_MASKS_FROM),$(MASKS_RUN) --command "make handoff" $(HANDOFF_MASKS_FROM) $(HANDOFF_GDS) $(HANDOFF)/masks.csv)

# the views read back: abstract against GDS, the timing views against the netlist, both modes'
# constraints in fresh sessions, and the port slacks of a top of each timing view against sign-off's in
# the view's mode
handoff-views-check: flow/handoff_check.tcl flow/handoff_views.py flow/handoff_session.tcl
	rm -rf $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)
	python3 flow/handoff_views.py top $(HANDOFF)/dugong_tae.v $(HANDOFF_CHECK)/top.v
	for mode in func shift; do \
		for corner in SS TT FF; do \
			HANDOFF_STEP=netlist HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF=$(HANDOFF) \
				HANDOFF_CHECK_OUT=$(HANDOFF_CHECK)/$${mode}_$$corner.tsv \
				$(PNR_RUN) -log $(HANDOFF_CHECK)/$${mode}_$$corner.log flow/handoff_check.tcl > /dev/null \
				|| { tail -3 $(HANDOFF_CHECK)/$${mode}_$$corner.log; exit 1; }; \
			HANDOFF_STEP=top HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF=$(HANDOFF) HANDOFF_TOP=$(HANDOFF_CHECK)/top.v \
				HANDOFF_ARRIVALS=$(HANDOFF_CHECK)/$${mode}_$$corner.tsv HANDOFF_CHECK_OUT=$(HANDOFF_CHECK)/top_$${mode}_$$corner.tsv \
				$(PNR_RUN) -log $(HANDOFF_CHECK)/top_$${mode}_$$corner.log flow/handoff_check.tcl > /dev/null \
				|| { tail -3 $(HANDOFF_CHECK)/top_$${mode}_$$corner.log; exit 1; }; \
		done; \
	done
	python3 flow/handoff_views.py check --views $(HANDOFF) --check $(HANDOFF_CHECK) \
		--signoff-timing $(HANDOFF_SIGNOFF)/timing --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --modes func shift \
		$(if $(HANDOFF_PINS_REFERENCE),--pins-reference $(HANDOFF_PINS_REFERENCE))
	$(if $(HANDOFF_MASKS_FROM),$(MAKE) handoff-masks-check)

# the mask list rebuilt from the hand-off's GDS must match the hand-off's list and the committed one, below
# their first lines, which name the files; a metal-only release keeps every standard cell and macro
HANDOFF_MASKS_SAME ?= --same-instances

.PHONY: handoff-masks-check

handoff-masks-check:
	mkdir -p $(HANDOFF_CHECK)
	$(MASKS_RUN) --command "make handoff-check" $(HANDOFF_MASKS_SAME) $(HANDOFF_MASKS_FROM) $(HANDOFF)/dugong_tae.gds \
		$(HANDOFF_CHECK)/masks.csv
	for list in $(HANDOFF)/masks.csv $(MASKS_OUT); do \
		test -f $$list || { echo "masks: cannot compare, no $$list"; exit 1; }; \
		cmp <(tail -n +2 $$list) <(tail -n +2 $(HANDOFF_CHECK)/masks.csv) > /dev/null \
			|| { echo "masks: FAILED, $$list differs from the list of $(HANDOFF)/dugong_tae.gds"; exit 1; }; \
		echo "masks: $$list matches the list of $(HANDOFF)/dugong_tae.gds"; \
	done
