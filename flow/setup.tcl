# Chapala-MDP flow helpers

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
}

# Index of the generate scope that holds a macro (the 3 of g_slot_memory[3])
proc scope_index {name} {
  set indices [regexp -all -inline {\\?\[([0-9]+)\\?\]} $name]
  if {![llength $indices]} {
    error "no generate index in $name"
  }
  return [lindex $indices end]
}

# Macros by role: dir0 dir1 seq slot0.. const0 const1 remap0 remap1 fifo0..
proc macro_roles {} {
  set roles [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    switch -glob -- "$master $name" {
      "fakeram_256x64 *u_dir_way0*" { set role dir0 }
      "fakeram_256x64 *u_dir_way1*" { set role dir1 }
      "fakeram7_256x32 *u_vliw_seq*" { set role seq }
      "fakeram7_256x32 *u_vliw_slot*" { set role slot[scope_index [string range $name 0 [string first u_vliw_slot $name]]] }
      "fakeram7_128x64 *u_const*" { set role const[scope_index [string range $name 0 [string first u_const $name]]] }
      "fakeram_256x128 *u_remap_way0*" { set role remap0 }
      "fakeram_256x128 *u_remap_way1*" { set role remap1 }
      "fakeregfile_64x64 *u_fifo_ram*" { set role fifo[scope_index [string range $name 0 [string first u_fifo_ram $name]]] }
      default { error "macro $name ($master) has no place in the floorplan" }
    }
    if {[dict exists $roles $role]} {
      error "macros [[dict get $roles $role] getName] and $name both claim $role"
    }
    dict set roles $role $inst
  }
  return $roles
}

# Bump sites as {net x y}
# The chip's bumps stand on a square grid, VDD and VSS in alternate columns, and the first row lies over the
# north macro row, whose 17 mW is the densest load of the block.
proc bump_sites {} {
  lassign [die_box] die_lx die_ly die_ux die_uy
  set pitch $::env(BUMP_PITCH)
  set pad $::env(BUMP_PAD)
  set bumps {}
  for {set column 0} {$die_lx + $pitch * ($column + 0.5) + $pad / 2 <= $die_ux} {incr column} {
    set x [expr {$die_lx + $pitch * ($column + 0.5)}]
    set net [expr {$column % 2 ? "VSS" : "VDD"}]
    for {set row 0} {$die_uy - $pitch * ($row + 0.5) - $pad / 2 >= $die_ly} {incr row} {
      lappend bumps [list $net $x [expr {$die_uy - $pitch * ($row + 0.5)}]]
    }
  }
  return $bumps
}

# Feed points as {net layer x y}, from the list that sign-off reads too
proc read_bumps {path} {
  set sites {}
  set net ""
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^sources\.(\w+)\s*=} $line -> name]} {
      set net $name
    }
    if {[regexp {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> layer x y]} {
      lappend sites [list $net $layer $x $y]
    }
  }
  close $file
  return $sites
}

# Constraints for hold repair: scan shift timed as well, and no divided clock read at the wrong corner
# Sign-off's shift mode clocks every flop from scan_clk through the root mux and the open division gates. The
# functional constraints hold scan_clk at 0, so the flow never timed a shift path: route4 missed hold in shift by
# 73.6 ps at SS on 593 endpoints with none of it in the flow's reports. Here scan_clk becomes a clock of the flow,
# which reaches every register through the gates, exclusive of the functional clocks.
# With both corners loaded, the timer takes a generated clock's early latency up to its definition pins from the
# fast corner and its late latency from the slow one, whichever corner it times, and clock reconvergence removes
# the difference only between registers below one pin. Route5 read u_clocking.core_reset_in_mac at -62.6 ps here
# and +14.0 ps with the fast corner alone, as sign-off times it, when a divided clock had one pin; below the
# division gates' copies the error is the whole tree's difference between the corners, about 100 ps. Hold on every
# path launched or captured by a divided clock is therefore left out of the flow's hold repair; sign-off and the
# ECO round's child sessions time it at each corner alone.
# It is called just ahead of hold repair, after setup repair and after the tree's arrivals have been read, since
# scan_clk would count in every arrival read later.
proc hold_repair_constraints {} {
  unset_case_analysis [get_ports scan_clk]
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_clk]
  set_clock_uncertainty -setup 120 [get_clocks scan_clk]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk]
  set_clock_groups -physically_exclusive -group {scan_clk} -group {clk_core clk_mac clk_fab}
  # Add the shift mode's hold budgets to the functional ones
  # The tester drives and reads every pin from scan_clk during shift, as the shift constraints say. With the
  # divided clocks' registers no longer early in shift, 498 input paths into clk_mac registers missed hold
  # at SS (design review, L3). Only the minimum delays are added: the shift mode's 4,000 ps maximum delays
  # would meet the reset synchronizers' 1,111 ps bounds and read as 3.4 ns setup misses.
  # The stages after the tree read the SDC that the flow wrote, which leaves out the sign-off helpers
  if {[info commands at_mean_arrival] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  set scan_edge [at_mean_arrival scan_clk]
  set inputs [all_inputs -no_clocks]
  set_input_delay {*}$scan_edge -min 0 -add_delay $inputs
  set_output_delay {*}$scan_edge -min 0 -add_delay [all_outputs]
  # Time the resets' shift budgets for hold as well
  # The functional constraints take hold off the reset ports into their synchronizers, which hid the shift misses
  # there from the flow: release4 missed hold by 62 ps at every corner on rst_core_n into the first stage. Hold
  # repair only adds delay there, within the functional bound of one period.
  foreach domain {core mac fab} {
    unset_path_exceptions -hold -from [get_ports rst_${domain}_n] \
      -to [get_pins u_clocking.u_${domain}_reset_sync.stage1_q*/D]
  }
  set_false_path -hold -from [get_clocks {clk_mac clk_fab}] \
    -comment "flow only: both corners loaded mix the divided clocks' latency between the corners"
  set_false_path -hold -to [get_clocks {clk_mac clk_fab}] \
    -comment "flow only: both corners loaded mix the divided clocks' latency between the corners"
}
