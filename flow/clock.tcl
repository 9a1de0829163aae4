# Chapala-MDP clock trees after the tree builder
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/balance.tcl

set block [ord::get_db_block]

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

proc net_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      lappend loads $term
    }
  }
  return $loads
}

# 1. Buffer between the scan_clk port and the root mux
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

# 2. Clock gates level with the leaf buffers
# The builder takes a clock gate's clock pin for a sink, so a gated flop passed a leaf buffer and the gate
# (57 ps at SS) where an ungated flop passed the leaf buffer alone. Each gate moves up to the leaf buffer's own
# input, so that the gate stands in place of a leaf buffer. A leaf buffer left with no load is removed.
set lifted 0
set emptied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_term [$inst findITerm CLK]
  set driver [net_driver_term [$clock_term getNet]]
  if {$driver eq "NULL"} {
    continue
  }
  set leaf [$driver getInst]
  if {![is_buffer $leaf] || [string match clock_core_tap_* [$leaf getName]]} {
    continue
  }
  set leaf_net [$clock_term getNet]
  $clock_term connect [[$leaf findITerm A] getNet]
  incr lifted
  if {![llength [net_loads $leaf_net]]} {
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
    incr emptied
  }
}
puts "Clock: $lifted clock gates moved up to their leaf buffers' inputs, $emptied leaf buffers removed"
detailed_placement

# 2b. Registers on branch nets behind a buffer of their own
# The builder hangs a few registers on nets that also drive leaf buffers or clock gates. The leaf balance took
# such a net's driver for a leaf, and the delay that it gave it for those registers reached every leaf below:
# the first tree of the host's ERROR repair put the leaves of clkbuf_1_0__f_clock_core_tap_1_3_net_regs 70 ps
# after the target, for 375.4 ps on clk_core at global route. Each such net's registers move to a
# CLOCK_BRANCH_BUFFER at their middle, so the driver is no leaf and the new buffer is balanced as one.
set branch_buffers 0
foreach net [clock_tree_nets] {
  set registers {}
  set others 0
  foreach term [net_loads $net] {
    if {[regexp {^(SDF|DFF)} [[[$term getInst] getMaster] getName]]} {
      lappend registers $term
    } else {
      incr others
    }
  }
  if {![llength $registers] || !$others} {
    continue
  }
  set name clock_branch_leaf_$branch_buffers
  set leaf_net [odb::dbNet_create $block ${name}_net]
  $leaf_net setSigType CLOCK
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_BRANCH_BUFFER)] $name]
  [$leaf findITerm A] connect $net
  [$leaf findITerm Y] connect $leaf_net
  set sum_x 0
  set sum_y 0
  foreach term $registers {
    $term connect $leaf_net
    lassign [[$term getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $leaf setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
  $leaf setPlacementStatus PLACED
  incr branch_buffers
}
puts "Clock: $branch_buffers branch nets give their registers a buffer of their own"
detailed_placement

# 3. Balance heads and leaves at placement parasitics, then hang the macros
# Both are set again after global route, from its parasitics (flow/route_repair.tcl).
# A merged gate keeps the clock pin of the functional gate that it was made from, which hung below a division gate
# until the tree step, and the constraints that this stage started from (3_place.sdc) stop clk_core there.
# Reading the constraints again takes no stop away, so clk_core reached no merged gate (STA-1062), the balance
# read their registers at 0.3 ps and gave each gate twelve delay buffers (two builds of 9d3012c). Every clock
# gate hangs on the root clock's tree, so clk_core passes every clock gate's clock pin.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set gate_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == CLK"]
set_sense -type clock -positive -clocks [get_clocks clk_core] $gate_clocks
puts "Clock: clk_core passes the clock pins of [llength $gate_clocks] clock gates"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_clock_heads -placement
join_macro_clocks -placement

# Read the constraints again for the divided macros' gates
# The divided clocks stand on their gates by name, so a gate made after the last reading would time its macro on
# clk_core, and the constraints that the stage writes would leave it out.
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_spread

# 4. Repair setup, then legalize
# Hold waits for global route and its parasitics (flow/route_repair.tcl). Repaired here with a 20 ps margin at
# placement parasitics, hold took 3,300 buffers in 2,000 iterations, mostly on scan inputs beside their
# neighbours' outputs, and 10,890 in route2.
repair_timing_helper -setup -max_iterations $::env(REPAIR_ITERATIONS)
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

global_connect
