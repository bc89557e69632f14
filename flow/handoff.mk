# hand-off views: database, GDS, abstract, a timing view for each mode and corner, netlist, parasitics
# and constraints. The timing views are written from the constraints without the port drivers, since a
# driver would be counted into every arc, and each in a session of its own with one corner loaded. They
# are timed on sign-off's parasitics, which the hand-off also carries, so that a top times the block as
# sign-off did.
# make handoff writes the views of release 1.2 (ECO 2's layout) into build/handoff and those of the 1.125 GHz
# grade into build/handoff_1125, each with its trunk plan and region report; the two share outline and pins.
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

# sign-off picks the register nearest the mean clock arrival in each corner's session and audits the
# constraints at SS, so the hand-off constraints carry the registers picked at SS
HANDOFF_ARRIVAL_CORNER = SS

.PHONY: handoff-check handoff-views handoff-views-check

GRADE_HANDOFF = HANDOFF=build/handoff_1125 HANDOFF_CHECK=build/handoff_check_1125 HANDOFF_DB=$(GRADE_FINAL_DB) \
	HANDOFF_GDS=$(GRADE_FLOW)/eco_final.gds HANDOFF_SIGNOFF=$(GRADE_SIGNOFF_OUT) HANDOFF_REGIONS=build/report_1125 \
	HANDOFF_DEF=$(GRADE_FLOW)/eco_final.def SDC_FUNC=$(GRADE_SDC_FUNC)

handoff:
	$(MAKE) handoff-views
	$(MAKE) handoff-views $(GRADE_HANDOFF)

handoff-check:
	$(MAKE) handoff-views-check
	$(MAKE) handoff-views-check $(GRADE_HANDOFF)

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
		--signoff-timing $(HANDOFF_SIGNOFF)/timing --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --modes func shift
