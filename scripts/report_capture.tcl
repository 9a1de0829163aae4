# Scan capture timing report
# Times scan capture (scan_mode 1, scan_en 0) on one of sign-off's shift-mode timing sessions, one corner a
# session: the session's database, Liberty and parasitics, the shift constraints, then scan_en held at 0, so that
# every flop takes D on scan_clk and the functional clock gates follow their enables. Capture is not among the
# specification's modes, so this report stands in for design review C5. Exits 1 on a negative setup or hold
# slack, 2 when it cannot run.
#   SESSION=build/signoff/chapala_mdp/timing/shift/FF REPORT=out.txt openroad -no_init -exit scripts/report_capture.tcl
# EXTRA_SDC, when set, is read after the capture setting (the bad input of make test-capture).

proc fail_run {message} {
  puts "CAPTURE ERROR: $message"
  exit 2
}

if {[catch {
  set session $::env(SESSION)
  set report_path $::env(REPORT)
  source [file join [file dirname [info script]] handoff_session.tcl]
  source [file join [file dirname [info script]] .. flow shift_mode.tcl]
  set settings [read_session $session]
  set corner [dict get [dict get $settings vars] SIGNOFF_CORNER]
  set mode [dict get [dict get $settings vars] SIGNOFF_MODE]
  if {$mode ne "shift"} {
    fail_run "the session at $session is of mode $mode, not shift"
  }

  # Load the session's database, Liberty and parasitics
  suppress_message STA 1212
  foreach lib [dict get $settings libs] {
    read_liberty $lib
  }
  read_db [dict get $settings odb]
  read_parasitics [dict get $settings spef]
  foreach {name value} [dict get $settings vars] {
    set ::env($name) $value
  }
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1

  # Let every clock gate pass scan_clk
  # OpenSTA passes no clock through a gate whose test enable is held at 1 (the division gates on scan_mode), so
  # the gates' own test-enable pins are held at 0 ahead of the constraints, as in the flow's shift sessions.
  hold_gate_test_enables

  # Read the shift constraints, then hold scan_en at 0 for capture
  foreach sdc [dict get $settings sdc] {
    read_sdc $sdc
  }
  set_case_analysis 0 [get_ports scan_en]
  # Capture samples D, not SI
  # The kit's scan flops check setup and hold on SI whatever SE holds, and the shift mode times those paths, so
  # they are taken out here to leave the paths that a capture edge samples.
  set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SI"]
  if {![llength $scan_inputs]} {
    fail_run "no scan flop SI pins"
  }
  set_false_path -to $scan_inputs
  puts "Capture: [llength $scan_inputs] scan inputs (SI) left to the shift mode"
  if {[info exists ::env(EXTRA_SDC)]} {
    read_sdc $::env(EXTRA_SDC)
  }
  set_propagated_clock [all_clocks]
} message]} {
  fail_run $message
}

# Worst slack and failing endpoints of one side, and the worst paths
proc side {kind} {
  set slack [sta::worst_slack_cmd $kind]
  if {$slack eq "" || abs($slack) > 1e20} {
    fail_run "no constrained $kind path"
  }
  list [sta::time_sta_ui $slack] [sta::endpoint_violation_count $kind]
}

if {[catch {
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  if {$clocks ne "scan_clk"} {
    fail_run "clocks in capture are {$clocks}, not scan_clk alone"
  }
  lassign [side max] setup setup_failing
  lassign [side min] hold hold_failing

  # Clock gate enables that capture times
  # With scan_en at 0 the functional gates' enables decide their pulses, so their gating checks must be timed.
  # The division gates' enables are counted too: on the chip scan_mode holds those gates open, and here their
  # test enables are at 0, so their checks are timed as well, which can only add misses.
  set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]
  set timed_enables [llength [find_timing_paths -path_delay min -to $enables -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]]
  if {!$timed_enables} {
    fail_run "no clock gate enable is timed in capture"
  }

  # Failing hold endpoints by start (port or register) and end pin
  set classes [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    if {[get_property $path slack] >= 0} {
      continue
    }
    set from [expr {[get_property [get_property $path startpoint] is_port] ? "port" : "register"}]
    set end [get_property $path endpoint]
    set to [expr {[get_property $end is_port] ? "output port" : [get_property $end lib_pin_name]}]
    dict incr classes "$from to $to"
  }

  set handle [open $report_path w]
  puts $handle "Scan capture timing (scan_mode 1, scan_en 0, every flop on scan_clk), corner $corner"
  puts $handle "Session: $session"
  puts $handle "Database: [dict get $settings odb]"
  puts $handle "Parasitics: [dict get $settings spef]"
  puts $handle [format "setup: worst %.1f ps, %d failing endpoints" $setup $setup_failing]
  puts $handle [format "hold: worst %.1f ps, %d failing endpoints" $hold $hold_failing]
  puts $handle "clock gate enables timed: $timed_enables of [llength $enables]"
  foreach key [lsort [dict keys $classes]] {
    puts $handle "hold failing, $key: [dict get $classes $key]"
  }
  puts $handle ""
  puts $handle "Worst hold paths:"
  sta::redirect_string_begin
  report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1
  puts $handle [sta::redirect_string_end]
  puts $handle "Worst setup path:"
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 1 -digits 1
  puts $handle [sta::redirect_string_end]
  close $handle
} message]} {
  fail_run $message
}

set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
puts [format "CAPTURE %s: corner %s, setup %.1f ps (%d failing), hold %.1f ps (%d failing); report %s" \
  $verdict $corner $setup $setup_failing $hold $hold_failing $report_path]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
