CHECKS_BUILD ?= build/checks

# limits
GATING_MIN = 90
SLVT_MAX = 28
UTILIZATION_BELOW = 2
UTILIZATION_ABOVE = 4
TRUNK_MAX = 150
TRUNK_SPREAD = 30
DETPORT_MAX = 170
DETPORT_SKEW = 80
CONTROL_MAX = 350
CONTROL_SKEW = 80
REGION_MAX = 350
REGION_SKEW = 80
HCLK_SKEW = 80
IDLE_POWER_MAX = 18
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
IDLE_POWER_DESIGN ?= $(PLACED_DB)
IDLE_POWER_SDC ?= $(SDC_FUNC)
# without extracted parasitics the power analysis estimates them from placement
IDLE_POWER_SPEF ?=
# the bench's windows taken as idle and as full load, and plusargs of the workload run, such as another
# grade's clk_ch period
WORKLOAD_PLUSARGS ?=
IDLE_WINDOW ?= idle
BUSY_WINDOW ?= busy
# The regional clocks of the 1.2 sources from `make eco2-src`, or of a netlist with the same bench. The
# release sets the rules of the gradient and update regions. From 1.2 the gradient region's also holds while a
# sector end waits and the update's region is open, and from 2.1 a sector end that waits opens both regions.
REGION_CLOCKS_SOURCE ?= build/eco2/src
REGION_CLOCKS_RELEASE ?= 1.2
REGION_CLOCKS_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REGION_CLOCKS_SOURCE)/design.json"))["files"]))' 2>/dev/null || echo $(REGION_CLOCKS_SOURCE)/design.json)
REGION_CLOCKS_BENCH ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REGION_CLOCKS_SOURCE)/design.json"))["bench"]["files"]))' 2>/dev/null || echo $(REGION_CLOCKS_SOURCE)/design.json)
REGION_CLOCKS_DESIGN ?= $(REGION_CLOCKS_RTL)
# Together these open every region. The workload runs sectors, updates, strobes and both resets, held
# issues statistics commands and a clk_ch reset with the regions closed and leaves events in the
# statistics pipeline after they close, freeze runs sectors whose events never enter that pipeline, lead
# sends decisions past the tail and opens a window without any, and grad runs an update while the regions
# are closed. For 2.1, waiting (a test of 2.1's bench) ends sectors next to the close, so that a sector end
# waits in the array with every other region closed.
REGION_CLOCKS_TESTS ?= workload held freeze lead grad $(if $(filter 2.1,$(REGION_CLOCKS_RELEASE)),waiting)

# pins and outline against release 1.2's layout, which the 1.125 GHz grade keeps
PINS_REFERENCE ?= build/eco2/flow/final.def
PINS_DEF ?= $(PLACED_DEF)

RESET_X_DIR = $(CHECKS_BUILD)/reset_x
SCAN_DIR = $(CHECKS_BUILD)/scan_shift
IDLE_POWER_DIR = $(CHECKS_BUILD)/idle_power
REGION_CLOCKS_DIR = $(CHECKS_BUILD)/region_clocks
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' 2>/dev/null)
ACTIVITY_SCOPE = tb_idle_power.bench.dut
PROBE_SCOPE = tb_region_clocks.bench.dut
REGION_CLOCKS_SIM = $(if $(filter %.sv,$(REGION_CLOCKS_DESIGN)), \
	$(SIM_RUN) tb_region_clocks $(REGION_CLOCKS_DESIGN) sim/cells/*.sv, \
	$(SIM_NETLIST_RUN) tb_region_clocks $(REGION_CLOCKS_DIR)/netlist.v $(REGION_CLOCKS_DIR)/cells.v)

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

# a netlist of the design, or the design itself when it is one (.v), and the kit's models of its cells
define netlist
case $(2) in \
	*.v) cp $(2) $(3)/netlist.v ;; \
	*) CHECK_DESIGN=$(2) CHECK_NETLIST=$(3)/netlist.v $(PNR_RUN) checks/write_netlist.tcl \
		> $(3)/netlist.log 2>&1 || { echo "$(1): cannot run, no netlist, see $(3)/netlist.log"; exit 1; } ;; \
esac; \
python3 checks/cell_models.py $(3)/netlist.v $(PLATFORM_DIR)/verilog/stdcell $(3)/cells.v \
	|| { echo "$(1): cannot run, no cell models"; exit 1; }
endef

.PHONY: checks reset_x scan_shift gating_share vt_mix utilization clock_tree idle_power region_clocks pins check-demos

checks: reset_x scan_shift gating_share vt_mix utilization clock_tree idle_power

reset_x:
	@$(call need,reset_x,$(CHECK_RTL))
	@mkdir -p $(RESET_X_DIR)
	@$(SIM_RUN) tb_reset_x $(CHECK_RTL) sim/cells/*.sv sim/macros/*.sv checks/reset_x/tb_reset_x.sv \
		> $(RESET_X_DIR)/sim.log 2>&1; $(call verdict,reset_x,$(RESET_X_DIR)/sim.log)

scan_shift:
	@$(call need,scan_shift,$(SCAN_DESIGN) $(SCAN_REPORT))
	@mkdir -p $(SCAN_DIR)
	@$(call netlist,scan_shift,$(SCAN_DESIGN),$(SCAN_DIR))
	@$(SIM_NETLIST_RUN) tb_scan_shift $(SCAN_DIR)/netlist.v $(SCAN_DIR)/cells.v sim/macros/*.sv \
		checks/scan_shift/tb_scan_shift.sv +cycles=$(SCAN_CYCLES) > $(SCAN_DIR)/sim.log 2>&1 \
		|| { echo "scan_shift: cannot run, the simulation stopped, see $(SCAN_DIR)/sim.log"; exit 1; }
	@python3 checks/scan_shift.py $(SCAN_DIR)/sim.log $(SCAN_REPORT) $(SCAN_DIR)/netlist.v

gating_share:
	@$(call need,gating_share,$(GATING_DESIGN))
	@mkdir -p $(CHECKS_BUILD)
	@CHECK_DESIGN=$(GATING_DESIGN) GATING_MIN=$(GATING_MIN) $(PNR_RUN) checks/gating_share.tcl \
		> $(CHECKS_BUILD)/gating_share.log 2>&1; $(call verdict,gating_share,$(CHECKS_BUILD)/gating_share.log)

pins:
	@$(call need,pins,$(PINS_REFERENCE) $(PINS_DEF))
	@python3 checks/pins.py $(PINS_REFERENCE) $(PINS_DEF)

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
		DETPORT_MAX=$(DETPORT_MAX) DETPORT_SKEW=$(DETPORT_SKEW) CONTROL_MAX=$(CONTROL_MAX) \
		CONTROL_SKEW=$(CONTROL_SKEW) REGION_MAX=$(REGION_MAX) REGION_SKEW=$(REGION_SKEW) HCLK_SKEW=$(HCLK_SKEW) \
		$(PNR_RUN) checks/clock_tree.tcl \
		> $(CHECKS_BUILD)/clock_tree.log 2>&1; $(call verdict,clock_tree,$(CHECKS_BUILD)/clock_tree.log)

# The workload on the netlist gives the windows, and a run for each window writes the activity of
# its nets from the window's start until the harness stops it. The simulator's time step is the
# bench's 1 ps.
idle_power:
	@$(call need,idle_power,$(IDLE_POWER_DESIGN) $(IDLE_POWER_SDC) $(IDLE_POWER_SPEF) $(BENCH_FILES))
	@mkdir -p $(IDLE_POWER_DIR)
	@$(call netlist,idle_power,$(IDLE_POWER_DESIGN),$(IDLE_POWER_DIR))
	@$(SIM_NETLIST_RUN) tb_dugong_tae $(IDLE_POWER_DIR)/netlist.v $(IDLE_POWER_DIR)/cells.v sim/macros/*.sv \
		$(BENCH_FILES) +test=workload $(WORKLOAD_PLUSARGS) > $(IDLE_POWER_DIR)/workload.log 2>&1; \
	grep -q '^BENCH PASS' $(IDLE_POWER_DIR)/workload.log \
		|| { echo "idle_power: cannot run, the workload fails on the netlist, see $(IDLE_POWER_DIR)/workload.log"; exit 1; }
	@for window in $(sort $(IDLE_WINDOW) $(BUSY_WINDOW)); do \
		start=$$(sed -n "s/^FIGURE $${window}_start_ns //p" $(IDLE_POWER_DIR)/workload.log); \
		end=$$(sed -n "s/^FIGURE $${window}_end_ns //p" $(IDLE_POWER_DIR)/workload.log); \
		[ -n "$$start" ] && [ -n "$$end" ] || { echo "idle_power: cannot run, the workload has no $$window window"; exit 1; }; \
		echo "idle_power: $$window window from $$start to $$end ns"; \
		$(SIM_NETLIST_RUN) tb_idle_power $(IDLE_POWER_DIR)/netlist.v $(IDLE_POWER_DIR)/cells.v sim/macros/*.sv \
			$(BENCH_FILES) checks/idle_power/tb_idle_power.sv +test=workload $(WORKLOAD_PLUSARGS) +window_end_ns=$$end \
			$(call SIM_ACTIVITY,$(IDLE_POWER_DIR)/$$window.nets.saif,$(ACTIVITY_SCOPE),$$(awk "BEGIN {printf \"%d\", $$start * 1000 + 0.5}")) \
			> $(IDLE_POWER_DIR)/$$window.log 2>&1 \
			|| { echo "idle_power: cannot run, the $$window run stopped, see $(IDLE_POWER_DIR)/$$window.log"; exit 1; }; \
		python3 checks/saif_pins.py $(IDLE_POWER_DIR)/$$window.nets.saif $(subst .,/,$(ACTIVITY_SCOPE)) \
			$(IDLE_POWER_DIR)/netlist.v $(IDLE_POWER_DIR)/$$window.saif $$(awk "BEGIN {print $$end - $$start}") || exit 1; \
	done
	@CHECK_DESIGN=$(IDLE_POWER_DESIGN) CHECK_SDC=$(IDLE_POWER_SDC) CHECK_SPEF=$(IDLE_POWER_SPEF) \
		ACTIVITY_SCOPE=$(subst .,/,$(ACTIVITY_SCOPE)) IDLE_WINDOW=$(IDLE_WINDOW) BUSY_WINDOW=$(BUSY_WINDOW) \
		IDLE_SAIF=$(IDLE_POWER_DIR)/$(IDLE_WINDOW).saif BUSY_SAIF=$(IDLE_POWER_DIR)/$(BUSY_WINDOW).saif \
		IDLE_POWER_MAX=$(IDLE_POWER_MAX) $(PNR_RUN) checks/idle_power.tcl \
		> $(CHECKS_BUILD)/idle_power.log 2>&1; $(call verdict,idle_power,$(CHECKS_BUILD)/idle_power.log)

# Each regional clock, at the gate's output, against its rule in every clk_ch cycle of the bench's runs.
# An RTL list runs with the project's cell models, anything else as a netlist with the kit's.
region_clocks:
	@$(call need,region_clocks,$(REGION_CLOCKS_DESIGN) $(REGION_CLOCKS_BENCH))
	@mkdir -p $(REGION_CLOCKS_DIR)
ifneq ($(filter %.sv,$(REGION_CLOCKS_DESIGN)),)
	@python3 checks/region_clocks/probes.py $(PROBE_SCOPE) $(REGION_CLOCKS_DIR)/probes.sv
else
	@$(call netlist,region_clocks,$(REGION_CLOCKS_DESIGN),$(REGION_CLOCKS_DIR))
	@python3 checks/region_clocks/probes.py $(PROBE_SCOPE) $(REGION_CLOCKS_DIR)/probes.sv $(REGION_CLOCKS_DIR)/netlist.v
endif
	@(for test in $(REGION_CLOCKS_TESTS); do \
		log=$(REGION_CLOCKS_DIR)/$$test.log; \
		$(REGION_CLOCKS_SIM) sim/macros/*.sv $(REGION_CLOCKS_BENCH) $(REGION_CLOCKS_DIR)/probes.sv \
			checks/region_clocks/tb_region_clocks.sv +test=$$test +release=$(REGION_CLOCKS_RELEASE) > $$log 2>&1; \
		grep '^region_clocks:' $$log; \
		grep -q '^region_clocks: \(FAILED\|cannot run\)' $$log && exit 1; \
		grep -q '^BENCH PASS' $$log || { echo "region_clocks: cannot run, the $$test run ended without the bench's pass, see $$log"; exit 1; }; \
	done) > $(REGION_CLOCKS_DIR)/region_clocks.log; \
	[ $$? -eq 0 ] && awk -f checks/region_clocks/total.awk -v release=$(REGION_CLOCKS_RELEASE) \
		$(REGION_CLOCKS_DIR)/region_clocks.log >> $(REGION_CLOCKS_DIR)/region_clocks.log; \
	$(call verdict,region_clocks,$(REGION_CLOCKS_DIR)/region_clocks.log)

# each check on a bad input made from the design, which it must fail with the fault named last
DEMO_BUILD ?= build/checks_demo
DEMO_CASES = tests/cases/checks
DEMOS = reset_x scan_shift gating_share vt_mix utilization clock_tree clock_tree_control idle_power region_clocks pins

define demo
$(MAKE) --no-print-directory $(1) CHECKS_BUILD=$(DEMO_BUILD)/$(1) $(2) > $(DEMO_BUILD)/$(1).log 2>&1; \
status=$$?; grep '^$(1):' $(DEMO_BUILD)/$(1).log; \
if [ $$status -ne 0 ] && grep -q '^$(1): FAILED' $(DEMO_BUILD)/$(1).log && grep -q '$(3)' $(DEMO_BUILD)/$(1).log; then \
	echo "check-demos: $(1) failed as expected"; \
else \
	echo "check-demos: $(1) did not fail as expected, see $(DEMO_BUILD)/$(1).log"; exit 1; \
fi
endef

.PHONY: $(addprefix demo-,$(DEMOS))

check-demos: $(addprefix demo-,$(DEMOS))

# the CTRL register without its reset
demo-reset_x:
	@mkdir -p $(DEMO_BUILD)/reset_x
	@patch -s -o - rtl/tae_ahb.sv < $(DEMO_CASES)/reset_x/ctrl_reset.patch > $(DEMO_BUILD)/reset_x/tae_ahb.sv
	@$(call demo,reset_x,CHECK_RTL="$(subst rtl/tae_ahb.sv,$(DEMO_BUILD)/reset_x/tae_ahb.sv,$(CHECK_RTL))",bits of hrdata unknown)

# chain 4 cut halfway, its flop 241 reading a constant
demo-scan_shift:
	@mkdir -p $(DEMO_BUILD)/scan_shift
	@$(call netlist,scan_shift,$(SCAN_DESIGN),$(DEMO_BUILD)/scan_shift)
	@python3 $(DEMO_CASES)/scan_shift/cut_chain.py $(DEMO_BUILD)/scan_shift/netlist.v $(SCAN_REPORT) 4 240 \
		$(DEMO_BUILD)/scan_shift/cut.v
	@$(call demo,scan_shift,SCAN_DESIGN=$(DEMO_BUILD)/scan_shift/cut.v,chain 4 carries no pattern)

# the gradient array's registers on the trunk ahead of their gate
demo-gating_share:
	@mkdir -p $(DEMO_BUILD)/gating_share
	@CHECK_DESIGN=$(GATING_DESIGN) DEMO_OUTPUT=$(DEMO_BUILD)/gating_share/ungated.odb \
		$(PNR_RUN) $(DEMO_CASES)/gating_share/ungate_grad.tcl > $(DEMO_BUILD)/gating_share/ungate_grad.log 2>&1
	@grep '^ungate_grad:' $(DEMO_BUILD)/gating_share/ungate_grad.log
	@$(call demo,gating_share,GATING_DESIGN=$(DEMO_BUILD)/gating_share/ungated.odb,ungated u_grad)

# every RVT cell swapped for its SLVT twin
demo-vt_mix:
	@mkdir -p $(DEMO_BUILD)/vt_mix
	@sed -f $(DEMO_CASES)/vt_mix/all_slvt.sed $(VT_DEF) > $(DEMO_BUILD)/vt_mix/all_slvt.def
	@$(call demo,vt_mix,VT_DEF=$(DEMO_BUILD)/vt_mix/all_slvt.def,vt_mix: RVT 0\b)

# a die 20% wider and taller around the same cells
demo-utilization:
	@mkdir -p $(DEMO_BUILD)/utilization
	@python3 $(DEMO_CASES)/utilization/grow_die.py $(UTILIZATION_DEF) 1.2 $(DEMO_BUILD)/utilization/grown.def
	@$(call demo,utilization,UTILIZATION_DEF=$(DEMO_BUILD)/utilization/grown.def,utilization: FAILED)

# one equalizer pin moved up by two tracks
demo-pins:
	@mkdir -p $(DEMO_BUILD)/pins
	@python3 $(DEMO_CASES)/pins/move_pin.py $(PINS_DEF) 'eq_raw0[3]' 0.864 $(DEMO_BUILD)/pins/moved.def
	@$(call demo,pins,PINS_DEF=$(DEMO_BUILD)/pins/moved.def,eq_raw0\[3\] on M6)

# four buffers in front of one regional gate
demo-clock_tree:
	@mkdir -p $(DEMO_BUILD)/clock_tree
	@$(call need,clock_tree,$(CLOCK_TREE_DESIGN))
	@CHECK_DESIGN=$(CLOCK_TREE_DESIGN) DEMO_OUTPUT=$(DEMO_BUILD)/clock_tree/late_gate.odb \
		DEMO_SPEF=$(DEMO_BUILD)/clock_tree/late_gate.spef $(PNR_RUN) $(DEMO_CASES)/clock_tree/late_gate.tcl \
		> $(DEMO_BUILD)/clock_tree/late_gate.log 2>&1
	@grep '^late_gate:' $(DEMO_BUILD)/clock_tree/late_gate.log
	@$(call demo,clock_tree,CLOCK_TREE_DESIGN=$(DEMO_BUILD)/clock_tree/late_gate.odb \
		CLOCK_TREE_SPEF=$(DEMO_BUILD)/clock_tree/late_gate.spef,clock_tree: trunk skew)

# The control registers of one leaf of their tree taken straight from the control tap, which only the
# control group's skew bar catches. It runs apart, since the demonstration above keeps its log under
# the check's name.
demo-clock_tree_control:
	@mkdir -p $(DEMO_BUILD)/clock_tree_control
	@$(call need,clock_tree,$(CLOCK_TREE_DESIGN))
	@CHECK_DESIGN=$(CLOCK_TREE_DESIGN) DEMO_OUTPUT=$(DEMO_BUILD)/clock_tree_control/early_control.odb \
		DEMO_SPEF=$(DEMO_BUILD)/clock_tree_control/early_control.spef $(PNR_RUN) $(DEMO_CASES)/clock_tree/early_control.tcl \
		> $(DEMO_BUILD)/clock_tree_control/early_control.log 2>&1
	@grep '^early_control:' $(DEMO_BUILD)/clock_tree_control/early_control.log
	@$(MAKE) --no-print-directory clock_tree CHECKS_BUILD=$(DEMO_BUILD)/clock_tree_control \
		CLOCK_TREE_DESIGN=$(DEMO_BUILD)/clock_tree_control/early_control.odb \
		CLOCK_TREE_SPEF=$(DEMO_BUILD)/clock_tree_control/early_control.spef > $(DEMO_BUILD)/clock_tree_control.log 2>&1; \
	status=$$?; grep '^clock_tree:' $(DEMO_BUILD)/clock_tree_control.log; \
	if [ $$status -ne 0 ] && grep -q '^clock_tree: FAILED' $(DEMO_BUILD)/clock_tree_control.log \
		&& grep -q 'clock_tree: control skew' $(DEMO_BUILD)/clock_tree_control.log; then \
		echo "check-demos: clock_tree_control failed as expected"; \
	else \
		echo "check-demos: clock_tree_control did not fail as expected, see $(DEMO_BUILD)/clock_tree_control.log"; exit 1; \
	fi

# the busy window taken as idle and the idle one as full load
demo-idle_power:
	@mkdir -p $(DEMO_BUILD)
	@$(call demo,idle_power,IDLE_WINDOW=busy BUSY_WINDOW=idle,idle_power: idle *busy)

# the statistics gate held open by its test enable
demo-region_clocks:
	@mkdir -p $(DEMO_BUILD)/region_clocks
	@$(call need,region_clocks,$(REGION_CLOCKS_RTL))
	@sed -f $(DEMO_CASES)/region_clocks/stats_test_enable.sed $(filter %/dugong_tae.sv,$(REGION_CLOCKS_RTL)) \
		> $(DEMO_BUILD)/region_clocks/dugong_tae.sv
	@$(call demo,region_clocks,REGION_CLOCKS_DESIGN="$(patsubst %/dugong_tae.sv,$(DEMO_BUILD)/region_clocks/dugong_tae.sv,$(REGION_CLOCKS_RTL))",the stats clock passed the edge with its rule false)
