# Hold misses of a database by class, at one corner and in one mode, as sign-off's timing reads them
# Loads one corner's Liberty (HOLD_LIBS), the mode's committed constraints (HOLD_SDC), and parasitics estimated
# from placement, so it reads a placed, tree or global-route database without extraction. It prints the worst
# hold and setup slack, then counts every endpoint within 10 ps of failing hold by launch and capture clock,
# by start (port or register) and by end pin (D, SI, a macro input or an output port), below 0 and from 0 to 10.
# Run from make hold-classes; the figures in runs/ name the database, the mode and the corner.
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
# Hold the clock gates' test enables at 0 in shift mode, ahead of the constraints
if {$::env(HOLD_MODE) eq "shift"} {
  source $::env(FLOW_DIR)/shift_mode.tcl
  hold_gate_test_enables
}
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts [format "hold classes: %s %s %s: worst hold %.1f ps, %d failing; worst setup %.1f ps, %d failing" \
  [file tail $::env(HOLD_DB)] $::env(HOLD_MODE) $::env(HOLD_CORNER) \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max]]
set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 10]
set classes [dict create]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set from [expr {[get_property $start is_port] ? "port" : "register"}]
  if {[get_property $end is_port]} {
    set to "output port"
  } elseif {[string match fake* [get_property [get_cells -of_objects $end] ref_name]]} {
    set to "macro input"
  } else {
    set to [get_property $end lib_pin_name]
  }
  set clocks "[get_property [get_property $path startpoint_clock] full_name] to\
    [get_property [get_property $path endpoint_clock] full_name]"
  set band [expr {[get_property $path slack] < 0 ? "below 0" : "0 to 10"}]
  dict incr classes "$clocks, $from to $to, $band"
}
foreach key [lsort [dict keys $classes]] {
  puts "hold classes: $key: [dict get $classes $key]"
}
