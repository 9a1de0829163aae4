# Insertion estimate of the gated divided clocks from route9
# Reads one of sign-off's timing sessions on route9 (SESSION, as for scripts/report_clocks.tcl) and writes, per
# clock, the arrivals that the structure with division gates at leaf level would give: a clk_core register keeps
# its arrival less the delay chain ahead of its tap, and a divided register takes the mean arrival of the gated
# clk_core registers under the tap nearest to it. It does so twice: with every chain removed (the taps left
# unbalanced), and with the shortest chain removed from every tap (the taps kept as balanced as in route9).
#   SESSION=.../timing/func/SS openroad -no_init -exit runs/clock6/estimate.tcl

# Load the session
namespace eval ::so {}
set handle [open [file join $::env(SESSION) sta.tcl]]
foreach line [split [read $handle] \n] {
  if {[regexp {^set ::so::(odb|libs|spef|sdc|vars) } $line]} {
    eval $line
  }
}
close $handle
suppress_message STA 1212
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
foreach {name value} $::so::vars {
  set ::env($name) $value
}
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach sdc $::so::sdc {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

# Measure each tap's delay chain
set taps [dict create]
foreach inst [$block getInsts] {
  if {![string match clock_core_tap_* [$inst getName]]} {
    continue
  }
  set top $inst
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match clock_delay_* [$driver getName]]} {
      break
    }
    set top $driver
    set net [[$driver findITerm A] getNet]
  }
  set pad [expr {[arrival $inst A] - [arrival $top A]}]
  lassign [$inst getLocation] x y
  dict set taps [$inst getName] [list $pad $x $y]
  puts [format "tap %s chain %.1f ps, input %.1f ps" [$inst getName] $pad [arrival $inst A]]
}

# Follow a clock pin up to its tap, noting whether a gate stands between
proc tap_of {term} {
  set gated 0
  set net [$term getNet]
  for {set level 0} {$level < 40} {incr level} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list "" $gated]
    }
    set name [$driver getName]
    if {[string match clock_core_tap_* $name]} {
      return [list $name $gated]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } elseif {[$driver findITerm A] ne "NULL"} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [list "" $gated]
    }
  }
  return [list "" $gated]
}

proc summary {label values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "estimate %s over %d registers: least %.1f, mean %.1f, largest %.1f, spread %.1f ps" $label \
    [llength $values] [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}

# Read every register of clk_core under its tap
set shortest [tcl::mathfunc::min {*}[lmap {tap entry} $taps {lindex $entry 0}]]
puts [format "shortest tap chain %.1f ps" $shortest]
set registers {}
foreach pin [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins] {
  lassign [tap_of [sta::sta_to_db_pin $pin]] tap gated
  if {$tap ne ""} {
    lappend registers [list $tap $gated [get_property $pin arrival_max_rise]]
  }
}

# Estimate both ways
foreach way {each shortest} {
  set core {}
  set gated_sum [dict create]
  set gated_count [dict create]
  foreach entry $registers {
    lassign $entry tap gated arrival
    set pad [expr {$way eq "each" ? [lindex [dict get $taps $tap] 0] : $shortest}]
    set value [expr {$arrival - $pad}]
    lappend core $value
    if {$gated} {
      dict incr gated_count $tap
      dict set gated_sum $tap [expr {[dict exists $gated_sum $tap] ? [dict get $gated_sum $tap] + $value : $value}]
    }
  }
  summary "$way chain off, clk_core" $core

  # Place each divided register under the nearest tap that has gated registers
  foreach clock {clk_mac clk_fab} {
    set values {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      set best ""
      set best_distance 0
      dict for {tap entry} $taps {
        if {![dict exists $gated_count $tap]} {
          continue
        }
        lassign $entry pad tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $tap
          set best_distance $distance
        }
      }
      lappend values [expr {[dict get $gated_sum $best] / [dict get $gated_count $best]}]
    }
    summary "$way chain off, $clock" $values
  }
}
