# Chapala-MDP clock tree preparation, ahead of the tree builder
# The specification's clock plan puts the divider flops on the root mux output, ahead of the core tree, and
# clocks each macro about 40 ps ahead of its registers. The tree builder would make both plain sinks of the
# trees, so their clock pins leave the clock nets here and flow/clock.tcl joins them again once the trees
# stand.
source $::env(FLOW_DIR)/setup.tcl

# The platform estimates clock wires at 51 ohm/um; the tree's trunks run on M5, which has 19.
set_wire_rc -clock -layer M5

# Split every clock gate into gates of at most a leaf's size, each beside its own flops
# Synthesis gives each enable one gate, up to 524 flops behind it. The tree builder hangs such a gate at the
# bottom of the register tree and builds a second tree below it, then delays every other branch to match, which
# doubled the insertion. Gates of leaf size take the place of leaf buffers instead.
proc split_clock_gates {group master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set made 0
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    $inst swapMaster $master
    set gated [[$inst findITerm GCLK] getNet]
    set keyed {}
    foreach term [$gated getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      lassign [[$term getInst] getLocation] x y
      set row [expr {int($y / [dbu 5])}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $term]
    }
    set count [llength $keyed]
    if {$count <= $group} {
      continue
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
    set parts [expr {int(ceil(double($count) / $group))}]
    set per_part [expr {double($count) / $parts}]
    for {set part 1} {$part < $parts} {incr part} {
      set first [expr {int(round($part * $per_part))}]
      set last [expr {int(round(($part + 1) * $per_part)) - 1}]
      set name [$inst getName]_part$part
      set clone [odb::dbInst_create $block $master $name]
      foreach pin {ENA SE CLK} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_gclk]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      set sum_x 0
      set sum_y 0
      foreach term [lrange $ordered $first $last] {
        $term connect $net
        lassign [[$term getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set size [expr {$last - $first + 1}]
      $clone setLocation [expr {$sum_x / $size}] [expr {$sum_y / $size}]
      $clone setPlacementStatus PLACED
      incr made
    }
    # Move the original gate to the middle of the flops that it keeps
    set sum_x 0
    set sum_y 0
    set kept [lrange $ordered 0 [expr {int(round($per_part)) - 1}]]
    foreach term $kept {
      lassign [[$term getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $kept]}] [expr {$sum_y / [llength $kept]}]
  }
  puts "Tree: $gates clock gates made $master_name, $made more added to keep each under $group flops"
}

split_clock_gates $::env(CLOCK_GATE_GROUP) $::env(CLOCK_GATE_CELL)

# Put the root mux beside the clk_core pin, and make the three clock muxes fast
# From the middle of the block the root mux took 130 ps at SS, port wire included, ahead of the tree.
set block [ord::get_db_block]
set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set root_mux [$block findInst u_clocking.u_root_mux.u_cell]
$root_mux setLocation [[$clock_pin getBBox] xMin] [expr {[[$clock_pin getBBox] yMax] + [dbu 1]}]
foreach mux {u_clocking.u_root_mux.u_cell u_clocking.u_mac_mux.u_cell u_clocking.u_fab_mux.u_cell} {
  [$block findInst $mux] swapMaster [[ord::get_db] findMaster $::env(CLOCK_MUX_CELL)]
}
global_connect
detailed_placement

# Flops whose output reaches a divided clock's mux through inverters and buffers alone
proc divider_flops {} {
  set block [ord::get_db_block]
  set found {}
  foreach mux {u_clocking.u_mac_mux.u_cell u_clocking.u_fab_mux.u_cell} {
    set inst [$block findInst $mux]
    if {$inst eq "NULL"} {
      error "Tree: no clock mux $mux"
    }
    set nets {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend nets [$term getNet]
      }
    }
    set flop NULL
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
          continue
        }
        set driver [$term getInst]
        set master [[$driver getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
          set flop $driver
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          lappend nets [[$driver findITerm A] getNet]
        }
      }
    }
    if {$flop eq "NULL"} {
      error "Tree: no divider flop drives $mux"
    }
    lappend found $flop
  }
  return $found
}

# Take a clock pin off its net, and remember where it was
proc hold_clock_pin {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    error "Tree: [[$term getInst] getName]/[[$term getMTerm] getName] is on no net"
  }
  lappend ::tree_held [list [[$term getInst] getName] [[$term getMTerm] getName] [$net getName]]
  $term disconnect
}

set ::tree_held {}
foreach flop [divider_flops] {
  hold_clock_pin [$flop findITerm CLK]
  puts "Tree: divider flop [$flop getName] held for the root mux output"
}
set held_macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk wclk rclk} {
    set term [$inst findITerm $pin]
    if {$term ne "NULL"} {
      hold_clock_pin $term
      incr held_macros
    }
  }
}
puts "Tree: $held_macros macro clock pins held for the register trees"

# Keep the list beside the results, so that the later step can also run in a session of its own
set handle [open $::env(RESULTS_DIR)/4_held_clock_pins.txt w]
puts $handle [join $::tree_held \n]
close $handle
