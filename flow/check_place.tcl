# Chapala-MDP placement checks
set failures 0
proc verdict {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $::env(CHECK_MODE) $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}

# Read the placed design and the committed constraints of one mode
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
puts "Checking $::env(CHECK_DB) with $::env(CHECK_SDC)"
# Hold the clock gates' test enables at 0 in shift mode, ahead of the constraints
if {$::env(CHECK_MODE) eq "shift"} {
  source $::env(FLOW_DIR)/shift_mode.tcl
  hold_gate_test_enables
}
if {[catch {tee -variable sdc_log -quiet [list read_sdc $::env(CHECK_SDC)]} message]} {
  verdict constraints 0 "read_sdc stopped: [lindex [split $::errorInfo "\n"] 0]"
} else {
  set unmatched [regexp -all -inline -line {^.*WARNING STA-.*$} $sdc_log]
  verdict constraints [expr {![llength $unmatched]}] \
    "[llength $unmatched] warnings while reading[expr {[llength $unmatched] ? ": [lindex $unmatched 0]" : ""}]"
}


# Unconstrained endpoints, unclocked registers, loops and clock faults
# The reset synchronizers' first stages count as unconstrained for hold, which their false path removes, so each
# passes if a set_max_delay from its reset pin bounds it.
set asynchronous {rst_core_n rst_mac_n rst_fab_n}
tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
set findings {}
foreach section [regexp -all -inline {Warning: [^\n]*(?:\n  [^\n]*)*} $setup_log] {
  set lines [split $section "\n"]
  set items [lmap line [lrange $lines 1 end] {string trim $line}]
  if {[string match "*unconstrained endpoints*" [lindex $lines 0]]} {
    set items [lmap item $items {
      set paths [find_timing_paths -to [sta::find_pin $item] -path_delay max]
      set start [expr {[llength $paths] ? [get_full_name [get_property [lindex $paths 0] startpoint]] : ""}]
      expr {$start in $asynchronous ? [continue] : $item}
    }]
  }
  if {[llength $items]} {
    lappend findings "[lindex $lines 0] ([join [lrange $items 0 4]])"
  }
}
verdict timing [expr {![llength $findings]}] \
  "[llength $findings] findings of check_setup[expr {[llength $findings] ? ": [join $findings {; }]" : ""}]"

# Ports that switch but have no budget
# A port held by case analysis needs none, the resets need only their upper bound, and in shift mode the root
# mux leaves clk_core unused.
set unused [expr {$::env(CHECK_MODE) eq "shift" ? {clk_core} : {}}]
set loose {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ne "X" || $name in $unused} {
    continue
  }
  set late [get_property $port slack_max]
  set early [get_property $port slack_min]
  if {$late eq "INF" || ($early eq "INF" && $name ni $asynchronous)} {
    lappend loose $name
  }
}
verdict ports [expr {![llength $loose]}] \
  "[llength $loose] switching ports without a bound[expr {[llength $loose] ? ": [join [lrange $loose 0 4]]" : ""}]"

# Legal placement, macros included
set illegal [catch {check_placement -verbose} message]
verdict placement [expr {!$illegal}] [expr {$illegal ? $message : "every instance legally placed"}]

# Every supply pin on its supply net
set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
verdict supply-pins [expr {![llength $open]}] \
  "[llength $open] supply pins off their nets[expr {[llength $open] ? ", e.g. [lindex $open 0]" : ""}]"
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  verdict "grid $net" $ok [expr {$ok ? "every shape and pin of $net joins its pins" : $message}]
}

# Report slack by capturing clock, with wires estimated from the placement
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {side label} {max setup min hold} {
    set paths [find_timing_paths -path_group $name -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    set worst 0.0
    set total 0.0
    foreach path $paths {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
    }
    puts [format "Timing %s %s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
      $::env(CHECK_MODE) $name $label $worst $total [llength $paths]]
  }
}

puts "PLACE CHECK [expr {$failures ? "FAIL" : "PASS"}] ($::env(CHECK_MODE)): $failures failed"
exit [expr {$failures ? 1 : 0}]
