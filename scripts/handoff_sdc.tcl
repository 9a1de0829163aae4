# Constraints of one mode as chip integration reads them

source [file join [file dirname [info script]] handoff_session.tcl]

proc fail_run {message} {
  puts "SDC ERROR: $message"
  exit 1
}

namespace eval ::handoff {
  variable lines {}
  variable commands {
    set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_clock_sense set_sense set_case_analysis set_disable_timing
    set_timing_derate set_driving_cell set_drive set_input_transition set_load set_fanout_load
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    group_path set_max_transition set_max_capacitance set_max_fanout set_ideal_network set_data_check
    set_min_pulse_width set_max_time_borrow
  }
}

# Write a list of timer objects as the command that finds them
proc ::handoff::objects {items} {
  set kinds {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets LibertyCell get_lib_cells}
  set kind ""
  set names {}
  foreach item $items {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type] || ![dict exists $kinds $type]} {
      return ""
    }
    if {$kind ne "" && $type ne $kind} {
      return ""
    }
    set kind $type
    if {$type eq "LibertyCell"} {
      lappend names */[get_name $item]
    } elseif {$type eq "Clock"} {
      lappend names [get_name $item]
    } else {
      lappend names [get_full_name $item]
    }
  }
  set names [lsort -unique -dictionary $names]

  # Name a whole bus as NAME[*]
  if {$kind eq "Port"} {
    set buses {}
    foreach name $names {
      if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $name
      }
    }
    dict for {base bits} $buses {
      if {[llength $bits] == [llength [get_ports -quiet "$base\[*\]"]]} {
        set names [lmap name $names {
          if {$name in $bits} continue
          set name
        }]
        lappend names "$base\[*\]"
      }
    }
    set names [lsort -dictionary $names]
  }
  if {[llength $names] == 1 && [regexp {^[\w.]+$} [lindex $names 0]]} {
    return "\[[dict get $kinds $kind] [lindex $names 0]\]"
  }
  return "\[[dict get $kinds $kind] {[join $names { }]}\]"
}

# Write one command with its arguments resolved
proc ::handoff::render {command arguments} {
  set words [list $command]
  foreach argument $arguments {
    set text [objects $argument]
    if {$text ne "" && [llength $argument]} {
      lappend words $text
    } else {
      lappend words [list $argument]
    }
  }
  return [join $words " "]
}

proc ::handoff::note {text} {
  variable lines
  lappend lines $text
}

# Record each constraint command, then apply it
proc ::handoff::wrap {} {
  variable commands
  foreach command $commands {
    if {[info commands ::$command] eq ""} {
      error "the timer has no command $command"
    }
    rename ::$command ::handoff::real_$command
    # The timer reads its callers' frames as lists, so the call is built with linsert and not with {*}.
    proc ::$command {args} [format {
      lappend ::handoff::lines [::handoff::render %1$s $args]
      set call [linsert $args 0 ::handoff::real_%1$s]
      uplevel 1 $call
    } $command]
  }
}

# Turn each comment line of an SDC file into a recorded note
# A comment inside a loop body becomes a note inside the body, so that the reason of a command in the loop stands
# above each command that the loop writes.
proc ::handoff::script {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set script {}
  set command {}
  set first 1
  foreach line [split $text \n] {
    if {$command eq "" && [regexp {^\s*#(.*)$} $line -> comment]} {
      # Drop the file's title; the hand-off writes its own
      if {!$first} {
        append script [list ::handoff::note "#$comment"] \n
      }
      set first 0
      continue
    }
    set first 0
    if {[regexp {^(\s*)#(.*)$} $line -> indent comment]} {
      set line "$indent[list ::handoff::note "#$comment"]"
    }
    append command $line \n
    if {[info complete $command]} {
      append script $command
      set command {}
    }
  }
  if {$command ne ""} {
    error "$path ends inside a command"
  }
  return $script
}

# Source the mode's SDC at both corners and record each constraint with its references resolved and its comments
# kept. With READ_BACK set, read the written SDC in a fresh session instead. Either way, write the timer's own view
# of the constraints for comparison.
if {[catch {
  set slow [read_session $::env(SLOW)]
  set fast [read_session $::env(FAST)]
  set mode [dict get [dict get $slow vars] SIGNOFF_MODE]
  if {![file readable $::env(DB)]} {
    error "no database $::env(DB)"
  }

  # Load both corners
  suppress_message STA 1212
  define_corners SS FF
  foreach lib [dict get $slow libs] {
    read_liberty -corner SS $lib
  }
  foreach lib [dict get $fast libs] {
    read_liberty -corner FF $lib
  }
  read_db $::env(DB)
  read_parasitics [dict get $slow spef] -corner SS
  read_parasitics [dict get $fast spef] -corner FF
  set_session_vars $slow

  if {[info exists ::env(READ_BACK)]} {
    # Read the written SDC as a chip tool would, with nothing of sign-off's loaded
    puts "sdc: reading $::env(SDC)"
    read_sdc $::env(SDC)
    puts "sdc: read $::env(SDC)"
  } else {
    source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1
    ::handoff::wrap
    foreach sdc [dict get $slow sdc] {
      uplevel #0 [::handoff::script $sdc]
    }
    ::handoff::note ""
    ::handoff::note "# Propagated clocks"
    ::handoff::note "# The block's clock trees are built, so every clock is timed through its tree."
    set_propagated_clock [all_clocks]

    set handle [open $::env(SDC) w]
    puts $handle "# Chapala-MDP $mode mode, for chip integration"
    puts $handle "# Generated by make handoff (scripts/handoff_sdc.tcl) from [join [dict get $slow sdc] {, }] on [file tail $::env(DB)]."
    puts $handle "# Port budgets count from the register clock pin nearest the clock's mean arrival at SS and at FF (-reference_pin)."
    puts $handle [join $::handoff::lines \n]
    close $handle
  }
  write_sdc -no_timestamp $::env(VIEW)

  # Compare the timer's view of the written SDC with that of the original
  if {[info exists ::env(READ_BACK)]} {
    set views {}
    foreach path [list $::env(ORIGINAL) $::env(VIEW)] {
      set handle [open $path]
      lappend views [split [read $handle] \n]
      close $handle
    }
    lassign $views original written
    set length [expr {max([llength $original], [llength $written])}]
    for {set line 0} {$line < $length} {incr line} {
      if {[lindex $original $line] ne [lindex $written $line]} {
        error "the written SDC differs from the original as the timer reads them, from line [expr {$line + 1}]:\
          [string range [lindex $original $line] 0 120] | [string range [lindex $written $line] 0 120]"
      }
    }
    puts "sdc: read back, equal to the original as the timer reads them"
  }
} message]} {
  puts $::errorInfo
  fail_run $message
}
puts "sdc: mode $mode, [expr {[info exists ::env(READ_BACK)] ? "read back from" : "written to"}] $::env(SDC)"
