# expect: ports
# egress_valid left without its output delay
source $::env(PROJECT_DIR)/constraints/func.sdc
unset_output_delay -clock clk_mac [get_ports egress_valid]
