# Liberty timing model of the block, one corner a session

source [file join [file dirname [info script]] handoff_session.tcl]

proc fail_run {message} {
  puts "LIBERTY ERROR: $message"
  exit 1
}

# Text of a Liberty group that starts at an index, up to its closing brace
proc group_end {text start} {
  set depth 0
  set length [string length $text]
  for {set index [string first "\{" $text $start]} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        if {[incr depth -1] == 0} {
          return $index
        }
      }
    }
  }
  error "unbalanced Liberty group at $start"
}

# Drop timing groups that repeat another of the same pin, and sort the rest
# The timer orders a pin's arcs by clock edge in memory, which can change from run to run.
proc drop_repeated_arcs {text} {
  set result ""
  set position 0
  while {[regexp -indices -start $position {\n\s*pin\("[^"]*"\) \{} $text match]} {
    set start [lindex $match 0]
    set end [group_end $text $start]
    append result [string range $text $position [expr {$start - 1}]]
    set pin [string range $text $start $end]
    set arcs {}
    set head ""
    set cursor 0
    while {[regexp -indices -start $cursor {\n\s*timing\(\) \{} $pin arc]} {
      set arc_start [lindex $arc 0]
      if {$head eq ""} {
        set head [string range $pin 0 [expr {$arc_start - 1}]]
      }
      set arc_end [group_end $pin $arc_start]
      lappend arcs [string range $pin $arc_start $arc_end]
      set cursor [expr {$arc_end + 1}]
    }
    if {[llength $arcs]} {
      append result $head [join [lsort -unique $arcs] ""] [string range $pin $cursor end]
    } else {
      append result $pin
    }
    set position [expr {$end + 1}]
  }
  return [append result [string range $text $position end]]
}

if {[catch {
  set session [read_session $::env(SESSION)]
  set corner [dict get [dict get $session vars] SIGNOFF_CORNER]
  set mode [dict get [dict get $session vars] SIGNOFF_MODE]
  set clocks $::env(CLOCKS)
  if {![file readable $::env(DB)]} {
    error "no database $::env(DB)"
  }

  # Load the netlist with this corner's Liberty and parasitics
  suppress_message STA 1212
  foreach lib [dict get $session libs] {
    read_liberty $lib
  }
  read_db $::env(DB)
  read_parasitics [dict get $session spef]
  puts "liberty: $::env(DB) with [dict get $session spef], mode $mode, corner $corner, clocks $clocks"

  # Leave the clock ports without a driving cell
  # A driving cell there would be counted into every arc of the model (about 25 ps on this kit), and the chip's
  # own clock tree drives that pin.
  set_session_vars $session
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  rename ::set_driving_cell ::handoff_set_driving_cell
  proc ::set_driving_cell {args} {
    set sources {}
    foreach clock [all_clocks] {
      foreach pin [get_property $clock sources] {
        lappend sources [get_full_name $pin]
      }
    }
    set ports [lmap port [lindex $args end] {
      if {[get_full_name $port] in $sources} continue
      set port
    }]
    if {[llength $ports]} {
      set call [linsert [lrange $args 0 end-1] 0 ::handoff_set_driving_cell]
      lappend call $ports
      uplevel 1 $call
    }
  }

  # Put each divided clock on its master's port as well
  # The model ties its arcs to the ports that a clock is defined on, so the timer drops every arc of a clock
  # made inside the block. On the port too, the divided clocks give their arcs to clk_core, with their whole
  # latency through the tree and their division gates. This model has no clock-tree arcs, which the tree model gives.
  if {$clocks eq "ports"} {
    rename ::create_generated_clock ::handoff_create_generated_clock
    proc ::create_generated_clock {args} {
      set index [lsearch -exact $args -master_clock]
      if {$index < 0} {
        error "create_generated_clock without -master_clock: $args"
      }
      set master [get_property [get_clocks [lindex $args $index+1]] sources]
      set call [linsert [lrange $args 0 end-1] 0 ::handoff_create_generated_clock -add]
      lappend call [concat [lindex $args end] $master]
      uplevel 1 $call
    }
  }
  foreach sdc [dict get $session sdc] {
    uplevel #0 [list source $sdc]
  }
  foreach command {set_driving_cell create_generated_clock} {
    if {[info commands ::handoff_$command] ne ""} {
      rename ::$command {}
      rename ::handoff_$command ::$command
    }
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }

  # Write the model
  set draft $::env(LIB).draft
  write_timing_model -library_name chapala_mdp_${mode}_$corner -cell_name chapala_mdp $draft
  set handle [open $draft]
  set text [read $handle]
  close $handle
  file delete $draft

  # Take the clock ports from the tree model, then drop the arcs that the divided clocks repeat and sort the rest
  if {$clocks eq "ports"} {
    set handle [open $::env(TREE)]
    set tree [read $handle]
    close $handle
    foreach clock [all_clocks] {
      foreach pin [get_property $clock sources] {
        set name [get_full_name $pin]
        if {[get_ports -quiet $name] eq ""} {
          continue
        }
        set pattern "\n    pin(\"$name\") \{"
        set here [string first $pattern $text]
        set there [string first $pattern $tree]
        if {$here < 0 || $there < 0} {
          error "no pin $name in both models"
        }
        set text [string replace $text $here [group_end $text $here] \
          [string range $tree $there [group_end $tree $there]]]
      }
    }
    set text [drop_repeated_arcs $text]
  }

  set handle [open $::env(LIB) w]
  puts $handle "/* Generated by make handoff (scripts/handoff_liberty.tcl, OpenSTA write_timing_model) from [file tail $::env(DB)] and the session $::env(SESSION) */"
  if {$clocks eq "ports"} {
    puts $handle "/* Ports timed on clk_mac or clk_fab have their arcs on clk_core, with the latency of the tree and the division gates included. Their registers act on every second or fourth edge of clk_core only, which the chip's constraints must state as multicycle paths. */"
  }
  puts -nonewline $handle $text
  close $handle
} message]} {
  puts $::errorInfo
  fail_run $message
}
puts "liberty: mode $mode, corner $corner written to $::env(LIB)"
