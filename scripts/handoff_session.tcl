# Sign-off timing session settings, shared by the hand-off's timing scripts

# Read one session's database, Liberty, parasitics, constraints and variables into a dict
proc read_session {folder} {
  set script [file join $folder sta.tcl]
  if {![file readable $script]} {
    error "no timing session at $folder"
  }
  namespace eval ::so {}
  foreach name {odb libs spef sdc vars} {
    unset -nocomplain ::so::$name
  }
  set handle [open $script]
  foreach line [split [read $handle] \n] {
    if {[regexp {^set ::so::(odb|libs|spef|sdc|vars) } $line]} {
      eval $line
    }
  }
  close $handle
  set session {}
  foreach name {odb libs spef sdc vars} {
    if {![info exists ::so::$name]} {
      error "the session at $folder does not set $name"
    }
    dict set session $name [set ::so::$name]
  }
  if {[dict get $session spef] eq ""} {
    error "the session at $folder has no parasitics"
  }
  foreach file [concat [dict get $session libs] [list [dict get $session spef]]] {
    if {![file exists $file] || [file size $file] == 0} {
      error "the session at $folder names a missing or empty file $file"
    }
  }
  return $session
}

# Whether a cell output drives no other pin
proc unloaded {term} {
  if {$term eq "NULL"} {
    return 0
  }
  set net [$term getNet]
  return [expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])}]
}

# Read a parasitics file and stop unless every driver is annotated
# Tie cells, and ports and cell outputs that drive no pin (the tree's dummy loads), may go without, since an
# extraction leaves them out.
proc read_parasitics {spef args} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef {*}$args $spef
  sta::set_path_divider /
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
    error "unparsed annotation report: $report"
  }
  set block [ord::get_db_block]
  set missing {}
  set excused 0
  foreach line [split $report \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set port [$block findBTerm $name]
    if {$port ne "NULL" && ([$port getNet] eq "NULL" || ![llength [[$port getNet] getITerms]])} {
      incr excused
    } elseif {[regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name] && [$block findInst $inst_name] ne "NULL" &&
              ([string match TIE* [[[$block findInst $inst_name] getMaster] getName]] ||
               [unloaded [[$block findInst $inst_name] findITerm $pin_name]])} {
      incr excused
    } else {
      lappend missing $name
    }
  }
  if {$excused + [llength $missing] != $count} {
    error "unparsed annotation report: $count drivers counted, [expr {$excused + [llength $missing]}] listed"
  }
  if {[llength $missing]} {
    error "[llength $missing] drivers have no parasitics in $spef, such as [lindex $missing 0]"
  }
  puts "parasitics: $spef, every driver annotated but $excused tie cells and unloaded outputs and ports"
}

# Set the session's variables as the constraints expect them
proc set_session_vars {session} {
  foreach {name value} [dict get $session vars] {
    set ::$name $value
    set ::env($name) $value
  }
}
