CHECKS_BUILD ?= build/checks

# limits
GATING_MIN = 90
SLVT_MAX = 28
UTILIZATION_BELOW = 2
UTILIZATION_ABOVE = 4
TRUNK_MAX = 150
TRUNK_SPREAD = 30
DETPORT_MAX = 170
CONTROL_MAX = 350
REGION_MAX = 350
REGION_SKEW = 80
HCLK_SKEW = 80
# a clock net with more sinks than this has no tree yet
TREE_FANOUT_MAX = 64

# inputs, each replaceable on the command line
CHECK_RTL ?= $(RTL_FILES)
PLACED_DB ?= $(B)/3_3_place_dp.odb
PLACED_DEF ?= $(B)/3_3_place_dp.def
SCAN_DESIGN ?= $(PLACED_DB)
SCAN_REPORT ?= $(FLOW_REPORTS)/3_1_scan_chains.rpt
SCAN_CYCLES ?= 1024
GATING_DESIGN ?= $(PLACED_DB)
VT_DEF ?= $(PLACED_DEF)
UTILIZATION_DEF ?= $(PLACED_DEF)
CLOCK_TREE_DESIGN ?= $(B)/4_cts.odb
CLOCK_TREE_SPEF ?= $(B)/4_cts.spef
CLOCK_TREE_SDC ?= $(SDC_FUNC)

RESET_X_DIR = $(CHECKS_BUILD)/reset_x
SCAN_DIR = $(CHECKS_BUILD)/scan_shift

# a check with a missing input cannot run
define need
[ -n "$(strip $(2))" ] || { echo "$(1): cannot run, no input is named"; exit 1; }; \
for file in $(2); do [ -f "$$file" ] || { echo "$(1): cannot run, $$file is missing"; exit 1; }; done
endef

# the check's lines are picked from the tool's log, and a run that ends without a verdict could not run
define verdict
status=$$?; grep '^$(1):' $(2); \
if [ $$status -eq 0 ] && grep -q '^$(1): passed' $(2); then exit 0; fi; \
grep -q '^$(1): \(FAILED\|cannot run\)' $(2) || echo "$(1): cannot run, exit status $$status, see $(2)"; \
exit 1
endef

.PHONY: checks reset_x scan_shift gating_share vt_mix utilization clock_tree

checks: reset_x scan_shift gating_share vt_mix utilization clock_tree

reset_x:
	@$(call need,reset_x,$(CHECK_RTL))
	@mkdir -p $(RESET_X_DIR)
	@$(SIM_RUN) tb_reset_x $(CHECK_RTL) sim/cells/*.sv sim/macros/*.sv checks/reset_x/tb_reset_x.sv \
		> $(RESET_X_DIR)/sim.log 2>&1; $(call verdict,reset_x,$(RESET_X_DIR)/sim.log)

# the design may also be given as a netlist (.v)
scan_shift:
	@$(call need,scan_shift,$(SCAN_DESIGN) $(SCAN_REPORT))
	@mkdir -p $(SCAN_DIR)
	@case $(SCAN_DESIGN) in \
		*.v) cp $(SCAN_DESIGN) $(SCAN_DIR)/netlist.v ;; \
		*) CHECK_DESIGN=$(SCAN_DESIGN) CHECK_NETLIST=$(SCAN_DIR)/netlist.v $(PNR_RUN) checks/write_netlist.tcl \
			> $(SCAN_DIR)/netlist.log 2>&1 || { echo "scan_shift: cannot run, no netlist, see $(SCAN_DIR)/netlist.log"; exit 1; } ;; \
	esac
	@python3 checks/cell_models.py $(SCAN_DIR)/netlist.v $(PLATFORM_DIR)/verilog/stdcell $(SCAN_DIR)/cells.v \
		|| { echo "scan_shift: cannot run, no cell models"; exit 1; }
	@$(SIM_NETLIST_RUN) tb_scan_shift $(SCAN_DIR)/netlist.v $(SCAN_DIR)/cells.v sim/macros/*.sv \
		checks/scan_shift/tb_scan_shift.sv +cycles=$(SCAN_CYCLES) > $(SCAN_DIR)/sim.log 2>&1 \
		|| { echo "scan_shift: cannot run, the simulation stopped, see $(SCAN_DIR)/sim.log"; exit 1; }
	@python3 checks/scan_shift.py $(SCAN_DIR)/sim.log $(SCAN_REPORT) $(SCAN_DIR)/netlist.v

gating_share:
	@$(call need,gating_share,$(GATING_DESIGN))
	@mkdir -p $(CHECKS_BUILD)
	@CHECK_DESIGN=$(GATING_DESIGN) GATING_MIN=$(GATING_MIN) $(PNR_RUN) checks/gating_share.tcl \
		> $(CHECKS_BUILD)/gating_share.log 2>&1; $(call verdict,gating_share,$(CHECKS_BUILD)/gating_share.log)

vt_mix:
	@python3 checks/vt_mix.py $(VT_DEF) $(SLVT_MAX)

utilization:
	@python3 checks/utilization.py $(UTILIZATION_DEF) $(CORE_UTILIZATION) $(UTILIZATION_BELOW) $(UTILIZATION_ABOVE) $(CORE_MARGIN)

# needs a design with its clock tree and the parasitics of its wires
clock_tree:
	@$(call need,clock_tree,$(CLOCK_TREE_DESIGN) $(CLOCK_TREE_SPEF) $(CLOCK_TREE_SDC))
	@mkdir -p $(CHECKS_BUILD)
	@CHECK_DESIGN=$(CLOCK_TREE_DESIGN) CHECK_SPEF=$(CLOCK_TREE_SPEF) CHECK_SDC=$(CLOCK_TREE_SDC) \
		TREE_FANOUT_MAX=$(TREE_FANOUT_MAX) TRUNK_MAX=$(TRUNK_MAX) TRUNK_SPREAD=$(TRUNK_SPREAD) \
		DETPORT_MAX=$(DETPORT_MAX) CONTROL_MAX=$(CONTROL_MAX) REGION_MAX=$(REGION_MAX) \
		REGION_SKEW=$(REGION_SKEW) HCLK_SKEW=$(HCLK_SKEW) $(PNR_RUN) checks/clock_tree.tcl \
		> $(CHECKS_BUILD)/clock_tree.log 2>&1; $(call verdict,clock_tree,$(CHECKS_BUILD)/clock_tree.log)
