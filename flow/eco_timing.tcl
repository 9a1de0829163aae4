# Chapala-MDP hold and setup slack of a routed database at one corner and in one mode, in a session of its own
# flow/eco.tcl runs it as a child process for each corner and mode, as the signoff command times them: one
# corner's Liberty (ECO_TIMING_LIBS), the database (ECO_TIMING_DB), its extracted parasitics (ECO_TIMING_SPEF) and
# the mode's committed constraints (ECO_TIMING_SDC). With both corners in one session, as the flow's stages run,
# a divided clock takes the slow corner's latency up to its divider at the fast corner too, and hold repair there
# answered 2,005 endpoints where sign-off failed 122 (run eco1).
# ECO_TIMING_OUT gets one line of totals, then one line for each endpoint whose hold slack is under
# ECO_TIMING_MARGIN (ps), with its hold and setup slack in ps:
#   summary <mode> <corner> <worst hold> <hold failing> <worst setup> <setup failing>
#   hold <pin> <hold slack> <setup slack> <start> <path> <delays> <start delay>
#   clock_slew <pin> <slew>
#   macro_lead <index> <lead>
#   setup <pin> <setup slack> <start> <cells>
#   cell <instance> <hold slack> <setup slack>
#   pin_setup <pin> <setup slack>
# where <start> is the pin that the worst hold path leaves its launching register by, or its input port, <path> the
# cell input pins of that path from <start> to the endpoint, comma-separated, and <delays> the delay of each of
# those pins' cells on the path, in ps, in the same order, and <start delay> the launching register's delay from
# its clock pin to <start> (- for a port); the clock_slew lines give each register or macro clock
# pin whose slew exceeds ECO_TIMING_CLOCK_SLEW (ps), when set; the macro_lead lines, in the func mode when
# ECO_TIMING_MACRO_LEADS is 1, the lead of each macro clock pin that the tree step held (4_held_clock_pins.txt, by
# its index there) on the mean of the registers that drive the macro, in ps; the setup lines the endpoints whose setup slack is
# under ECO_TIMING_SETUP_MARGIN (ps, 0 when unset), up to 1000, with <cells> the cells of the worst setup path
# after its launching register, each as instance:delay in ps, comma-separated, and with ECO_TIMING_SETUP_PATHS set
# to N, one line for each of up to N paths to the endpoint under the margin; and, when ECO_TIMING_CELL_SLACKS is
# 1, the cell lines the worst hold slack at the outputs of every standard cell but the clock gates, and the worst
# setup slack at its outputs or, for a register or latch, at any of its pins; and, when ECO_TIMING_PIN_SETUP is set
# (ps), the pin_setup lines the setup slack of every input pin of a cell or macro whose slack is under it.
# It exits 1 when it cannot time the design.
if {[catch {
  suppress_message STA 1212
  foreach lib $::env(ECO_TIMING_LIBS) {
    read_liberty $lib
  }
  read_db $::env(ECO_TIMING_DB)
  read_spef $::env(ECO_TIMING_SPEF)
  set ::clock_tree_built 1
  # Hold the clock gates' test enables at 0 in shift mode, ahead of the constraints
  if {$::env(ECO_TIMING_MODE) eq "shift"} {
    source $::env(FLOW_DIR)/shift_mode.tcl
    hold_gate_test_enables
  }
  read_sdc $::env(ECO_TIMING_SDC)
  set_propagated_clock [all_clocks]

  set out [open $::env(ECO_TIMING_OUT) w]
  puts $out [format "summary %s %s %.1f %d %.1f %d" $::env(ECO_TIMING_MODE) $::env(ECO_TIMING_CORNER) \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max]]
  set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_TIMING_MARGIN)]
  # Path ends are freed by the next timing query, so read them all before the setup slack of each pin
  set ends {}
  foreach path $paths {
    set start [get_property $path startpoint]
    set inputs {}
    set delays {}
    set launched [get_property $start is_port]
    set input_arrival ""
    set start_delay -
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {!$launched} {
        if {[get_property $point_pin direction] eq "output"} {
          set start $point_pin
          set launched 1
          # The register's clock-to-output arc, the lesser of its rise and fall delays at this corner
          set start_delay 1e6
          foreach edge [get_timing_edges -to $point_pin] {
            set start_delay [expr {min($start_delay, [get_property $edge delay_min_rise],
              [get_property $edge delay_min_fall])}]
          }
          set start_delay [expr {$start_delay < 1e6 ? [format %.1f $start_delay] : "-"}]
        }
      } elseif {![get_property $point_pin is_port] && [get_property $point_pin direction] eq "input"} {
        lappend inputs [get_full_name $point_pin]
        set input_arrival $arrival
      } elseif {![get_property $point_pin is_port] && $input_arrival ne ""} {
        lappend delays [format %.1f [expr {$arrival - $input_arrival}]]
        set input_arrival ""
      }
    }
    # The endpoint is the last input pin, and no cell of the path follows it
    if {[llength $delays] < [llength $inputs]} {
      lappend delays 0.0
    }
    lappend ends [list [get_property $path endpoint] [get_property $path slack] [get_full_name $start] \
      [join $inputs ,] [join $delays ,] $start_delay]
  }
  foreach item $ends {
    lassign $item pin slack start inputs delays start_delay
    set setup [get_property $pin slack_max]
    if {$setup eq "INF" || $setup eq ""} {
      set setup 1e6
    }
    if {$inputs eq ""} {
      set inputs -
      set delays -
    }
    puts $out [format "hold %s %.1f %.1f %s %s %s %s" [get_full_name $pin] $slack $setup $start $inputs $delays \
      $start_delay]
  }
  set count [llength $ends]
  if {[info exists ::env(ECO_TIMING_CLOCK_SLEW)]} {
    foreach pin [all_registers -clock_pins] {
      set slew [get_property $pin slew_max]
      if {$slew > $::env(ECO_TIMING_CLOCK_SLEW)} {
        puts $out [format "clock_slew %s %.1f" [get_full_name $pin] $slew]
      }
    }
  }
  set setup_margin [expr {[info exists ::env(ECO_TIMING_SETUP_MARGIN)] ? $::env(ECO_TIMING_SETUP_MARGIN) : 0}]
  set setup_paths [expr {[info exists ::env(ECO_TIMING_SETUP_PATHS)] ? $::env(ECO_TIMING_SETUP_PATHS) : 1}]
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count [expr {1000 * $setup_paths}] \
      -endpoint_path_count $setup_paths -unique_paths_to_endpoint -slack_max $setup_margin] {
    # Each cell after the launching register, with the delay from its input pin on the path to its output
    set cells {}
    set input_arrival ""
    set launched [get_property [get_property $path startpoint] is_port]
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin is_port]} {
        continue
      }
      set arrival [get_property $point arrival]
      if {[get_property $point_pin direction] eq "input"} {
        set input_arrival $arrival
      } elseif {!$launched} {
        set launched 1
      } elseif {$input_arrival ne ""} {
        lappend cells [format %s:%.1f [get_full_name [$point_pin instance]] [expr {$arrival - $input_arrival}]]
        set input_arrival ""
      }
    }
    if {![llength $cells]} {
      set cells -
    }
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [join $cells ,]]
  }
  foreach item $ends {
    puts $out [format "setup %s %.1f %s %s" {*}$item]
  }
  if {[info exists ::env(ECO_TIMING_CELL_SLACKS)] && $::env(ECO_TIMING_CELL_SLACKS)} {
    set cell_count 0
    foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_*"] {
      set ref_name [get_property $cell ref_name]
      if {[string match ICG* $ref_name]} {
        continue
      }
      set register [regexp {^(DFF|SDF|DHL|DLL)} $ref_name]
      set hold 1e6
      set setup 1e6
      foreach pin [get_pins -of_objects $cell] {
        set output [expr {[get_property $pin direction] eq "output"}]
        if {!$output && !$register} {
          continue
        }
        foreach {property name} {slack_min hold slack_max setup} {
          if {$name eq "hold" && !$output} {
            continue
          }
          set value [get_property $pin $property]
          if {$value ne "INF" && $value ne "" && $value < [set $name]} {
            set $name $value
          }
        }
      }
      puts $out [format "cell %s %.1f %.1f" [get_full_name $cell] $hold $setup]
      incr cell_count
    }
    puts "eco timing: slack at the outputs of $cell_count cells"
  }
  if {[info exists ::env(ECO_TIMING_PIN_SETUP)]} {
    set pin_count 0
    foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
      set value [get_property $pin slack_max]
      if {$value ne "INF" && $value ne "" && $value < $::env(ECO_TIMING_PIN_SETUP)} {
        puts $out [format "pin_setup %s %.1f" [get_full_name $pin] $value]
        incr pin_count
      }
    }
    puts "eco timing: $pin_count input pins under $::env(ECO_TIMING_PIN_SETUP) ps of setup slack"
  }
  if {[info exists ::env(ECO_TIMING_MACRO_LEADS)] && $::env(ECO_TIMING_MACRO_LEADS)
      && $::env(ECO_TIMING_MODE) eq "func"} {
    source $::env(FLOW_DIR)/balance.tcl
    set block [ord::get_db_block]
    set handle [open $::env(RESULTS_DIR)/4_held_clock_pins.txt]
    set held [split [string trim [read $handle]] \n]
    close $handle
    set index 0
    foreach entry $held {
      lassign $entry inst_name pin net_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "no macro $inst_name"
      }
      set lead [expr {[macro_driver_mean $inst_name [clock_of_net $net_name]] - [pin_arrival $inst $pin]}]
      puts $out [format "macro_lead %d %.1f" $index $lead]
      incr index
    }
  }
  close $out
  puts "eco timing: $::env(ECO_TIMING_MODE) $::env(ECO_TIMING_CORNER): $count endpoints under\
    $::env(ECO_TIMING_MARGIN) ps of hold slack"
} message]} {
  puts "ECO TIMING ERROR: $message"
  exit 1
}
