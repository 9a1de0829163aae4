# Chapala-MDP flow constraints
source $::env(FUNC_SDC_FILE)

# Free the scan controls
# The flow times the functional clocks with scan_mode and scan_en left free, so that repair buffers their nets and
# the scan paths get hold repair. Sign-off holds both by case analysis in each mode.
unset_case_analysis [get_ports {scan_mode scan_en}]
