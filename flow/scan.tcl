# Chapala-MDP scan chains

# Swap every flop for its scan twin
# OpenROAD's scan_replace fails on this kit, and swapMaster refuses a master with more pins, so each twin is
# created beside its flop, takes over its nets and then its name.
proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_\w+)$} $master -> edge drive suffix]} {
      set twin [$db findMaster SDF${edge}x${drive}_$suffix]
      if {$twin eq "NULL"} {
        error "Scan: no scan twin for [$inst getName] ($master)"
      }
      set name [$inst getName]
      set scan [odb::dbInst_create $block $twin scan_twin_$swapped]
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
          [$scan findITerm [[$term getMTerm] getName]] connect $net
        }
      }
      odb::dbInst_destroy $inst
      $scan rename $name
      incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      error "Scan: [$inst getName] is a $master, which has no scan twin"
    }
  }
  puts "Scan: swapped $swapped flops for scan flops"
}

# Instance that drives a net
proc net_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

# Put a buffer of its own at a port unless one is there, and return the net on the core side of it
# The buffer is made in odb, since the resizer's insert_buffer trips on the placement's parasitics here.
proc buffer_port {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  set output [expr {[$port getIoType] eq "OUTPUT"}]
  set terms [$net getITerms]
  if {[llength $terms] == 1 && [string match BUF* [[[[lindex $terms 0] getInst] getMaster] getName]]} {
    return [[[[lindex $terms 0] getInst] findITerm [expr {$output ? "A" : "Y"}]] getNet]
  }

  # Move the port's connections to a net of their own, behind a new buffer
  set label [string map {[ _ ] {} \\ {}} $port_name]
  set core [odb::dbNet_create $block ${label}_core]
  foreach term $terms {
    $term connect $core
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_BUFFER)] ${label}_port_buffer]
  [$buffer findITerm [expr {$output ? "Y" : "A"}]] connect $net
  [$buffer findITerm [expr {$output ? "A" : "Y"}]] connect $core
  set location [$port getBBox]
  $buffer setLocation [$location xCenter] [$location yCenter]
  $buffer setPlacementStatus PLACED
  return $core
}

# Remove a net that drives nothing any more, with the tie cells and buffers that drove only it
# The resizer's own clean-up is avoided here, since it trips on the placement's parasitics.
proc remove_orphan_drivers {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver NULL
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        return
      }
      set driver [$term getInst]
    }
    odb::dbNet_destroy $net
    set net NULL
    if {$driver ne "NULL" && [regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      odb::dbInst_destroy $driver
    }
  }
}

# Flops whose D a flop's output reaches through buffers and inverters alone
proc flops_fed_by {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach term [$net getITerms] {
      set load [$term getInst]
      set master [[$load getMaster] getName]
      if {[$term isOutputSignal]} {
        continue
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[string match SDF* $master] && [[$term getMTerm] getName] eq "D"} {
        lappend found $load
      }
    }
  }
  return $found
}

# Order flops along rows of the die, alternating direction
proc scan_serpentine {units band} {
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $unit]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Stitch the chains by location, each inside one clock domain
proc scan_stitch_chains {chain_count report_path} {
  set block [ord::get_db_block]
  set domains {clk_core clk_mac clk_fab}

  # Group flops by clock, and keep each synchronizer's two stages together
  # A first stage that fed any other flop would no longer be a synchronizer, so its second stage always follows
  # it. Synthesis names the second stage after the wire it drives, so it is found by its connection.
  # The timer lists a register on a division gate's output under clk_core as well, though clk_core stops at its
  # clock pin, so such a register goes to its divided clock alone.
  set divided [dict create]
  foreach cell [all_registers -clock [get_clocks {clk_mac clk_fab}] -edge_triggered -cells] {
    dict set divided [get_full_name $cell] 1
  }
  set total 0
  foreach clock $domains {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
      if {$clock eq "clk_core" && [dict exists $divided [get_full_name $cell]]} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
    set seconds {}
    foreach inst $flops {
      if {[string match *stage1_q* [$inst getName]]} {
        set second [flops_fed_by $inst]
        if {[llength $second] != 1} {
          error "Scan: synchronizer stage [$inst getName] feeds [llength $second] flops"
        }
        dict set seconds [$inst getName] [lindex $second 0]
      }
    }
    set paired [lmap second [dict values $seconds] {$second getName}]
    set units {}
    foreach inst $flops {
      if {[$inst getName] in $paired} {
        continue
      }
      if {[dict exists $seconds [$inst getName]]} {
        lappend units [list $inst [dict get $seconds [$inst getName]]]
      } else {
        lappend units [list $inst]
      }
      incr total [llength [lindex $units end]]
    }
    dict set domain_units $clock $units
  }
  set scan_flops [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDF*]]
  if {$total != $scan_flops} {
    error "Scan: [expr {$scan_flops - $total}] of $scan_flops scan flops are on none of $domains"
  }

  # Share the chains among the domains, each extra chain going where the longest chains are
  foreach clock $domains {
    dict set domain_chains $clock 1
  }
  for {set extra [llength $domains]} {$extra < $chain_count} {incr extra} {
    set longest [lindex $domains 0]
    foreach clock $domains {
      set length [expr {double([llength [concat {*}[dict get $domain_units $clock]]]) / [dict get $domain_chains $clock]}]
      set best [expr {double([llength [concat {*}[dict get $domain_units $longest]]]) / [dict get $domain_chains $longest]}]
      if {$length > $best} {
        set longest $clock
      }
    }
    dict incr domain_chains $longest
  }

  # Cut each domain's serpentine into chains of equal length
  set chains {}
  foreach clock $domains {
    set ordered [scan_serpentine [dict get $domain_units $clock] [dbu 10]]
    set count [dict get $domain_chains $clock]
    set per_chain [expr {double([llength [concat {*}$ordered]]) / $count}]
    set chain {}
    set made 0
    set taken 0
    foreach unit $ordered {
      lappend chain {*}$unit
      incr taken [llength $unit]
      if {$made < $count - 1 && $taken >= round($per_chain * ($made + 1))} {
        lappend chains [list $clock $chain]
        incr made
        set chain {}
      }
    }
    lappend chains [list $clock $chain]
  }
  foreach entry $chains {
    if {![llength [lindex $entry 1]]} {
      error "Scan: [lindex $entry 0] has fewer flops than chains"
    }
  }

  # Put falling-edge flops first, so that no bit passes two flops in one shift cycle
  set chains [lmap entry $chains {
    lassign $entry clock chain
    set falling {}
    set rising {}
    foreach inst $chain {
      if {[string match SDFL* [[$inst getMaster] getName]]} {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }
    list $clock [concat $falling $rising]
  }]

  # Connect scan enable and the chains
  set scan_enable [buffer_port scan_en]
  set scan_mode [buffer_port scan_mode]
  set and_master [[ord::get_db] findMaster $::env(SCAN_GATE)]
  set report [open $report_path w]
  set index 0
  foreach entry $chains {
    lassign $entry clock chain
    set port [$block findBTerm scan_in\[$index\]]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_in_$index]
      $port connect $previous
    }
    foreach inst $chain {
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_chain_${index}_[$inst getId]]
        $output connect $previous
      }
    }
    buffer_port scan_in\[$index\]

    # Gate the chain's end with scan_mode, so that scan_out is constant in functional mode
    set port [$block findBTerm scan_out\[$index\]]
    set tied [$port getNet]
    $port disconnect
    remove_orphan_drivers $tied
    set out_net [odb::dbNet_create $block scan_out_gated_$index]
    $port connect $out_net
    set gate [odb::dbInst_create $block $and_master scan_out_gate_$index]
    [$gate findITerm A] connect $scan_mode
    [$gate findITerm B] connect $previous
    [$gate findITerm Y] connect $out_net
    lassign [[lindex $chain end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    buffer_port scan_out\[$index\]

    puts "Scan: chain $index on $clock, [llength $chain] flops"
    puts $report "chain $index $clock [llength $chain] scan_in\[$index\] scan_out\[$index\]"
    foreach inst $chain {
      puts $report "  [$inst getName]"
    }
    incr index
  }
  close $report

  # Open every clock gate whose test enable synthesis tied low
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test_enable [$inst findITerm SE]
    set driver [net_driver [$test_enable getNet]]
    if {$driver eq "NULL" || [string match TIELO* [[$driver getMaster] getName]]} {
      $test_enable connect $scan_enable
    }
  }
}
