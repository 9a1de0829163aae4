# Chapala-MDP clock queries and head balance

# Division gates of the divided clocks, as the RTL names them
proc division_gates {} {
  return {clk_mac u_clocking.u_mac_gate.u_cell clk_fab u_clocking.u_fab_gate.u_cell}
}

# Clock of a net that flow/tree.tcl recorded: the root mux output or a division gate's output
proc clock_of_net {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {[[[$block findInst u_clocking.u_root_mux.u_cell] findITerm Y] getNet] eq $net} {
    return clk_core
  }
  foreach {clock name} [division_gates] {
    if {[[[$block findInst $name] findITerm GCLK] getNet] eq $net} {
      return $clock
    }
  }
  error "Clock: net $net_name is neither the root clock nor a division gate output"
}

# Driver of a held macro clock pin: a buffer on a clk_core macro, a copy of the division gate on a divided one
proc macro_driver_name {index clock} {
  if {$clock eq "clk_core"} {
    return clock_macro_buffer_$index
  }
  return [string map {clk_ clock_} $clock]_gate_macro_$index
}

# Instances in the order of their names, each once
# An instance's Tcl handle is its address in memory, which changes from one session to the next, so a list
# sorted by handle came out in another order in each build. The delay buffers were then connected in that order,
# and two builds of 9d3012c differed after the tree step in the order of the pins on 60 clock nets.
proc sort_by_name {insts} {
  set named [dict create]
  foreach inst $insts {
    dict set named [$inst getName] $inst
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

# Tap buffers of the root clock, which every register and gate hangs below
proc clock_heads {} {
  set heads [sort_by_name [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match clock_core_tap_* [$inst getName]]} continue
    set inst
  }]]
  if {![llength $heads]} {
    error "Clock: no clock taps"
  }
  return $heads
}

# Database names keep their escapes, which is how the timer's names read too
proc sta_pin {inst pin} {
  return [get_pins "[$inst getName]/$pin"]
}

proc pin_arrival {inst pin} {
  set value [get_property [sta_pin $inst $pin] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "Clock: no arrival at [$inst getName]/$pin"
  }
  return $value
}

# Nets of the tree below the taps, through buffers only
proc clock_tree_nets {} {
  set nets {}
  set pending [lmap head [clock_heads] {[$head findITerm Y] getNet}]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    lappend nets $net
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]
          && ![string match clock_macro_buffer_* [$inst getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

# Register clock pins below a head, through buffers and clock gates
proc head_registers {head} {
  set pins {}
  set pending [list [[$head findITerm Y] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[regexp {^ICG} $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {![[$inst getMaster] isBlock]} {
        lappend pins [list $inst [[$term getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Mean clock arrival of the registers that drive a macro's inputs
proc macro_driver_mean {inst_name clock} {
  set inputs [lmap pin [get_pins -of_objects [get_cells $inst_name]] {
    if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] in {clk wclk rclk}} continue
    set pin
  }]
  sta::redirect_string_begin
  report_checks -to $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format short
  set text [sta::redirect_string_end]
  set arrivals {}
  foreach {match start} [regexp -all -inline -line {^Startpoint: (\S+)} $text] {
    set cell [get_cells -quiet $start]
    if {$cell eq ""} {
      set cell [get_cells -quiet [string map {[ \\[ ] \\]} $start]]
    }
    if {$cell eq "" || ![string match SDF* [get_property $cell ref_name]]} {
      continue
    }
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    if {$clock in [lmap c [get_property $pin clocks] {get_name $c}]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $arrivals]} {
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
      # The timer lists a register below a division gate under clk_core too, which stops at its clock pin
      if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
        continue
      }
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    puts "Clock: no $clock register drives $inst_name, so its lead counts from the mean of all $clock registers"
  }
  return [mean $arrivals]
}

# Clock input of a tree driver: a buffer's A or a clock gate's CLK
proc clock_input {inst} {
  set term [$inst findITerm A]
  if {$term eq "NULL"} {
    set term [$inst findITerm CLK]
  }
  return $term
}

# Drivers of register clock pins: the builder's leaf buffers and the clock gates, the macros' gates apart
proc clock_leaves {} {
  set leaves {}
  foreach net [clock_tree_nets] {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isOutputSignal] && [regexp {^ICG} [[$inst getMaster] getName]]
          && ![string match *_gate_macro_* [$inst getName]]} {
        lappend leaves $inst
      }
    }
    set driver [net_driver_term $net]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isOutputSignal] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend leaves [$driver getInst]
        break
      }
    }
  }
  return [sort_by_name $leaves]
}

proc net_driver_term {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# Registers that a leaf drives directly
proc leaf_registers {leaf} {
  set pin [expr {[regexp {^ICG} [[$leaf getMaster] getName]] ? "GCLK" : "Y"}]
  set pins {}
  foreach term [net_loads [[$leaf findITerm $pin] getNet]] {
    set inst [$term getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend pins [list $inst [[$term getMTerm] getName]]
    }
  }
  return $pins
}

proc net_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      lappend loads $term
    }
  }
  return $loads
}

# Mean arrival of the registers below each driver, as a dict
proc driver_means {drivers scope} {
  set means [dict create]
  foreach driver $drivers {
    set registers [$scope $driver]
    if {![llength $registers]} {
      error "Clock: [$driver getName] clocks no register"
    }
    dict set means $driver [mean [lmap item $registers {pin_arrival {*}$item}]]
  }
  return $means
}

proc driver_delays {driver} {
  set delays {}
  set net [[clock_input $driver] getNet]
  while {1} {
    set source [net_driver_term $net]
    if {$source eq "NULL" || ![string match clock_delay_* [[$source getInst] getName]]} {
      return $delays
    }
    lappend delays [$source getInst]
    set net [[[$source getInst] findITerm A] getNet]
  }
}

proc add_driver_delay {driver} {
  set block [ord::get_db_block]
  set input [clock_input $driver]
  set name clock_delay_[$driver getName]_[llength [driver_delays $driver]]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)] $name]
  [$buffer findITerm A] connect [$input getNet]
  [$buffer findITerm Y] connect $net
  $input connect $net
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
}

proc remove_driver_delay {driver} {
  set buffer [lindex [driver_delays $driver] 0]
  set net [[$buffer findITerm Y] getNet]
  [clock_input $driver] connect [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# Bring the mean arrivals below the drivers within CLOCK_BALANCE_STEP of the latest undelayed one
# The target is the latest driver that has no delay buffer at the start, and it is held for every round: a leaf
# below another leaf moves with it, and a target taken afresh each round ran away with it (6,600 buffers). Each round
# gives one delay buffer to every driver that is early by more than the step, and takes one from every driver
# that has been pushed later than the target by more than the step. With a buffer delay under twice the step,
# no driver can swing between the two. After global route no buffer is taken out, since destroying a cell there
# leaves the routed estimates inconsistent for the repairs (EST-0104). At placement parasitics the new buffers stand on their drivers until the
# last round, since legalizing 83,000 cells each round took a minute and moved nothing that the timer reads.
proc balance_drivers {label drivers scope parasitics routed} {
  set step $::env(CLOCK_BALANCE_STEP)
  set target ""
  for {set round 0} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
    set means [driver_means $drivers $scope]
    if {$target eq ""} {
      foreach {driver value} $means {
        if {![llength [driver_delays $driver]] && ($target eq "" || $value > $target)} {
          set target $value
        }
      }
      if {$target eq ""} {
        set target [tcl::mathfunc::max {*}[dict values $means]]
      }
    }
    set early [tcl::mathfunc::min {*}[dict values $means]]
    set late [tcl::mathfunc::max {*}[dict values $means]]
    set adds {}
    set removes {}
    dict for {driver value} $means {
      if {$target - $value > $step} {
        lappend adds $driver
      } elseif {$value - $target > $step && [llength [driver_delays $driver]] && !$routed} {
        lappend removes $driver
      }
    }
    puts [format "Balance: %s round %d, means %.1f to %.1f ps, target %.1f, %d to delay, %d to undo" $label $round \
      $early $late $target [llength $adds] [llength $removes]]
    if {![llength $adds] && ![llength $removes]} {
      break
    }
    if {$round == $::env(CLOCK_BALANCE_ROUNDS)} {
      puts "Balance: $label NOT CONVERGED after $round rounds"
      break
    }
    foreach driver $adds {
      add_driver_delay $driver
    }
    foreach driver $removes {
      remove_driver_delay $driver
    }
    if {$routed} {
      route_again
    }
    estimate_parasitics $parasitics
  }
  if {!$routed} {
    detailed_placement
    estimate_parasitics $parasitics
  }
  set count 0
  foreach driver $drivers {
    incr count [llength [driver_delays $driver]]
  }
  puts "Balance: $label, $count delay buffers over [llength $drivers] drivers"
}

# Taps, then the leaves
# Every register of the three clocks hangs below the taps, the divided ones behind copies of their division gate,
# so one target balances the clocks against each other as well. After global route only the taps are set again:
# the leaves' means spread there from 404 to 454 ps, and balancing them to the latest raised every register by
# 40 ps and left the spread where it was (77 ps, base run of the designed top).
proc balance_clock_heads {parasitics {routed 0}} {
  functional_clocks_only
  balance_drivers heads [clock_heads] head_registers $parasitics $routed
  if {!$routed} {
    balance_drivers leaves [clock_leaves] leaf_registers $parasitics $routed
  }
  unset_case_analysis [get_ports scan_mode]
}

# Hold scan_mode at 0 while arrivals are read
# The flow leaves scan_mode free, so the root mux passes scan_clk too, and a pin's arrival is the later of the two
# clocks. scan_clk's long wire from its pin then read as 150 ps of clk_core insertion.
proc functional_clocks_only {} {
  set_case_analysis 0 [get_ports scan_mode]
}

# Least, mean and largest arrival of each clock's registers
proc report_clock_spread {} {
  functional_clocks_only
  foreach clock {clk_core clk_mac clk_fab} {
    set values {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
      # The timer lists a register below a division gate under clk_core too, which stops at its clock pin
      if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
        continue
      }
      lappend values [get_property $pin arrival_max_rise]
    }
    set values [lsort -real $values]
    puts [format "Clock: %s over %d registers: least %.1f, mean %.1f, largest %.1f, spread %.1f ps" $clock \
      [llength $values] [lindex $values 0] [mean $values] [lindex $values end] \
      [expr {[lindex $values end] - [lindex $values 0]}]]
  }
  unset_case_analysis [get_ports scan_mode]
}

# Hang each macro clock pin on a driver of its own, fed from the tree net that clocks it ahead of its registers
# The driver, beside the pin, is a CLOCK_MACRO_BUFFER on a clk_core macro and a copy of the division gate on a
# divided one. It takes the tree net whose driver arrives closest to CLOCK_MACRO_LEAD ahead of the mean of the
# registers that drive the macro, less its own delay. Hung on a leaf net, a macro was clocked after its address
# registers (route2, the directory 18 ps late) and needed hold buffers on every input. Run again after a balance,
# a pin already on its driver only takes a new net for that driver.
proc join_macro_clocks {parasitics {routed 0}} {
  functional_clocks_only
  set block [ord::get_db_block]
  set handle [open $::env(RESULTS_DIR)/4_held_clock_pins.txt]
  set held [split [string trim [read $handle]] \n]
  close $handle
  set divisions [division_gates]

  # Give every held pin its driver on the nearest tree net first, since a macro with no clock has no timed inputs
  set index 0
  foreach entry $held {
    lassign $entry inst_name pin net_name
    set term [[$block findInst $inst_name] findITerm $pin]
    set clock [clock_of_net $net_name]
    set name [macro_driver_name $index $clock]
    if {[$block findInst $name] eq "NULL"} {
      lassign [macro_pin_xy $term] x y
      set nearest [lindex [lsort -real -index 1 [lmap net [clock_tree_nets] {
        lassign [[[net_driver_term $net] getInst] getLocation] dx dy
        list $net [expr {abs($dx - $x) + abs($dy - $y)}]
      }]] 0 0]
      set macro_net [odb::dbNet_create $block clock_macro_$index]
      $macro_net setSigType CLOCK
      if {$clock eq "clk_core"} {
        set driver [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_MACRO_BUFFER)] $name]
        [$driver findITerm Y] connect $macro_net
      } else {
        set division [$block findInst [dict get $divisions $clock]]
        set driver [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)] $name]
        foreach pin_name {ENA SE} {
          [$driver findITerm $pin_name] connect [[$division findITerm $pin_name] getNet]
        }
        [$driver findITerm GCLK] connect $macro_net
      }
      [clock_input $driver] connect $nearest
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      $term connect $macro_net
    }
    incr index
  }
  estimate_parasitics $parasitics

  # Then move each driver to the net whose arrival gives the lead
  set report [open $::env(REPORTS_DIR)/macro_clocks[expr {$routed ? "_grt" : ""}].txt w]
  puts $report "# macro clock pin, clock, net joined, its driver's arrival, registers' mean arrival (ps, $parasitics)"
  set tree_nets [clock_tree_nets]
  set index 0
  foreach entry $held {
    lassign $entry inst_name pin net_name
    set term [[$block findInst $inst_name] findITerm $pin]
    set clock [clock_of_net $net_name]
    set mean [macro_driver_mean $inst_name $clock]
    set delay [expr {$clock eq "clk_core" ? $::env(CLOCK_MACRO_BUFFER_DELAY) : $::env(CLOCK_MACRO_GATE_DELAY)}]
    set target [expr {$mean - $::env(CLOCK_MACRO_LEAD) - $delay}]
    lassign [macro_pin_xy $term] x y
    set best NULL
    set best_cost 0
    foreach net $tree_nets {
      set driver [net_driver_term $net]
      lassign [[$driver getInst] getLocation] dx dy
      set distance [microns [expr {abs($dx - $x) + abs($dy - $y)}]]
      if {$distance > $::env(CLOCK_MACRO_REACH)} {
        continue
      }
      set arrival [pin_arrival [$driver getInst] Y]
      set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
      if {$best eq "NULL" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_arrival $arrival
      }
    }
    if {$best eq "NULL"} {
      error "Clock: no tree net within reach of $inst_name/$pin"
    }
    [clock_input [$block findInst [macro_driver_name $index $clock]]] connect $best
    puts $report [format "%s/%s %s %s %.1f %.1f" $inst_name $pin $clock [$best getName] $best_arrival $mean]
    incr index
  }
  close $report
  if {$routed} {
    route_again
  } else {
    detailed_placement
  }
  estimate_parasitics $parasitics
  unset_case_analysis [get_ports scan_mode]
  puts "Clock: $index macro clock pins joined to the trees"
}

proc macro_pin_xy {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Legalize and route the whole block again after edits made through the database
# Such edits inside an incremental global route left the estimates inconsistent for the repairs that followed
# (EST-0104); a full global route takes about a minute here.
# The estimator keeps a record of the nets that edits through the database touched, and repair_design stopped
# on that record with EST-0104 after delay buffers had been added at global route, however the route was run
# again (two builds of 9d3012c, and three variants tried on one of their tree databases). A placement estimate
# clears it; the caller then estimates from the new routes.
proc route_again {} {
  detailed_placement
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -placement
}
