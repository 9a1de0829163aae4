# Chapala-MDP placement
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

# Stitch the scan chains by location
scan_stitch_chains $::env(SCAN_CHAINS) $::env(REPORTS_DIR)/scan_chains.txt
