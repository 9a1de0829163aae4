# Chapala-MDP repair at global-route parasitics
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/balance.tcl

# Set the clock heads again from the routed clock wires
# At placement parasitics the heads moved by about 90 ps once routed (route2). The macro clock pins keep the nets
# that the tree step gave them: moving a pin to another net here stopped the repairs below on EST-0104.
estimate_parasitics -global_routing
balance_clock_heads -global_routing 1
report_clock_spread

# Repair slew and capacitance on the routed estimates, then route what moved
# The repairs run outside the incremental route, as the stock flow does: inside it the estimates go stale
# (EST-0104). The slew limit counts with ROUTE_SLEW_MARGIN, since detailed routing lengthens the slews of long
# nets beyond these estimates.
set ::env(SLEW_MARGIN) $::env(ROUTE_SLEW_MARGIN)
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Repair setup on every failing endpoint, then hold at both corners with the routed-stage margin
# Hold repair is bounded by a share of the cells: on the designed top it had fixed all but 2,090 ps of its
# 4,764 failing endpoints with 1,800 buffers, and then kept adding buffers on a crossing register
# (u_clocking.core_reset_in_mac) that it could not mend.
set ::env(HOLD_SLACK_MARGIN) $::env(ROUTE_HOLD_MARGIN)
repair_timing_helper -setup -max_iterations $::env(REPAIR_ITERATIONS)
hold_repair_constraints
set hold_buffers [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] hold*]]
# The bound stops the repair with RSZ-0060, which ends only the repair: its buffers stay and the stage goes on.
if {[catch {repair_timing_helper -hold -max_iterations $::env(REPAIR_ITERATIONS) \
      -max_buffer_percent $::env(ROUTE_HOLD_BUFFER_PERCENT)} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "Repair: hold repair stopped at its bound of $::env(ROUTE_HOLD_BUFFER_PERCENT)% of the cells"
}
set added [expr {[llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] hold*]] - $hold_buffers}]
puts "Repair: $added hold buffers at global-route parasitics, margin $::env(ROUTE_HOLD_MARGIN) ps"
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
report_clock_spread
global_connect
