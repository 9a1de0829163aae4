# Chapala-MDP ECO round
# Runs on a routed database with the parasitics that sign-off extracted: ECO_DB, ECO_SPEF_SLOW, ECO_SPEF_FAST,
# ECO_EDITS (a Tcl file of netlist edits) and ECO_OUT.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# Open the routing for incremental changes
remove_fillers
global_route -start_incremental

# Apply the edits and repair around them
source $::env(ECO_EDITS)
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement -verbose

# Route what changed
global_route -end_incremental
detailed_route
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUT)
