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

# Move the divider flops to the starts of their scan chains
# Clocked at the root, some 300 ps ahead of the core tree's leaves, a divider flop at a chain's end changed
# scan_out[0] about 150 ps too early for the port's hold budget in shift mode (route1). At a chain's start it takes
# its bit from the scan_in port, where an early clock costs no hold, and the hold repair below pads the one path
# to the next flop.
# That repair left 143 ps of the miss (route2). With CLOCK_LOCKUP_CELL set, a latch that is open while the root
# clock is low, clocked at the root beside the divider, passes the bit half a period after the divider's edge: the
# next flop's hold then has that half period less the tree's insertion, and its setup half a period plus the
# insertion. The chain keeps its length and polarity. Left empty, a small buffer takes the latch's place.
proc chain_successor {flop} {
  foreach term [net_loads [[$flop findITerm QN] getNet]] {
    set name [[$term getMTerm] getName]
    if {$name eq "SI" || ($name eq "B" && [string match scan_out_gate_* [[$term getInst] getName]])} {
      return $term
    }
  }
  return NULL
}

# The first flop of the chain that holds a flop: follow SI back through buffers until no scan flop drives it
proc chain_head {flop} {
  set head $flop
  for {set step 0} {$step < 100000} {incr step} {
    set net [[$head findITerm SI] getNet]
    set previous NULL
    while {$net ne "NULL"} {
      set driver [net_driver_term $net]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[is_buffer $inst]} {
        set net [[$inst findITerm A] getNet]
        continue
      }
      if {[$inst findITerm SI] ne "NULL"} {
        set previous $inst
      }
      break
    }
    if {$previous eq "NULL"} {
      return $head
    }
    set head $previous
  }
  error "Clock: the chain of [$flop getName] does not end"
}

foreach name $dividers {
  set flop [$block findInst $name]
  set head [chain_head $flop]
  if {$head eq $flop} {
    continue
  }
  set next [chain_successor $flop]
  if {$next eq "NULL"} {
    error "Clock: divider flop $name drives no scan input and no scan_out gate"
  }
  # Close the gap, then put the flop ahead of the chain's first flop
  $next connect [[$flop findITerm SI] getNet]
  [$flop findITerm SI] connect [[$head findITerm SI] getNet]
  # A small buffer or the lockup latch beside the divider keeps the scan wire off the divided clock's net
  set scan_net [odb::dbNet_create $block ${name}_scan]
  if {[info exists ::env(CLOCK_LOCKUP_CELL)] && $::env(CLOCK_LOCKUP_CELL) ne ""} {
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_LOCKUP_CELL)] ${name}_lockup]
    [$latch findITerm D] connect [[$flop findITerm QN] getNet]
    [$latch findITerm CLK] connect $root_net
    [$latch findITerm Q] connect $scan_net
    $latch setLocation {*}[$flop getLocation]
    $latch setPlacementStatus PLACED
    set behind "behind [$latch getName]"
  } else {
    set scan_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] ${name}_scan_buffer]
    [$scan_buffer findITerm A] connect [[$flop findITerm QN] getNet]
    [$scan_buffer findITerm Y] connect $scan_net
    $scan_buffer setLocation {*}[$flop getLocation]
    $scan_buffer setPlacementStatus PLACED
    set behind "behind a buffer"
  }
  [$head findITerm SI] connect $scan_net
  puts "Clock: divider flop $name moved to the start of the chain, ahead of [$head getName], $behind"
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

# A buffer between the scan_clk port and the root mux
# The port buffering of placement skips scan_clk, which the functional constraints hold by case analysis.
set port_net [[$block findBTerm scan_clk] getNet]
set buffered [odb::dbNet_create $block scan_clk_buffered]
foreach term [net_loads $port_net] {
  $term connect $buffered
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_HEAD_BUFFER)] scan_clk_port_buffer]
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $buffered
set scan_clk_pin [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
$buffer setLocation [$scan_clk_pin xMin] [expr {[$scan_clk_pin yMax] + [dbu 1]}]
$buffer setPlacementStatus PLACED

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

# 4. Macros on buffers of their own, level with the leaf buffers
# Each macro clock pin (25 fF) gets a CLOCK_MACRO_BUFFER beside it, fed from the nearest net of its clock one level
# above the nets that drive the leaf buffers. Hung straight on a leaf buffer's parent net, up to four macros
# slowed every register below that net, and the east part of clk_mac arrived 150 ps late (route1). No net takes
# more than CLOCK_JOIN_LIMIT new pins.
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
set macro_done {}
set macro_report [open $::env(REPORTS_DIR)/4_macro_clocks.txt w]
puts $macro_report "# macro clock pin, tree net joined, distance from the pin to the nearest cell on that net (um)"
foreach entry $macro_pins {
  lassign $entry inst_name pin net_name
  if {![dict exists $parents_of $net_name]} {
    set original [$block findNet $net_name]
    if {$original eq "NULL"} {
      error "Clock: net $net_name of $inst_name/$pin is gone"
    }
    # One level above the leaf parents, so that the macro's own buffer stands level with the leaf buffers
    set parents [leaf_parents $original]
    set above {}
    foreach net $parents {
      set driver [net_driver_term $net]
      if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        lappend above [[[$driver getInst] findITerm A] getNet]
      } else {
        lappend above $net
      }
    }
    dict set parents_of $net_name [lsort -unique $above]
  }
  # Distance from the macro's clock pin to the nearest cell on the net, driver or load
  # Measured from the macro's origin to the net's driver alone (route1), the join left up to 143 ps of clock
  # wire ahead of the directory macros, which then needed hold buffers on their inputs and missed setup.
  set pin_box [[held_term $inst_name $pin] getBBox]
  set mx [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set my [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best NULL
  set best_distance 1e12
  foreach net [dict get $parents_of $net_name] {
    if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $limit} {
      continue
    }
    foreach term [$net getITerms] {
      lassign [[$term getInst] getLocation] tx ty
      set distance [expr {abs($tx - $mx) + abs($ty - $my)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "Clock: no tree net left for $inst_name/$pin"
  }
  # Each macro clock pin (25 fF) gets a buffer of its own beside it; four pins on one tree net slowed every
  # register below that net (tree4).
  set macro_net [odb::dbNet_create $block clock_macro_[llength $macro_done]]
  $macro_net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_MACRO_BUFFER)] clock_macro_buffer_[llength $macro_done]]
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $macro_net
  $buffer setLocation $mx $my
  $buffer setPlacementStatus PLACED
  [held_term $inst_name $pin] connect $macro_net
  lappend macro_done $inst_name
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
# The gates' enable nets are buffered in a session of its own ahead of global route (flow/route_prep.tcl): here,
# after the edits above, repair_design stopped on a stale pin (ORD-2018, tree4).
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
