# Chapala-MDP flow settings

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow

export PLATFORM = asap7
export DESIGN_NAME = chapala_mdp
export DESIGN_NICKNAME = chapala_mdp

# Design
export VERILOG_FILES := $(shell python3 $(FLOW_DIR)/sources.py $(PROJECT_DIR))
export SYNTH_HDL_FRONTEND = slang
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SDC_FILE = $(FLOW_DIR)/flow.sdc
export SDC_FILE = $(FLOW_SDC_FILE)

MACRO_MASTERS = fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram_256x128 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE =
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export SYNTH_CLOCK_GATE_MIN_FLOPS = 16

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FLOORPLAN_UTILIZATION = 0.52
export FLOORPLAN_ASPECT = 1.3
export DIE_MARGIN = 2.0
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export BYPASS_PERIOD_TRACKS = 300
export BYPASS_BAND_TRACKS = 100

# Macros
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_CHANNEL = 6.48
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/bumps.tcl
export BUMP_PITCH = 35.0
export BUMP_PAD = 16.0

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl
export SCAN_CHAINS = 16
export SCAN_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_GATE = AND2x2_ASAP7_75t_L
export SKIP_REPORT_METRICS = 1

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 20

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
