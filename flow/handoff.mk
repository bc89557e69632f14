# hand-off views: GDS, abstract, a timing view for each corner, netlist, parasitics and constraints.
# The views are written from the constraints without the port drivers, since a driver would be counted
# into every arc, and each corner in a session of its own.
HANDOFF ?= build/handoff
HANDOFF_DB ?= $(B)/6_final.odb
HANDOFF_GDS ?= $(B)/final.gds

handoff: $(HANDOFF_DB) $(HANDOFF_GDS) flow/handoff.tcl $(SDC_FUNC) $(SDC_SHIFT)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs
	grep -v '^set_driving_cell' $(SDC_FUNC) > $(HANDOFF)/logs/views.sdc
	for corner in SS TT FF; do \
		HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SDC=$(HANDOFF)/logs/views.sdc \
			$(PNR_RUN) -log $(HANDOFF)/logs/$$corner.log flow/handoff.tcl > /dev/null || exit 1; \
	done
	cp $(HANDOFF_GDS) $(HANDOFF)/dugong_tae.gds
	cp $(SDC_FUNC) $(HANDOFF)/dugong_tae_func.sdc
	cp $(SDC_SHIFT) $(HANDOFF)/dugong_tae_shift.sdc
