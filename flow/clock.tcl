# Chapala-MDP clock tree repair
source $::env(FLOW_DIR)/setup.tcl

# Time with the built tree and the committed constraints
# The port budgets count from the registers' mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
