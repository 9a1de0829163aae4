# Chapala-MDP clock tree top
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/balance.tcl

set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um; the trunks run on M5, which has 19.
set_wire_rc -clock -layer M5

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "Tree: no cell $name"
  }
  return $found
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

proc term_xy {term} {
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 0]}]
    set sum_y [expr {$sum_y + [lindex $item 1]}]
  }
  set count [llength $items]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Split {x y payload} items into clusters of at most size items and at most diameter (dbu) across
# Each cut runs across the longer side, so that the parts come out compact and about equal in count.
proc cluster_items {items size diameter} {
  set count [llength $items]
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$count <= 1 || ($count <= $size && $width <= $diameter && $height <= $diameter)} {
    return [list $items]
  }
  set parts [expr {max(2, int(ceil(double($count) / $size)))}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set cut [expr {max(1, int(round(double($count) * ($parts / 2) / $parts)))}]
  return [concat [cluster_items [lrange $sorted 0 [expr {$cut - 1}]] $size $diameter] \
    [cluster_items [lrange $sorted $cut end] $size $diameter]]
}

proc place_cell {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# New buffer that takes the given loads off their net
proc buffer_loads {loads master_name name x y} {
  set block [ord::get_db_block]
  set source [[lindex $loads 0] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType [$source getSigType]
  foreach term $loads {
    $term connect $net
  }
  set buffer [odb::dbInst_create $block [master $master_name] $name]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  place_cell $buffer $x $y
  return $buffer
}

# 1. Hold the macro clock pins for the register trees
# The builder would put the macros on a tree of their own; flow/clock.tcl hangs each on the register tree at the
# level that clocks it ahead of its registers. They leave first, so that the division gates' copies take registers
# only.
set held {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk wclk rclk} {
    set term [$inst findITerm $pin]
    if {$term ne "NULL"} {
      lappend held [list [$inst getName] $pin [[$term getNet] getName]]
      $term disconnect
    }
  }
}
set handle [open $::env(RESULTS_DIR)/4_held_clock_pins.txt w]
puts $handle [join $held \n]
close $handle
puts "Tree: [llength $held] macro clock pins held"

# 2. Merge each functional gate of a divided clock into its division gate
# Synthesis gates the enabled registers of clk_mac and clk_fab behind the division gate. Each such gate moves to
# the root clock and takes the division enable into its own, so that a divided register passes one gate, as a
# gated clk_core register does. The division gate's test enable (scan_mode) stays in the merged enable, so that
# in scan capture the gate follows its functional enable alone.
set merged 0
foreach {clock name} [division_gates] {
  set division [$block findInst $name]
  if {$division eq "NULL"} {
    error "Tree: no division gate $name"
  }
  set index 0
  foreach term [net_loads [[$division findITerm GCLK] getNet]] {
    set gate [$term getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set gate_name [string map {clk_ clock_} $clock]_gate_$index
    set combiner [odb::dbInst_create $block [master $::env(CLOCK_ENABLE_CELL)] ${gate_name}_enable]
    # The net takes a name of its own: with the cell's name, release5's SPEF left the eight merged enables
    # without parasitics and the final netlist did not read into Yosys (a cell and a wire of one name)
    set enable_net [odb::dbNet_create $block ${gate_name}_enable_net]
    [$combiner findITerm A1] connect [[$division findITerm ENA] getNet]
    [$combiner findITerm A2] connect [[$division findITerm SE] getNet]
    [$combiner findITerm B] connect [[$gate findITerm ENA] getNet]
    [$combiner findITerm Y] connect $enable_net
    [$gate findITerm ENA] connect $enable_net
    $term connect [[$division findITerm CLK] getNet]
    $gate rename $gate_name
    place_cell $combiner {*}[$gate getLocation]
    incr index
    incr merged
  }
}
puts "Tree: $merged functional gates of the divided clocks merged into their division gates"

# 3. Split every clock gate by placement clusters of bounded diameter
# Synthesis gives each enable one gate, up to 524 flops behind it, and each divided clock one division gate for
# thousands. Gates of leaf size, each in the middle of a compact cluster of its flops, take the place of leaf
# buffers. Split in row order (route2), they drove flops along whole rows and broke the clock-pin slew limit.
set gate_size $::env(CLOCK_GATE_GROUP)
set gate_diameter [dbu $::env(CLOCK_GATE_DIAMETER)]
set gates 0
set made 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  $inst swapMaster [master $::env(CLOCK_GATE_CELL)]
  set gated [[$inst findITerm GCLK] getNet]
  set items [lmap term [net_loads $gated] {concat [term_xy $term] [list $term]}]
  set clusters [cluster_items $items $gate_size $gate_diameter]
  place_cell $inst {*}[centroid [lindex $clusters 0]]
  foreach cluster [lrange $clusters 1 end] {
    set name [$inst getName]_part[incr made]
    set clone [odb::dbInst_create $block [master $::env(CLOCK_GATE_CELL)] $name]
    foreach pin {ENA SE CLK} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach item $cluster {
      [lindex $item 2] connect $net
    }
    place_cell $clone {*}[centroid $cluster]
  }
}
puts "Tree: $gates clock gates made $::env(CLOCK_GATE_CELL), $made more added for clusters of at most $gate_size flops and $::env(CLOCK_GATE_DIAMETER) um"

# 4. Buffer the functional gates' scan enables by clusters
# Every functional gate's test enable hangs on the scan-enable net. Two levels of buffers, each in the middle of a
# compact group of its loads, keep that net's slew in bounds without leaving it to repair. The division gates
# keep scan_mode.
set enable_net [[$block findBTerm scan_en] getNet]
set port_loads [net_loads $enable_net]
if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  error "Tree: scan_en does not drive one port buffer"
}
set enable_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
set division_enables [lmap {clock name} [division_gates] {[[$block findInst $name] findITerm SE] getNet}]
set enable_items {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ni $division_enables} {
    set term [$inst findITerm SE]
    lappend enable_items [concat [term_xy $term] [list $term]]
  }
}
set level 0
foreach {group diameter master_name} [list 16 [dbu 30] BUFx4_ASAP7_75t_SL 8 [dbu 80] BUFx8_ASAP7_75t_SL] {
  set next {}
  foreach cluster [cluster_items $enable_items $group $diameter] {
    set buffer [buffer_loads [lmap item $cluster {lindex $item 2}] $master_name \
      gate_enable_buffer_${level}_[llength $next] {*}[centroid $cluster]]
    set term [$buffer findITerm A]
    lappend next [concat [term_xy $term] [list $term]]
  }
  puts "Tree: [llength $next] scan-enable buffers for [llength $enable_items] loads"
  set enable_items $next
  incr level
}

# 5. Put the root mux at the centre of the registers
# The registers' bounding box, trimmed of the outer hundredth on each side, gives the centre and the tap grid.
set root_mux [$block findInst u_clocking.u_root_mux.u_cell]
$root_mux swapMaster [master $::env(CLOCK_MUX_CELL)]
set root_net [[$root_mux findITerm Y] getNet]
set sinks [net_loads $root_net]
set xs [lsort -integer [lmap term $sinks {lindex [term_xy $term] 0}]]
set ys [lsort -integer [lmap term $sinks {lindex [term_xy $term] 1}]]
set trim [expr {[llength $xs] / 100}]
set low_x [lindex $xs $trim]
set high_x [lindex $xs end-$trim]
set low_y [lindex $ys $trim]
set high_y [lindex $ys end-$trim]
set centre_x [expr {($low_x + $high_x) / 2}]
set centre_y [expr {($low_y + $high_y) / 2}]
place_cell $root_mux $centre_x $centre_y
puts [format "Tree: root mux at (%.1f, %.1f) um, registers over (%.1f, %.1f) to (%.1f, %.1f) um" \
  [microns $centre_x] [microns $centre_y] [microns $low_x] [microns $low_y] [microns $high_x] [microns $high_y]]

# 6. Trunk from the clk_core pin to the root mux
# A strong buffer at the pin drives the trunk, so that the chip's port driver sees one short wire.
create_ndr -name clock_trunk -spacing *2 -width *2
set trunk_nets {}
set port_net [[$block findBTerm clk_core] getNet]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set trunk_buffer [buffer_loads [net_loads $port_net] $::env(CLOCK_TRUNK_BUFFER) clock_trunk_port \
  [$pin_box xMin] [expr {[$pin_box yMax] + [dbu 1]}]]
lappend trunk_nets [[$trunk_buffer findITerm Y] getNet]

# 7. Taps in an H pattern
# The root mux drives a centre buffer, which drives one buffer in the middle of each quarter of the register box,
# each of which drives four taps, one for each sixteenth of the box. Each register and clock gate, the division
# gates' copies included, joins the tap of its sixteenth, and the tap sits in the middle of those registers, so that no tap lands on a macro.
set centre [buffer_loads $sinks $::env(CLOCK_TRUNK_BUFFER) clock_core_centre $centre_x $centre_y]
set centre_net [[$centre findITerm Y] getNet]
lappend trunk_nets [[$centre findITerm A] getNet] $centre_net
set cell_width [expr {($high_x - $low_x) / 4.0}]
set cell_height [expr {($high_y - $low_y) / 4.0}]
set cells [dict create]
foreach term $sinks {
  lassign [term_xy $term] x y
  set column [expr {min(3, max(0, int(($x - $low_x) / $cell_width)))}]
  set row [expr {min(3, max(0, int(($y - $low_y) / $cell_height)))}]
  dict lappend cells [list $column $row] [list $x $y $term]
}
set tree_nets {}
foreach {quarter_column quarter_row} {0 0 1 0 0 1 1 1} {
  set name clock_core_quarter_${quarter_column}_$quarter_row
  set quarter [odb::dbInst_create $block [master $::env(CLOCK_TRUNK_BUFFER)] $name]
  [$quarter findITerm A] connect $centre_net
  set quarter_net [odb::dbNet_create $block ${name}_net]
  $quarter_net setSigType CLOCK
  [$quarter findITerm Y] connect $quarter_net
  place_cell $quarter [expr {round($low_x + (2 * $quarter_column + 1) * 2 * $cell_width / 2)}] \
    [expr {round($low_y + (2 * $quarter_row + 1) * 2 * $cell_height / 2)}]
  lappend trunk_nets $quarter_net
  foreach {dx dy} {0 0 1 0 0 1 1 1} {
    set key [list [expr {2 * $quarter_column + $dx}] [expr {2 * $quarter_row + $dy}]]
    if {![dict exists $cells $key]} {
      continue
    }
    set items [dict get $cells $key]
    set tap [buffer_loads [lmap item $items {lindex $item 2}] $::env(CLOCK_TAP_BUFFER) \
      clock_core_tap_[join $key _] {*}[centroid $items]]
    [$tap findITerm A] connect $quarter_net
    lappend tree_nets [[[$tap findITerm Y] getNet] getName]
    puts [format "Tree: %s at (%.1f, %.1f) um, %d clock pins" [$tap getName] \
      {*}[lmap value [$tap getLocation] {microns $value}] [llength $items]]
  }
}

# 8. Trunk nets under the wide rule, builder below the taps only
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
global_connect
detailed_placement
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
puts "Tree: builder runs on [llength $tree_nets] nets"
