# Chapala-MDP threshold-voltage passes

# Swap flavours on the extracted route
# A swap changes no wire, because the kit's L, R and SL cells share size, pins and obstructions and differ only in
# their implant layers. The round's extraction therefore still holds.

# Delay ratios to SL
# From the kit's Liberty (BUFx2, INVx1 and BUFx4f, the middle entry of each cell_rise table). Gains count at 0.8
# and costs at 1.25 times the estimate, and the next pass's child sessions read the real figures.
set vt_ratio_slow {SL 1.0 L 1.20 R 1.53}
set vt_ratio_fast {SL 1.0 L 1.15 R 1.39}
set vt_fast_of_slow 0.55

# The cell's flavour and its name without it, or an empty list for a cell that this round leaves alone: latches,
# clock gates, ties, physical cells and macros, and registers unless asked for
proc vt_split {master_name {registers 0}} {
  if {![regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $master_name - base flavour]} {
    return {}
  }
  if {[regexp {^(DHL|DLL|ICG|TIE|TAP|FILL|DECAP)} $base] || (!$registers && [regexp {^(DFF|SDF)} $base])} {
    return {}
  }
  return [list $base $flavour]
}
proc vt_dont_use {master_name} {
  if {![info exists ::env(DONT_USE_CELLS)]} {
    return 0
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

# The database's instance of a timing name: the database keeps the brackets of a name that are no bus index
# escaped, and the timer gives them plain
proc vt_inst {inst_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  return $inst
}

# Swap an instance to a flavour; returns 1 when done
proc vt_swap {inst_name flavour direction {registers 0}} {
  set inst [vt_inst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: threshold-voltage swap of $inst_name, which is not in the database"
  }
  set split [vt_split [[$inst getMaster] getName] $registers]
  if {![llength $split]} {
    return 0
  }
  lassign $split base current
  set twin ${base}_ASAP7_75t_$flavour
  set master [[ord::get_db] findMaster $twin]
  if {$master eq "NULL" || [vt_dont_use $twin]} {
    return 0
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  if {![$inst swapMaster $master]} {
    error "ECO: the database refused to swap $inst_name to $twin"
  }
  dict set ::vt_swapped $inst_name $direction
  incr ::vt_swaps
  return 1
}

# The flavour of an instance, or "" for one that this round leaves alone
proc vt_flavour {inst_name {registers 0}} {
  set inst [vt_inst $inst_name]
  if {$inst eq "NULL"} {
    if {![dict exists $::vt_unfound $inst_name]} {
      dict set ::vt_unfound $inst_name 1
      note "threshold voltage: $inst_name, on a path that the child sessions give, is not in the database; left out"
    }
    return ""
  }
  set split [vt_split [[$inst getMaster] getName] $registers]
  return [expr {[llength $split] ? [lindex $split 1] : ""}]
}

# Time every mode and corner, then swap cells on the paths still short
# A cell swapped in one direction is never swapped back, and the passes stop when a pass finds nothing to swap.
set ::vt_swapped [dict create]
set ::vt_unfound [dict create]
set ::vt_swaps 0
set vt_setup_swaps 0
set vt_hold_swaps 0
set vt_settings [list ECO_TIMING_SETUP_MARGIN=$::env(ECO_VT_SETUP_MARGIN) ECO_TIMING_CELL_SLACKS=1 \
  ECO_TIMING_SETUP_PATHS=$::env(ECO_VT_SETUP_PATHS)]
for {set vt_pass 0} {1} {incr vt_pass} {
  set mid $::env(RESULTS_DIR)/5_3_eco_vt$vt_pass.odb
  orfs_write_db $mid
  set needs [time_corners $mid $spef vt$vt_pass $::env(ECO_VT_HOLD_MARGIN) $vt_settings]
  file delete $mid
  set setup_targets {}
  dict for {pin paths} $::setup_ends {
    lappend setup_targets [list $pin [lindex $paths 0 0] $paths]
  }
  note "threshold voltage, pass $vt_pass: [llength $setup_targets] endpoints under $::env(ECO_VT_SETUP_MARGIN) ps\
    of setup slack, [dict size $needs] under $::env(ECO_VT_HOLD_MARGIN) ps of hold slack"
  if {(![llength $setup_targets] && ![dict size $needs]) || $vt_pass >= $::env(ECO_VT_PASSES)} {
    break
  }
  set swapped_before $::vt_swaps
  set short {}

  # Speed up setup paths
  # Every path to the endpoint under the margin (up to ECO_VT_SETUP_PATHS) must gain its need. A cell goes to SL
  # by the gain that it gives the paths still short, summed over them, unless its hold slack would drop under
  # ECO_VT_HOLD_KEEP. Release7 took one path an endpoint: each pass swapped a cell of one of the parallel branches
  # of u_dispatcher.stage_need_end_q[17]'s worst path, the next pass read a sibling branch within 0.2 ps of it,
  # and eight passes left the endpoint at -0.5 ps while the cells common to all its paths kept their flavour.
  foreach target [lsort -real -index 1 $setup_targets] {
    lassign $target pin slack paths
    set wants {}
    set gots {}
    set gains_of [dict create]
    set costs [dict create]
    set index 0
    foreach path $paths {
      lassign $path path_slack cells
      lappend wants [expr {$::env(ECO_VT_SETUP_MARGIN) - $path_slack}]
      lappend gots 0.0
      foreach cell $cells {
        if {![regexp {^(.*):(-?[0-9.]+)$} $cell - inst_name delay]} {
          error "ECO: unparsed setup path cell $cell of $pin"
        }
        set flavour [vt_flavour $inst_name]
        if {$flavour eq "" || $flavour eq "SL" || [dict exists $::vt_swapped $inst_name]} {
          continue
        }
        set gain [expr {0.8 * $delay * (1.0 - 1.0 / [dict get $vt_ratio_slow $flavour])}]
        set cost [expr {1.25 * $vt_fast_of_slow * $delay / [dict get $vt_ratio_slow $flavour] *
          ([dict get $vt_ratio_fast $flavour] - 1.0)}]
        dict lappend gains_of $inst_name $index $gain
        if {![dict exists $costs $inst_name] || [dict get $costs $inst_name] < $cost} {
          dict set costs $inst_name $cost
        }
      }
      incr index
    }
    while {1} {
      # The candidate with the largest gain summed over the paths still short, each path's part bounded by what
      # it still needs
      set best ""
      set best_score 0.0
      dict for {inst_name gains} $gains_of {
        set score 0.0
        foreach {path_index gain} $gains {
          set rest [expr {[lindex $wants $path_index] - [lindex $gots $path_index]}]
          if {$rest > 0} {
            set score [expr {$score + min($gain, $rest)}]
          }
        }
        if {$score > $best_score} {
          set best $inst_name
          set best_score $score
        }
      }
      if {$best eq ""} {
        break
      }
      set gains [dict get $gains_of $best]
      set cost [dict get $costs $best]
      dict unset gains_of $best
      if {![dict exists $::cell_slacks $best]} {
        error "ECO: no slack of $best from the child sessions"
      }
      set hold [lindex [dict get $::cell_slacks $best] 0]
      if {$hold - $cost < $::env(ECO_VT_HOLD_KEEP)} {
        continue
      }
      if {[vt_swap $best SL setup]} {
        foreach {path_index gain} $gains {
          lset gots $path_index [expr {[lindex $gots $path_index] + $gain}]
        }
        incr vt_setup_swaps
      }
    }
    set short_paths 0
    foreach want $wants got $gots {
      if {$got < $want} {
        incr short_paths
      }
    }
    if {$short_paths} {
      lappend short [format "setup %s %.1f ps, %d of its %d paths short of their estimated need" $pin $slack \
        $short_paths [llength $paths]]
    }
  }

  # Slow down hold paths
  # A cell goes to R, largest gain first, unless its setup slack would drop under ECO_VT_SETUP_KEEP.
  dict for {pin need} $needs {
    set need_fast [expr {[dict exists $need fast] ? [dict get $need fast] : 0.0}]
    set need_slow [expr {[dict exists $need slow] ? [dict get $need slow] : 0.0}]
    set key [expr {$need_fast >= $need_slow ? "fast" : "slow"}]
    set want [expr {max($need_fast, $need_slow)}]
    set path [dict get $::hold_paths $pin $key]
    set delays [dict get $::hold_delays $pin $key]
    if {[llength $path] != [llength $delays]} {
      error "ECO: the hold path of $pin has [llength $path] pins and [llength $delays] delays"
    }
    # The launching register counts too, by its clock-to-output delay: some scan inputs take their register's
    # output with no cell between
    lassign [dict get $::hold_starts $pin $key] start start_delay
    set items {}
    foreach pin_name $path delay $delays {
      lappend items [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]] $delay 0
    }
    if {[string is double -strict $start_delay] && [string first / $start] > 0} {
      lappend items [string range $start 0 [expr {[string last / $start] - 1}]] $start_delay 1
    }
    set options {}
    foreach {inst_name delay registers} $items {
      set flavour [vt_flavour $inst_name $registers]
      if {$flavour eq "" || $flavour eq "R" || [dict exists $::vt_swapped $inst_name]} {
        continue
      }
      # The path's delays are at the corner of its need: the fast ratios serve TT and FF, the slow ones SS
      set ratios [expr {$key eq "fast" ? $vt_ratio_fast : $vt_ratio_slow}]
      set gain [expr {0.8 * $delay * ([dict get $ratios R] / [dict get $ratios $flavour] - 1.0)}]
      set slow_delay [expr {$key eq "fast" ? $delay / $vt_fast_of_slow : $delay}]
      set cost [expr {1.25 * $slow_delay * ([dict get $vt_ratio_slow R] / [dict get $vt_ratio_slow $flavour] - 1.0)}]
      lappend options [list $inst_name $gain $cost $registers]
    }
    set got 0.0
    foreach option [lsort -real -decreasing -index 1 $options] {
      if {$got >= $want} {
        break
      }
      lassign $option inst_name gain cost registers
      if {![dict exists $::cell_slacks $inst_name]} {
        error "ECO: no slack of $inst_name from the child sessions"
      }
      set setup [lindex [dict get $::cell_slacks $inst_name] 1]
      if {$setup - $cost < $::env(ECO_VT_SETUP_KEEP)} {
        continue
      }
      if {[vt_swap $inst_name R hold $registers]} {
        set got [expr {$got + $gain}]
        incr vt_hold_swaps
      }
    }
    if {$got < $want} {
      lappend short [format "hold %s %.1f ps at %s, estimated gain %.1f ps" $pin \
        [dict get $::hold_slacks $pin $key] $key $got]
    }
  }
  note "threshold voltage, pass $vt_pass: [expr {$::vt_swaps - $swapped_before}] cells swapped,\
    [llength $short] endpoints short of their estimated need"
  foreach line $short {
    note "threshold voltage, pass $vt_pass short: $line"
  }
  if {$::vt_swaps == $swapped_before} {
    break
  }
}
note "threshold voltage: $vt_setup_swaps cells swapped to SL for setup, $vt_hold_swaps to R for hold"
