# worst slack of each path class, setup at the slow corner and hold at the fast one, in both modes. Each
# mode and corner has a session of its own on sign-off's parasitics and its copies of the kit's libraries,
# so a layout is timed here as sign-off times it.
PATHS_DB ?= $(B)/6_final.odb
PATHS_SIGNOFF ?= $(SIGNOFF_OUT)
PATHS_SPEF_SS ?= $(PATHS_SIGNOFF)/parasitics/SS.spef
PATHS_SPEF_FF ?= $(PATHS_SIGNOFF)/parasitics/FF.spef
PATHS_LIBERTY ?= $(PATHS_SIGNOFF)/liberty
PATHS_BUILD ?= build/paths
# a layout before routing: no parasitics given, and PATHS_TREE=0 before the clock tree
PATHS_TREE ?= 1

.PHONY: path-classes
path-classes: $(PATHS_DB) $(PATHS_SPEF_SS) $(PATHS_SPEF_FF) $(SDC_FUNC) $(SDC_SHIFT) report/path_classes.tcl
	rm -rf $(PATHS_BUILD)
	mkdir -p $(PATHS_BUILD)
	status=0; \
	for mode in func shift; do \
		sdc=$(SDC_FUNC); test $$mode = shift && sdc=$(SDC_SHIFT); \
		for corner in SS FF; do \
			spef=$(PATHS_SPEF_SS); test $$corner = FF && spef=$(PATHS_SPEF_FF); \
			PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_TREE=$(PATHS_TREE) PATHS_DB=$(PATHS_DB) PATHS_SPEF=$$spef PATHS_SDC=$$sdc \
				PATHS_LIBERTY=$(PATHS_LIBERTY) PATHS_OUT=$(PATHS_BUILD)/$${mode}_$$corner.txt \
				$(PNR_RUN) -log $(PATHS_BUILD)/$${mode}_$$corner.log report/path_classes.tcl > /dev/null || status=1; \
			cat $(PATHS_BUILD)/$${mode}_$$corner.txt 2>/dev/null || tail -5 $(PATHS_BUILD)/$${mode}_$$corner.log; \
			echo; \
		done; \
	done; \
	exit $$status
