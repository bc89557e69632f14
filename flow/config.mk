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

# clock trees
export CTS_TRUNK_CELL = BUFx16f_ASAP7_75t_L
export CTS_TAP_CELL = BUFx6f_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 30
export CTS_SCAN_FEED = 2
export CTS_MACRO_CELL = BUFx12f_ASAP7_75t_L
export CTS_PAD_CELL = BUFx4_ASAP7_75t_L
export CTS_PAD_STEP = 20
export CTS_DETPORT_CELL = BUFx12f_ASAP7_75t_L
# trunks and upper levels of the trees on the two upper signal layers, which have the least resistance
export CTS_TRUNK_LAYERS = M6-M7

# timing repair; the ports timed from the mean clock arrival get their shift hold from SLVT chains
export SETUP_MARGIN = 5
# the hold that detailed routing takes from the global-route estimate, plus what flat timing at the
# chip level takes from paths inside the block
export HOLD_MARGIN = 16
# percent of the slew limit kept in hand, since detailed routes load some nets more than their estimate
export SLEW_MARGIN = 10
export HOLD_CELLS = HB*xp67_ASAP7_75t_*
export SHIFT_HOLD_PORTS = eq_* sec_*
# a chain stops where it would leave less setup than this, since detailed routing takes about 7 ps from
# these port paths after the placement estimate
export PORT_SETUP_MARGIN = 12
export SHIFT_HOLD_CELL = BUFx4_ASAP7_75t_SL

# finish; fill of every flavour, since a gap takes the implant of its row
export FILL_CELLS = FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
    DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*
export M8_RESISTANCE = 8.4e-3
export M9_RESISTANCE = 8.9e-3
export GDS_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
    $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# eco, on sign-off's parasitics where a run has left them; it mends misses and keeps no margin of its own
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = 0
export ECO_SPEF_SS ?= build/so_layout/parasitics/SS.spef
export ECO_SPEF_FF ?= build/so_layout/parasitics/FF.spef
