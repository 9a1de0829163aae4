# Chapala-MDP clock trees after the tree builder
# Joins the pins that flow/tree.tcl held back, flattens the clock gates' branches, balances the functional trees
# at their heads, then repairs setup and hold with the committed constraints.
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]

# Instance pin by name
proc held_term {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "Clock: no instance $inst_name"
  }
  return [$inst findITerm $pin]
}

proc net_driver_term {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# Loads of a net other than its driver
proc net_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      lappend loads $term
    }
  }
  return $loads
}

# Mean clock arrival at the edge-triggered registers of a clock
proc clock_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value]} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  if {!$count} {
    error "Clock: no timed registers on $clock"
  }
  return [expr {$sum / $count}]
}

# Move every load of a net but the kept instances behind a new buffer
proc insert_head_buffer {net keep master name} {
  set block [ord::get_db_block]
  set behind [odb::dbNet_create $block ${name}_net]
  $behind setSigType CLOCK
  set driver [net_driver_term $net]
  foreach term [net_loads $net] {
    if {[[$term getInst] getName] ni $keep} {
      $term connect $behind
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $behind
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# 1. Divider flops on the root mux output, and the root mux beside the clk_core pin
if {![info exists ::tree_held]} {
  set handle [open $::env(RESULTS_DIR)/4_held_clock_pins.txt]
  set ::tree_held [split [string trim [read $handle]] \n]
  close $handle
}
set root_net [[held_term u_clocking.u_root_mux.u_cell Y] getNet]
set dividers {}
set macro_pins {}
foreach entry $::tree_held {
  lassign $entry inst_name pin net_name
  if {[[[[held_term $inst_name $pin] getInst] getMaster] isBlock]} {
    lappend macro_pins $entry
  } else {
    [held_term $inst_name $pin] connect $root_net
    lappend dividers $inst_name
  }
}
puts "Clock: divider flops [join $dividers {, }] on [$root_net getName]"

# Move the divider flops to the ends of their scan chains
# Clocked at the root, some 350 ps ahead of the core tree's leaves, a divider flop would break hold at the next
# flop of its chain. At a chain's end it feeds only the scan_out gate.
proc chain_successor {flop} {
  foreach term [net_loads [[$flop findITerm QN] getNet]] {
    if {[[$term getMTerm] getName] eq "SI"} {
      return $term
    }
  }
  return NULL
}
foreach name $dividers {
  set flop [$block findInst $name]
  set incoming [[$flop findITerm SI] getNet]
  set next [chain_successor $flop]
  if {$next eq "NULL"} {
    continue
  }
  # Close the gap, then walk to the chain's end and hang the flop there
  $next connect $incoming
  set last [$next getInst]
  while {[set after [chain_successor $last]] ne "NULL"} {
    set last [$after getInst]
  }
  set tail [[$last findITerm QN] getNet]
  set gate NULL
  set pending [list $tail]
  while {[llength $pending] && $gate eq "NULL"} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [net_loads $net] {
      if {[string match scan_out_gate_* [[$term getInst] getName]]} {
        set gate $term
      } elseif {[is_buffer [$term getInst]]} {
        lappend pending [[[$term getInst] findITerm Y] getNet]
      }
    }
  }
  if {$gate eq "NULL"} {
    error "Clock: the chain of $name ends on no scan_out gate"
  }
  [$flop findITerm SI] connect $tail
  $gate connect [[$flop findITerm QN] getNet]
  puts "Clock: divider flop $name moved to the end of the chain through [[$gate getInst] getName]"
}

# Gather the clock entry at the clk_core pin: root mux, divider flops and the divided clocks' muxes
# The divider flops drive their muxes through strong cells, since a small flop's output slew alone cost 150 ps
# on the divided clocks at SS.
set clock_pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set entry_x [$clock_pin xMin]
set entry_y [expr {[$clock_pin yMax] + [dbu 1]}]
foreach flop $dividers {
  [$block findInst $flop] swapMaster [[ord::get_db] findMaster $::env(CLOCK_DIVIDER_CELL)]
}
set step 0
foreach name [concat u_clocking.u_root_mux.u_cell $dividers u_clocking.u_mac_mux.u_cell u_clocking.u_fab_mux.u_cell] {
  [$block findInst $name] setLocation [expr {$entry_x + $step}] $entry_y
  incr step [dbu 2]
}

# 2. Take out the tree builder's delay buffers
# They balance the clock gates' branches, which the next step makes as fast as the rest.
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  if {$out ne "NULL"} {
    foreach term [net_loads $out] {
      $term connect $in
    }
  }
  odb::dbInst_destroy $inst
  if {$out ne "NULL"} {
    odb::dbNet_destroy $out
  }
  incr bypassed
}
puts "Clock: $bypassed delay buffers taken out"

# 3. Each clock gate drives its own flops
# A gate serves at most a leaf's worth of flops, so the buffers that the tree builder put behind it only add delay.
set removed 0
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set gated [[$inst findITerm GCLK] getNet]
  set buffers {}
  set pending [list $gated]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach term [net_loads $net] {
      set load [$term getInst]
      if {[is_buffer $load]} {
        lappend buffers $load
        lappend pending [[$load findITerm Y] getNet]
      } elseif {$net ne $gated} {
        $term connect $gated
      }
    }
  }
  foreach buffer $buffers {
    set out [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$out ne "NULL" && ![llength [$out getITerms]]} {
      odb::dbNet_destroy $out
    }
    incr removed
  }
}
puts "Clock: $removed buffers removed behind $gates clock gates"

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# 4. Macros one level above the leaves
# A macro joins the nearest net of its clock that drives a leaf buffer, which puts it about one buffer (some 35 ps
# at SS) ahead of the registers that drive it. No net takes more than a few new pins.
set limit $::env(CLOCK_JOIN_LIMIT)
set added [dict create]

# Nets that drive a leaf buffer, by clock root net
proc leaf_parents {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_leaf 0
    foreach term [net_loads $net] {
      set load [$term getInst]
      if {![is_buffer $load]} {
        continue
      }
      set out [[$load findITerm Y] getNet]
      if {$out eq "NULL"} {
        continue
      }
      lappend pending $out
      foreach sink [net_loads $out] {
        if {![is_buffer [$sink getInst]]} {
          set drives_leaf 1
        }
      }
    }
    if {$drives_leaf} {
      lappend found $net
    }
  }
  return $found
}

set parents_of [dict create]
set macro_report [open $::env(REPORTS_DIR)/4_macro_clocks.txt w]
puts $macro_report "# macro clock pin, tree net joined, distance to the net's driver (um)"
foreach entry $macro_pins {
  lassign $entry inst_name pin net_name
  if {![dict exists $parents_of $net_name]} {
    set original [$block findNet $net_name]
    if {$original eq "NULL"} {
      error "Clock: net $net_name of $inst_name/$pin is gone"
    }
    dict set parents_of $net_name [leaf_parents $original]
  }
  lassign [[$block findInst $inst_name] getLocation] mx my
  set best NULL
  set best_distance 1e12
  foreach net [dict get $parents_of $net_name] {
    if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $limit} {
      continue
    }
    lassign [[[net_driver_term $net] getInst] getLocation] dx dy
    set distance [expr {abs($dx - $mx) + abs($dy - $my)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "Clock: no tree net left for $inst_name/$pin"
  }
  [held_term $inst_name $pin] connect $best
  dict incr added [$best getName]
  puts $macro_report [format "%s/%s %s %.1f" $inst_name $pin [$best getName] [microns $best_distance]]
}
close $macro_report
puts "Clock: [llength $macro_pins] macro clock pins joined to the trees"
estimate_parasitics -placement

# 5. Balance the trees at their heads
# The divided clocks pass the divider flop and their mux ahead of their trees. Whichever side is early gets
# buffers between its mux and its tree, until core and each divided clock are within the step of one buffer.
set head_master $::env(CLOCK_HEAD_BUFFER)
set heads {clk_core u_clocking.u_root_mux.u_cell clk_mac u_clocking.u_mac_mux.u_cell clk_fab u_clocking.u_fab_mux.u_cell}
set added 0
for {set round 0} {$round < 16} {incr round} {
  set core [clock_mean clk_core]
  set mac [clock_mean clk_mac]
  set fab [clock_mean clk_fab]
  puts [format "Clock: round %d, mean arrival clk_core %.1f, clk_mac %.1f, clk_fab %.1f ps" $round $core $mac $fab]
  set late [expr {($mac + $fab) / 2.0 - $core}]
  set moves {}
  if {$late > $::env(CLOCK_BALANCE_STEP)} {
    lappend moves clk_core
  } else {
    foreach {clock value} [list clk_mac $mac clk_fab $fab] {
      if {$core - $value > $::env(CLOCK_BALANCE_STEP)} {
        lappend moves $clock
      }
    }
  }
  if {![llength $moves]} {
    break
  }
  foreach clock $moves {
    set cell [dict get $heads $clock]
    set net [[held_term $cell Y] getNet]
    set keep [expr {$clock eq "clk_core" ? $dividers : {}}]
    insert_head_buffer $net $keep $head_master clock_head_${clock}_$added
    incr added
  }
  estimate_parasitics -placement
}
puts "Clock: $added head buffers"
detailed_placement
estimate_parasitics -placement

# Report the spread of each clock's arrivals
foreach clock {clk_core clk_mac clk_fab} {
  set values [lsort -real [lmap pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    get_property $pin arrival_max_rise
  }]]
  set count [llength $values]
  puts [format "Clock: %s arrivals over %d registers: least %.1f, tenth %.1f, median %.1f, ninetieth %.1f, largest %.1f ps" \
    $clock $count [lindex $values 0] [lindex $values [expr {$count / 10}]] [lindex $values [expr {$count / 2}]] \
    [lindex $values [expr {$count * 9 / 10}]] [lindex $values end]]
}

# 6. Repair setup, then hold, then legalize
# Each repair has a bound: hold repair kept adding buffers for an endpoint that it could not mend without
# breaking setup.
repair_timing_helper -setup -max_iterations $::env(REPAIR_ITERATIONS)
repair_timing_helper -hold -max_iterations $::env(REPAIR_ITERATIONS)
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

# Join the new cells to the supplies
global_connect
