# inputs, each replaceable on the command line
REGION_REPORT ?= build/report
REGION_DESIGN ?= $(B)/6_final.odb
REGION_SPEF_SS ?= $(SIGNOFF_OUT)/parasitics/SS.spef
REGION_SPEF_FF ?= $(SIGNOFF_OUT)/parasitics/FF.spef
REGION_SDC ?= $(SDC_FUNC)
REGION_SHIFT_SDC ?= $(SDC_SHIFT)
REGION_IDLE_SAIF ?= build/checks_final/idle_power/$(IDLE_WINDOW).saif
REGION_BUSY_SAIF ?= build/checks_final/idle_power/$(BUSY_WINDOW).saif

# one corner and mode in a session of its own; the power needs the windows' activity, and is read at SS
define region_session
REGION_DESIGN=$(REGION_DESIGN) REGION_SPEF=$(REGION_SPEF_$(1)) REGION_CORNER=$(1) REGION_MODE=$(2) \
	REGION_SDC=$(if $(filter shift,$(2)),$(REGION_SHIFT_SDC),$(REGION_SDC)) REGION_IDLE_SAIF=$(3) REGION_BUSY_SAIF=$(4) \
	ACTIVITY_SCOPE=$(subst .,/,$(ACTIVITY_SCOPE)) REGION_OUTPUT=$(REGION_REPORT) $(PNR_RUN) report/regions.tcl \
	> $(REGION_REPORT)/logs/$(1)_$(2).log 2>&1; \
status=$$?; grep '^region-report:' $(REGION_REPORT)/logs/$(1)_$(2).log; \
[ $$status -eq 0 ] || { grep -q '^region-report: cannot run' $(REGION_REPORT)/logs/$(1)_$(2).log \
	|| echo "region-report: cannot run, exit status $$status at $(1) in $(2), see $(REGION_REPORT)/logs/$(1)_$(2).log"; exit 1; }
endef

.PHONY: region-report demo-region-report

region-report:
	@$(call need,region-report,$(REGION_DESIGN) $(REGION_SPEF_SS) $(REGION_SPEF_FF) $(REGION_SDC) $(REGION_SHIFT_SDC) \
		$(REGION_IDLE_SAIF) $(REGION_BUSY_SAIF))
	@mkdir -p $(REGION_REPORT)/logs
	@rm -f $(REGION_REPORT)/*.tsv $(REGION_REPORT)/*.csv $(REGION_REPORT)/regions.txt
	@$(call region_session,SS,shift,,)
	@$(call region_session,FF,shift,,)
	@$(call region_session,FF,func,,)
	@$(call region_session,SS,func,$(REGION_IDLE_SAIF),$(REGION_BUSY_SAIF))
	@python3 report/regions_table.py $(REGION_REPORT) $(REGION_DESIGN) $(REGION_SPEF_SS) $(REGION_SPEF_FF)

# the report on a layout without the statistics gate, which it must refuse with the gate named
REGION_DEMO = $(DEMO_BUILD)/region_report

demo-region-report:
	@mkdir -p $(REGION_DEMO)
	@CHECK_DESIGN=$(REGION_DESIGN) DEMO_OUTPUT=$(REGION_DEMO)/no_gate.odb $(PNR_RUN) report/regions_no_gate.tcl \
		> $(REGION_DEMO)/no_gate.log 2>&1
	@grep '^no_gate:' $(REGION_DEMO)/no_gate.log
	@$(MAKE) --no-print-directory region-report REGION_DESIGN=$(REGION_DEMO)/no_gate.odb \
		REGION_REPORT=$(REGION_DEMO)/report > $(REGION_DEMO).log 2>&1; \
	status=$$?; grep '^region-report:' $(REGION_DEMO).log; \
	if [ $$status -ne 0 ] && grep -q '^region-report: cannot run, no cell u_cg_stats.u_icg' $(REGION_DEMO).log; then \
		echo "demo-region-report: region-report refused the layout as expected"; \
	else \
		echo "demo-region-report: region-report did not refuse the layout, see $(REGION_DEMO).log"; exit 1; \
	fi
