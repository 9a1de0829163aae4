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
