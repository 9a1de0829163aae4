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
# The typical corner, which the signoff command also times; only the ECO round's child sessions read it
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE =
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export SYNTH_CLOCK_GATE_MIN_FLOPS = 16

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
# The die fixed at RTL freeze; the floorplan check holds the core to the utilization and aspect below
export DIE_SIZE = 230.364 177.930
export DIE_MARGIN = 2.0
export FLOORPLAN_UTILIZATION = 0.52
export FLOORPLAN_ASPECT = 1.3
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export BYPASS_PERIOD_TRACKS = 300
export BYPASS_BAND_TRACKS = 100

# Macros
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_CHANNEL = 6.48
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
# The tree builder's own flags replace its defaults. It builds only below the taps, whose nets are short, so its
# root non-default rule stays off (repair after the tree stopped on it, ODB-0445); the trunk has its own rule.
export PRE_CTS_TCL = $(FLOW_DIR)/tree.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} \
	-root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_size 24 -sink_clustering_max_diameter 50 -apply_ndr none \
	-delay_buffer_derate 0 -distance_between_buffers 50
export CLOCK_GATE_GROUP = 24
export CLOCK_GATE_DIAMETER = 20
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export CLOCK_TAP_BUFFER = BUFx16f_ASAP7_75t_SL
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_SL
export CLOCK_MACRO_BUFFER = BUFx8_ASAP7_75t_SL
export CLOCK_MACRO_LEAD = 40
export CLOCK_MACRO_BUFFER_DELAY = 20
# Delay of a division gate copy that drives one macro clock pin, at SS (ps)
export CLOCK_MACRO_GATE_DELAY = 40
export CLOCK_MACRO_REACH = 60
export CLOCK_MUX_CELL = AO22x2_ASAP7_75t_SL
# Merged enable of a functional gate of a divided clock: (division enable or scan_mode) and its own enable
export CLOCK_ENABLE_CELL = OA21x2_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SNAPSHOTS = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock.tcl
export CLOCK_HEAD_BUFFER = BUFx8_ASAP7_75t_SL
export CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_SL
# Buffer for the registers that the builder hangs on a net of leaf buffers or clock gates, as the builder's leaves
export CLOCK_BRANCH_BUFFER = BUFx12_ASAP7_75t_SL
export CLOCK_BALANCE_STEP = 15
export CLOCK_BALANCE_ROUNDS = 12
export HOLD_SLACK_MARGIN = 20
# Hold margin of the repair at global-route parasitics, for the step to extracted parasitics (ps)
export ROUTE_HOLD_MARGIN = 10
# Slew margin of the repair at global-route parasitics (percent of the Liberty limit). Routed, those estimates ran
# short on long nets of many loads: in release5 a select net of 112 loads behind a BUFx24 (place7564), repaired
# at global route with no margin, read 345 ps at SS and 371 ps at FF after detailed route, against 320.
export ROUTE_SLEW_MARGIN = 20
# Bound of that repair as a share of the cells. At 2.5% it stopped with 1,583 endpoints failing at FF (leg); at 6%
# it stalled after 2,000 iterations near -47 ps, on paths that two corners in one session misread (route5).
export ROUTE_HOLD_BUFFER_PERCENT = 2.5
export REPAIR_ITERATIONS = 2000

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_prep.tcl
# The stock repair after global route is replaced by flow/route_repair.tcl, which sets the clock heads first.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_trunk.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# ECO round on the routed database, ahead of filler placement (flow/eco.tcl); margins in ps and percent
# The last violations are repaired there against extracted parasitics, hold as the signoff command times it, one
# corner a session. It runs by default; ECO_ROUND=0 leaves the routed database as it is.
ECO_ROUND ?= 1
export PRE_FILLCELL_TCL = $(if $(filter 1,$(ECO_ROUND)),$(FLOW_DIR)/eco.tcl,)
# Slew margin of the round's repairs (percent). The nets that the round makes are timed on placement estimates
# until its route: in release5 its repair read the select net above as mended with a margin of 5 (a BUFx24
# repeater, wire13420), and after the round's route its 111 loads read up to 345 ps at SS again.
export ECO_SLEW_MARGIN = 20
export ECO_SLEW_BUFFER = BUFx4_ASAP7_75t_R
# The Liberty's max_transition, which the signoff command holds every pin to (ps)
export ECO_SLEW_LIMIT = 320
export ECO_CAP_MARGIN = 5
# The child sessions read the setup repair of release4 at -15.1 ps at SS where this session read +5 (eco2), so
# the repair aims 25 ps above zero
export ECO_SETUP_MARGIN = 25
# Hold: endpoints under this slack at some corner, as the child sessions read them, get a chain of buffers (ps).
# The child sessions read release4's routed database as the signoff command did: -25.4 ps and 122 endpoints in
# func at FF, the same as sign-off; -49.2 against -51.3 in shift.
export ECO_HOLD_MARGIN = 5
export ECO_HOLD_CELL = BUFx2_ASAP7_75t_R
export ECO_HOLD_CHAIN = 8
export ECO_HOLD_SETUP_MARGIN = 20
# The child sessions give the setup slack of every input pin under this (ps), for the chains' setup room; a pin
# over it has room for a whole chain (ECO_HOLD_CHAIN buffers of some 30 ps at SS) and the margin
export ECO_HOLD_PIN_SETUP = 300
# A second pass reads the chains of the first and lengthens them, or chains endpoints whose worst hold path missed
# the first pass's chain
export ECO_HOLD_PASSES = 2
export ECO_TIMING_THREADS = 2
export ECO_ITERATIONS = 2000
# Sites of padding each side of a changed cell when it is legalised; eco2 stopped on DRT-1231 at a flop beside
# the clock leaf buffer of its group with one
export ECO_PAD_SITES = 2
export ECO_ROUTE_TRIES = 5
export ECO_PORT_MARGIN = 10
export ECO_CLOCK_SLEW = 75
# Clock pins over this slew at TT get their leaf driver split (ps); the specification's limit is 60
export ECO_CLOCK_SLEW_TT = 57
export CLOCK_PORT_BUFFER = BUFx2_ASAP7_75t_SL
# Macro clock pins whose lead on their registers at SS or FF lies outside this window get their buffer moved to the
# tree net predicted to give ECO_MACRO_LEAD at the worse corner (ps); the specification's window is 0 to 80 ps. The
# buffer moves beside that net's nearest cell, and the prediction takes ECO_MACRO_WIRE ps off for each micron of
# its new wire to the macro, as release9's moves fit for a wire hung on the tree net.
export ECO_MACRO_LEAD = 40
export ECO_MACRO_LEAD_MIN = 10
export ECO_MACRO_LEAD_MAX = 75
export ECO_MACRO_WIRE = 0.3
# Threshold-voltage passes after the round's route (flow/eco_vt.tcl), in ps. The signoff command read route8's
# final database exactly as the round's child sessions did, and these passes change no wire, so the margins
# over zero are small; each pass's child sessions read the last pass's swaps.
# release5's passes read -27.0, -15.4, -5.5, -3.2 and -2.1 ps at SS and stopped at a bound of 4 while each pass
# still found cells to swap; the passes end by themselves once a pass swaps nothing.
export ECO_VT_PASSES = 8
# Paths read for each endpoint under the setup margin: all must gain their need (release7: parallel branches of one
# endpoint's worst path took turns as the worst, one pass each)
export ECO_VT_SETUP_PATHS = 20
export ECO_VT_SETUP_MARGIN = 3
export ECO_VT_HOLD_MARGIN = 2
export ECO_VT_SETUP_KEEP = 5
export ECO_VT_HOLD_KEEP = 3

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
