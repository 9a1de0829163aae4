# Chapala-MDP macro placement
source $::env(FLOW_DIR)/setup.tcl

# Every macro has its pins on its left edge, so R0 faces west and MY faces east.
# Facing pins share one channel, wide enough for about five hold buffers on each macro input.
set ::macro_channel $::env(MACRO_CHANNEL)
set ::macro_channels {}

proc macro_width {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

# Keep each macro on a multiple of the M4 pitch, where place_macro puts the macros' M4 pins on tracks
proc on_track {y direction} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set step [lindex [$grid getGridPatternY 0] 2]
  set tracks [expr {[dbu $y] / double($step)}]
  set tracks [expr {$direction eq "up" ? ceil($tracks - 1e-6) : floor($tracks + 1e-6)}]
  return [microns [expr {int($tracks) * $step}]]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}

# Place facing pairs from x eastwards, bottoms on one line
# A group is {east_facing west_facing}. A lone macro keeps a channel of its own: {macro} faces west across it, and
# {macro {}} faces east.
proc place_row {groups x bottom} {
  foreach group $groups {
    lassign $group east west
    if {[llength $group] == 1} {
      set west $east
      set east {}
    }
    if {$east ne {}} {
      put_macro $east $x $bottom MY
      set height [macro_height $east]
      set x [expr {$x + [macro_width $east]}]
    }
    if {$west ne {}} {
      set height [macro_height $west]
    }
    lappend ::macro_channels [list $x $bottom [expr {$x + $::macro_channel}] [expr {$bottom + $height}]]
    set x [expr {$x + $::macro_channel}]
    if {$west ne {}} {
      put_macro $west $x $bottom R0
      set x [expr {$x + [macro_width $west]}]
    }
  }
  return $x
}

set roles [macro_roles]
lassign [core_box] core_lx core_ly core_ux core_uy
set slot_count [llength [dict keys $roles slot*]]
set half [expr {$slot_count / 2}]

# North row: directory, first slots, sequencer, last slots
# The sequencer sits between the slot halves, so the next-address logic below it reaches all nine VLIW macros.
set groups [list [list [dict get $roles dir0] [dict get $roles dir1]]]
foreach {first last} [list 0 $half $half $slot_count] {
  for {set slot $first} {$slot < $last} {incr slot 2} {
    if {$slot + 1 < $last} {
      lappend groups [list [dict get $roles slot$slot] [dict get $roles slot[expr {$slot + 1}]]]
    } else {
      lappend groups [list [dict get $roles slot$slot]]
    }
  }
  if {$first == 0} {
    lappend groups [list [dict get $roles seq]]
  }
}
set north_height [macro_height [dict get $roles seq]]
set north_bottom [on_track [expr {$core_uy - $north_height}] down]
set north_end [place_row $groups $core_lx $north_bottom]

# Egress FIFO on the east edge, four columns of two
# Pins face east, to the egress register in the strip along the edge. Each macro has 64 read nets of its own
# against 32 write nets, so the 334 write nets cross the FIFO on M5 and above, not the 512 read nets.
set egress_strip 10.0
set fifo_width [macro_width [dict get $roles fifo0]]
set fifo_height [macro_height [dict get $roles fifo0]]
set fifo_west [expr {$core_ux - $egress_strip - 4 * ($fifo_width + $::macro_channel)}]
set fifo_bottom [on_track [expr {($core_ly + $core_uy) / 2 - $fifo_height}] up]
set fifo_top_row [on_track [expr {$fifo_bottom + $fifo_height}] up]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$fifo_west + $column * ($fifo_width + $::macro_channel)}]
  place_row [list [list [dict get $roles fifo$column] {}]] $x $fifo_bottom
  place_row [list [list [dict get $roles fifo[expr {$column + 4}]] {}]] $x $fifo_top_row
}

# Remap pair on the south side, west of the assembler
# A band along the south edge is left for the host, the load engine and the clock entry.
set south_band 12.96
set assembler_gap 16.2
set remap_width [expr {2 * [macro_width [dict get $roles remap0]] + $::macro_channel}]
set remap_west [expr {$fifo_west - $assembler_gap - $remap_width}]
place_row [list [list [dict get $roles remap0] [dict get $roles remap1]]] \
  $remap_west [on_track [expr {$core_ly + $south_band}] up]

# Scale constants below slots 0 and 1, clear of the remap pair
# A band under the north row is left for the next-address logic and the slot shifters.
set next_address_band 19.98
set slot_channel [lindex $::macro_channels 1]
set const_width [expr {2 * [macro_width [dict get $roles const0]] + $::macro_channel}]
set const_x [expr {([lindex $slot_channel 0] + [lindex $slot_channel 2] - $const_width) / 2}]
set const_x [expr {min($const_x, $remap_west - $::macro_channel - $const_width)}]
set const_bottom [on_track [expr {$north_bottom - $next_address_band - [macro_height [dict get $roles const0]]}] down]
place_row [list [list [dict get $roles const0] [dict get $roles const1]]] $const_x $const_bottom

# Keep global placement out of the pin channels
# Soft blockages leave the channels to the pin buffers and hold buffers, and to the routes into the pins.
foreach channel $::macro_channels {
  create_blockage -region $channel -soft
}

# Check the placement
set boxes {}
dict for {role inst} $roles {
  set box [$inst getBBox]
  lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] lx ly ux uy
  if {$lx < $core_lx - 1e-6 || $ly < $core_ly - 1e-6 || $ux > $core_ux + 1e-6 || $uy > $core_uy + 1e-6} {
    error "Macros: $role ([$inst getName]) lies outside the core"
  }
  foreach other $boxes {
    lassign $other other_role olx oly oux ouy
    if {$lx < $oux - 1e-6 && $olx < $ux - 1e-6 && $ly < $ouy - 1e-6 && $oly < $uy - 1e-6} {
      error "Macros: $role overlaps $other_role"
    }
  }
  lappend boxes [list $role $lx $ly $ux $uy]
  puts [format "Macros: %-7s %-9s %8.3f %8.3f %s" $role [[$inst getMaster] getName] $lx $ly [$inst getOrient]]
}
