SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr
SIM_TOOL = poppy
EQUIV_TOOL = eqcheck

SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl
PNR_RUN = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)

# the tree builder's own bound on skew, beyond OpenROAD's options; unbounded, it spends skew on timing
export CTS_TOOL_ARGS = -max_skew 40

# four-state simulation with the bench's top module first, and a netlist without the cells' timing
SIM_RUN = $(SIM_TOOL) sim --seed 1 --top
SIM_NETLIST_RUN = $(SIM_TOOL) sim -nospecify --seed 1 --top
# switching activity of the nets of one scope into a file, from a time in the simulator's steps on
SIM_ACTIVITY = --activity $(1) --activity-scope $(2) --activity-from $(3)

# checks at the end of the CI flow: a constraint that matches nothing stops the run, and the
# tool's own closing checks are narrowed to clocking, since the cells are not yet legal
PNR_CHECK_RUN = $(PNR_TOOL) --no-guess --allow STA-9764 -exit -no_splash -threads $(THREADS)
PNR_CHECK_HOOK = tools/ci_checks_run.tcl

# synthesis keeps its inner stages beside the netlist for the equivalence proof
export SYNTH_STAGES = $(FLOW_BUILD)/1_synth_stages

# equivalence of the stitched netlist after global placement with the RTL, in the functional mode.
# The macros are compared at their pins. Glitches and crossings go unchecked, since several clocks
# rule out the control check.
export EQUIV_BUILD ?= build/equivalence
export EQUIV_WALL_S ?= 300
export EQUIV_CLOCKS = clk_ch hclk scan_clk
export EQUIV_CONSTANTS = scan_en=0 test_mode=0
export EQUIV_REMOVED_PORTS = scan_out
export EQUIV_NETLIST_IN ?= $(FLOW_BUILD)/3_2_place_gp.v

.PHONY: equivalence
equivalence: $(FLOW_BUILD)/3_2_place_gp.odb tools/eqcheck.sh tools/eqcheck_netlist.tcl
	bash tools/eqcheck.sh
