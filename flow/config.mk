export DESIGN_JSON ?= design.json
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS ?= 8

export FLOW_BUILD ?= build/flow
export FLOW_REPORTS ?= $(FLOW_BUILD)/reports
export FLOW_LOGS ?= $(FLOW_BUILD)/logs

export MACRO_MASTERS = fakeram7_256x32 fakeram_256x64 fakeregfile_128x64
export SDC_FUNC ?= constraints/func.sdc
export SDC_SHIFT ?= constraints/shift.sdc

# synthesis
export SYNTH_CORNER = SS
export SYNTH_VT = RVT LVT SLVT
export SYNTH_EFFORT ?= medium
# the kit's dont-use list, its scan and clock-gate cells, and DFFHQx4, which has no scan twin
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# floorplan
export CORE_UTILIZATION = 54
export ASPECT_RATIO = 1.5
export CORE_MARGIN = 2.16
export MACRO_HALO = 2.16
export MACRO_CHANNEL = 6.48
export STATS_CHANNEL = 12.96
export DETPORT_COLUMN = 15.12
export DETPORT_REGION = 7.56
export DETPORT_REACH = 10
export TAP_DISTANCE = 25
export SIGNAL_LAYERS = M2-M7
export CLOCK_LAYERS = M4-M7

# power grid
export PDN_TOP_LAYER = M9

# scan
export SCAN_CHAINS = 16
export SCAN_HCLK_CHAIN = 15

# placement
export PLACE_DENSITY ?= 0.62
export PLACE_SEED ?= 1
