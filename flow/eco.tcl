# Chapala-MDP ECO round on the routed database
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]

# Open the round's report
# reports/5_3_eco.rpt takes the timing before and after, in this session and in the child sessions, the edits
# and the router's violations; 5_3_eco_{setup,hold}_{before,after}.rpt take the worst paths of this session.
set ::report [open $::env(REPORTS_DIR)/5_3_eco.rpt w]
proc note {text} {
  puts "ECO: $text"
  puts $::report $text
  flush $::report
}

# Take the flow's excluded cells and extraction rules
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
if {![env_var_exists_and_non_empty RCX_RULES] || ![file exists $::env(RCX_RULES)]} {
  error "ECO: no extraction rules (RCX_RULES)"
}

# Extract a database in a child session, and read the result for every corner
proc extract {db tag} {
  set spef $::env(RESULTS_DIR)/5_3_eco_$tag.spef
  set log $::env(LOG_DIR)/5_3_eco_extract_$tag.log
  set ::env(EXTRACT_DB) $db
  set ::env(EXTRACT_SPEF) $spef
  file delete $spef
  if {[catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(FLOW_DIR)/extract.tcl > $log 2>@1} message]} {
    error "ECO: extraction of $db failed ($message), see $log"
  }
  if {![file exists $spef]} {
    error "ECO: extraction of $db wrote no $spef, see $log"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  return $spef
}

# Timing summary over the loaded corners
proc summary {when} {
  note "$when: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
    [sta::endpoint_violation_count max] setup endpoints failing"
  note "$when: worst hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps,\
    [sta::endpoint_violation_count min] hold endpoints failing"
  note "$when: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# Timing at each corner and in each mode, in child sessions as the signoff command times them (flow/eco_timing.tcl)
# Returns, for each endpoint under ECO_HOLD_MARGIN, the hold delay that it needs at the slow corner and at the
# fast or typical corner; the totals of each go to the report.
proc corner_libs {corner} {
  return [dict get {SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES} $corner]
}
# With a margin and settings given, the children time against that hold margin and take those settings
# (ECO_TIMING_SETUP_MARGIN, ECO_TIMING_SETUP_PATHS, ECO_TIMING_CELL_SLACKS, ECO_TIMING_PIN_SETUP,
# ECO_TIMING_MACRO_LEADS); their setup lines
# go to ::setup_ends (for each endpoint under the margin, a list of its paths, each as its least slack over the
# sessions and its cells, worst first), their macro_lead lines to ::macro_child_leads (corner, then index of the held
# pin, then lead), their cell lines to ::cell_slacks (each cell's
# least hold and setup slack over every mode and corner) and their pin_setup lines to ::pin_setups (each input
# pin's least setup slack over every mode and corner).
proc time_corners {db spef tag {margin ""} {settings {}}} {
  if {$margin eq ""} {
    set margin $::env(ECO_HOLD_MARGIN)
  }
  set jobs {}
  set outputs {}
  foreach mode {func shift} {
    foreach corner {SS TT FF} {
      set out $::env(RESULTS_DIR)/5_3_eco_timing_${tag}_${mode}_$corner.txt
      set log $::env(LOG_DIR)/5_3_eco_timing_${tag}_${mode}_$corner.log
      file delete $out
      set vars [list ECO_TIMING_LIBS=$::env([corner_libs $corner]) ECO_TIMING_DB=$db ECO_TIMING_SPEF=$spef \
        ECO_TIMING_SDC=$::env(PROJECT_DIR)/constraints/$mode.sdc ECO_TIMING_MODE=$mode ECO_TIMING_CORNER=$corner \
        ECO_TIMING_MARGIN=$margin ECO_TIMING_OUT=$out {*}$settings]
      if {$corner eq "TT"} {
        lappend vars ECO_TIMING_CLOCK_SLEW=$::env(ECO_CLOCK_SLEW_TT)
      }
      lappend jobs "env [join [lmap var $vars {string cat ' $var '}]] $::env(OPENROAD_EXE) -no_init -no_splash\
        -threads $::env(ECO_TIMING_THREADS) -exit $::env(FLOW_DIR)/eco_timing.tcl > $log 2>&1 &"
      lappend outputs $mode $corner $out $log
    }
  }
  exec bash -c "[join $jobs \n]\nwait"
  set needs [dict create]
  set ::hold_paths [dict create]
  set ::hold_delays [dict create]
  set ::hold_starts [dict create]
  set ::hold_slacks [dict create]
  set ::clock_slews [dict create]
  set ::setup_ends [dict create]
  set setup_paths [dict create]
  set ::cell_slacks [dict create]
  set ::pin_setups [dict create]
  set ::macro_child_leads [dict create]
  foreach {mode corner out log} $outputs {
    if {![file exists $out]} {
      error "ECO: no timing of $mode at $corner, see $log"
    }
    set handle [open $out]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    if {![regexp {^summary } [lindex $lines 0]]} {
      error "ECO: the timing of $mode at $corner has no summary, see $log"
    }
    lassign [lindex $lines 0] - - - hold hold_count setup setup_count
    note "$tag, $mode at $corner: worst hold $hold ps, $hold_count failing; worst setup $setup ps, $setup_count failing"
    foreach line [lrange $lines 1 end] {
      lassign $line kind pin slack - start path delays start_delay
      if {$kind eq "setup" && [string is double -strict $slack]} {
        # A path is known by its cells, without their delays, and keeps its least slack over the sessions
        lassign $line - - - start cells
        set key "$start [regsub -all {:-?[0-9.]+} $cells {}]"
        if {![dict exists $setup_paths $pin $key] || [lindex [dict get $setup_paths $pin $key] 0] > $slack} {
          dict set setup_paths $pin $key [list $slack [expr {$cells eq "-" ? {} : [split $cells ,]}]]
        }
        continue
      }
      if {$kind eq "cell" && [string is double -strict $slack] && [string is double -strict [lindex $line 3]]} {
        set hold $slack
        set setup [lindex $line 3]
        if {[dict exists $::cell_slacks $pin]} {
          lassign [dict get $::cell_slacks $pin] old_hold old_setup
          set hold [expr {min($hold, $old_hold)}]
          set setup [expr {min($setup, $old_setup)}]
        }
        dict set ::cell_slacks $pin [list $hold $setup]
        continue
      }
      if {$kind eq "pin_setup" && [string is double -strict $slack]} {
        if {![dict exists $::pin_setups $pin] || [dict get $::pin_setups $pin] > $slack} {
          dict set ::pin_setups $pin $slack
        }
        continue
      }
      if {$kind eq "clock_slew" && [string is double -strict $slack]} {
        dict set ::clock_slews $pin $slack
        continue
      }
      if {$kind eq "macro_lead" && [string is integer -strict $pin] && [string is double -strict $slack]} {
        dict set ::macro_child_leads $corner $pin $slack
        continue
      }
      if {$kind ne "hold" || ![string is double -strict $slack] || $path eq ""} {
        error "ECO: unparsed line in $out: $line"
      }
      set need [expr {$margin - $slack}]
      set key [expr {$corner eq "SS" ? "slow" : "fast"}]
      if {![dict exists $needs $pin $key] || [dict get $needs $pin $key] < $need} {
        dict set needs $pin $key $need
        dict set ::hold_paths $pin $key [expr {$path eq "-" ? [list $pin] : [split $path ,]}]
        dict set ::hold_delays $pin $key [expr {$path eq "-" ? [list 0.0] : [split $delays ,]}]
        dict set ::hold_starts $pin $key [list $start $start_delay]
        dict set ::hold_slacks $pin $key $slack
      }
    }
  }
  dict for {pin paths} $setup_paths {
    dict set ::setup_ends $pin [lsort -real -index 0 [dict values $paths]]
  }
  return $needs
}
proc buffer_delays {buffer} {
  set input [get_pins -of_objects $buffer -filter "direction == input"]
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  set fast 1e6
  set slow 0.0
  foreach edge [get_timing_edges -from $input -to $output] {
    set fast [expr {min($fast, [get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
    set slow [expr {max($slow, [get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
  }
  return [list $fast $slow]
}
# Keep the constraints that the stage loaded
# 5_1_grt.sdc already holds the global-route stage's hold-repair clocks, shift budgets and exceptions, and its port
# budgets count from reference pins, so they follow the extracted arrivals. Reading an SDC again redefines the
# clocks, and the timer then crashed on input delays whose reference pins it had freed (signal 11 in
# enqueueRefPinInputDelays, run eco1).
if {[llength [get_clocks -quiet scan_clk]] != 1} {
  error "ECO: the loaded constraints lack the hold-repair clocks of flow/setup.tcl"
}
if {[info commands ::clock_arrival::measure] eq ""} {
  source /opt/signoff/sdc.tcl
}
set spef [extract $::env(RESULTS_DIR)/5_2_route.odb before]
# The routed nets keep their extracted parasitics, and the nets that the repairs make or change get placement
# estimates. With no source set, the resizer warned EST-0027 and gave the nets that it made wire load models,
# which this kit's Liberty does not define, so no wire at all.
est::set_parasitics_src placement
summary before
time_corners $::env(RESULTS_DIR)/5_2_route.odb $spef before "" [list ECO_TIMING_MACRO_LEADS=1]
set ::before_macro_leads $::macro_child_leads
report_checks -path_delay min -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/5_3_eco_hold_before.rpt
report_checks -path_delay max -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/5_3_eco_setup_before.rpt

# What the database holds before the edits
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

# Clock gates whose flops see too slow a clock edge
# The tree step splits each clock gate into gates of up to CLOCK_GATE_GROUP flops taken in row order
# (flow/tree.tcl), and some groups run along whole rows: route2 had 604 clock pins over sign-off's 60 ps at TT,
# up to 244 ps. A gate whose worst flop clock slew at the slow corner exceeds ECO_CLOCK_SLEW has its flops cut in
# halves across the longer side of their box, as often as the excess asks (at most eighths), and each part but
# the first gets a copy of the gate on the same clock, enable and test-enable nets, at the middle of its flops.
# The gate itself moves to the middle of the first part. The Liberty tables give an ICGx4 about 1.5 times the
# output slew at SS that they give at TT, so ECO_CLOCK_SLEW stands above 60 ps.
proc bisect {terms depth} {
  if {$depth == 0 || [llength $terms] < 2} {
    return [list $terms]
  }
  set xs {}
  set ys {}
  set keyed {}
  foreach term $terms {
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $term]
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set ordered [lmap item [lsort -integer -index [expr {$wide ? 0 : 1}] $keyed] {lindex $item 2}]
  set half [expr {[llength $ordered] / 2}]
  return [concat [bisect [lrange $ordered 0 [expr {$half - 1}]] [expr {$depth - 1}]] \
    [bisect [lrange $ordered $half end] [expr {$depth - 1}]]]
}
proc middle {terms} {
  set sum_x 0
  set sum_y 0
  foreach term $terms {
    lassign [[$term getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]]
}
set gates_split 0
set gates_added 0
set slowest 0.0
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
  set gclk [get_pins -of_objects $cell -filter "direction == output"]
  set worst 0.0
  set loads {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $gclk] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    lappend loads [sta::sta_to_db_pin $pin]
  }
  set slowest [expr {max($slowest, $worst)}]
  if {$worst <= $::env(ECO_CLOCK_SLEW) || [llength $loads] < 2} {
    continue
  }
  set depth [expr {min(3, int(ceil(log($worst / $::env(ECO_CLOCK_SLEW)) / log(2))))}]
  set parts [bisect $loads [expr {max(1, $depth)}]]
  set gate [[sta::sta_to_db_pin $gclk] getInst]
  set master [$gate getMaster]
  $gate setLocation {*}[middle [lindex $parts 0]]
  for {set part 1} {$part < [llength $parts]} {incr part} {
    set name [$gate getName]_eco$part
    set copy [odb::dbInst_create $block $master $name]
    foreach term [$gate getITerms] {
      set pin_name [[$term getMTerm] getName]
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        [$copy findITerm $pin_name] connect [$term getNet]
      }
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach term [lindex $parts $part] {
      $term connect $net
    }
    $copy setLocation {*}[middle [lindex $parts $part]]
    $copy setPlacementStatus PLACED
    incr gates_added
  }
  incr gates_split
}
note [format "clock gates: slowest flop clock slew %.1f ps at the slow corner; %d gates split, %d copies added" \
  $slowest $gates_split $gates_added]

# Clock leaves over the typical corner's clock slew limit
# The signoff command holds every clock pin to 60 ps at TT; release4 had four over, up to 61.4 ps, on leaf nets
# of the tree builder under the taps. The driver of each clock pin that the typical corner's child session reads
# over ECO_CLOCK_SLEW_TT gets a copy on the same input nets, which takes the half of its loads across the longer
# side of their box.
set leaves_split 0
set leaf_drivers [dict create]
dict for {name slew} $::clock_slews {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "ECO: clock pin $name is not in the database"
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      dict set leaf_drivers [[$term getInst] getName] $term
    }
  }
}
dict for {name output} $leaf_drivers {
  set driver [$output getInst]
  set loads {}
  foreach term [[$output getNet] getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  if {[llength $loads] < 2} {
    note "clock leaves: $name drives one pin and is left as it is"
    continue
  }
  set parts [bisect $loads 1]
  $driver setLocation {*}[middle [lindex $parts 0]]
  set copy [odb::dbInst_create $block [$driver getMaster] ${name}_eco_leaf]
  foreach term [$driver getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
    }
  }
  set net [odb::dbNet_create $block ${name}_eco_leaf_net]
  $net setSigType CLOCK
  [$copy findITerm [[$output getMTerm] getName]] connect $net
  foreach term [lindex $parts 1] {
    $term connect $net
  }
  $copy setLocation {*}[middle [lindex $parts 1]]
  $copy setPlacementStatus PLACED
  incr leaves_split
}
note "clock leaves: [dict size $::clock_slews] clock pins over $::env(ECO_CLOCK_SLEW_TT) ps at TT,\
  $leaves_split drivers split"

# Port registers against their clock's mean arrival
# Port budgets count from the mean clock arrival at the registers, and sign-off holds each register on a port path
# within 5% of its clock's period (30 ps at least) of that mean at every corner. route2 had three clk_mac port
# registers 111.5 ps ahead of the mean, against a bar of 111.1 ps. A register ahead by more than the bar less
# ECO_PORT_MARGIN gets a CLOCK_PORT_BUFFER between its leaf net and its clock pin, one for the registers of each
# leaf net, for up to three rounds. The arrivals and means are those of the signoff command's SDC helper (the
# middle of early and late latency at each corner, clock gates, dividers and macros left out).
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  error "ECO: net [$net getName] has no driver"
}
proc port_registers {} {
  set inputs [lsearch -all -inline -not -glob [lmap port [all_inputs -no_clocks] {get_full_name $port}] scan_*]
  set outputs [lsearch -all -inline -not -glob [lmap port [all_outputs] {get_full_name $port}] scan_*]
  set found [dict create]
  foreach cell [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells -flat] {
    dict set found [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells -flat] {
    dict set found [get_full_name $cell] 1
  }
  return $found
}
set port_cells [port_registers]
set port_buffers 0
for {set round 0} {$round < 3} {incr round} {
  set early [dict create]
  foreach clock {clk_core clk_mac clk_fab} {
    lassign [::clock_arrival::measure $clock] name pins means
    set bar [expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0) - $::env(ECO_PORT_MARGIN)}]
    set worst_early 0.0
    set worst_late 0.0
    dict for {pin corners} $pins {
      set cell [get_full_name [$pin instance]]
      if {![dict exists $port_cells $cell]} {
        continue
      }
      dict for {corner time} $corners {
        set off [sta::time_sta_ui [expr {[dict get $means $corner] - $time}]]
        set worst_early [expr {max($worst_early, $off)}]
        set worst_late [expr {max($worst_late, -$off)}]
        if {$off > $bar} {
          set term [sta::sta_to_db_pin $pin]
          dict set early [[$term getNet] getName] [get_full_name $pin] [$term getInst]
        }
      }
    }
    note [format "port registers, round %d, %s: up to %.1f ps ahead of and %.1f ps behind the mean, bar %.1f ps" \
      $round $clock $worst_early $worst_late [expr {$bar + $::env(ECO_PORT_MARGIN)}]]
  }
  if {![dict size $early]} {
    break
  }
  dict for {net_name loads} $early {
    set xs {}
    set ys {}
    foreach inst [dict values $loads] {
      lassign [$inst getLocation] x y
      lappend xs [microns $x]
      lappend ys [microns $y]
    }
    insert_buffer -buffer_cell $::env(CLOCK_PORT_BUFFER) -load_pins [get_pins [dict keys $loads]] \
      -buffer_name eco_port_clock_$port_buffers -net_name eco_port_clock_${port_buffers}_net
    # insert_buffer may number the names that it is given: find the buffer from its loads
    set new_net [[sta::sta_to_db_pin [get_pins [lindex [dict keys $loads] 0]]] getNet]
    $new_net setSigType CLOCK
    set buffer [[net_driver $new_net] getInst]
    $buffer setLocation [dbu [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
      [dbu [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    $buffer setPlacementStatus PLACED
    note "port registers: [$buffer getName] ahead of [join [dict keys $loads] {, }] on $net_name"
    incr port_buffers
  }
}

# Macro clock pins against the registers that drive them
# The tree step hangs each macro clock pin on a CLOCK_MACRO_BUFFER fed from the tree net whose arrival, at
# placement parasitics, gives the pin CLOCK_MACRO_LEAD ahead of the mean of the registers that drive the macro
# (flow/balance.tcl). A pin whose extracted lead lies outside ECO_MACRO_LEAD_MIN to ECO_MACRO_LEAD_MAX at the slow
# or the fast corner has its buffer moved onto the tree net within CLOCK_MACRO_REACH whose predicted lead lies
# nearest ECO_MACRO_LEAD at the worse of the two corners. The reach counts to the nearest cell of a net, so that the
# net ahead of a clock gate's delay buffer is within it.
# The buffer is placed beside that nearest cell and drives the wire to the macro alone. Release9's round left the
# buffers by their macros and hung VLIW slot memories 0 to 5 on clock_core_tap_0_3_net with wires of 68 to 139 um
# from its driver. Predicted at 53 ps (SS) and 33 ps (FF) without those wires, they led by 28 to 38 ps less at
# both corners, down to -3.1 ps at FF.
# A candidate's predicted lead at a corner is the pin's lead now, plus the arrival at the buffer's input less that at
# the candidate's nearest cell, less ECO_MACRO_WIRE for each micron of the buffer's new wire. Every picosecond of
# lead comes off the setup of the macro's inputs, which the round's setup repair takes up afterwards.
# The fast corner's lead comes from the child session at FF, since with both corners loaded this session gives a
# divided clock the slow corner's latency at the fast corner as well (release9's egress FIFO read clocks read 9 to
# 10 ps high there). The tree nets are all clk_core's, whose arrivals this session reads at each corner as sign-off
# does, within 0.5 ps on release9's final database.
source $::env(FLOW_DIR)/balance.tcl
proc corner_arrival {inst pin corner} {
  set sta_pin [sta_pin $inst $pin]
  get_property $sta_pin arrival_max_rise
  set vertex [lindex [$sta_pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ \S+ [v^] \(clock (?:prop|ideal)\)} [$path tag] -> path_corner]
        && $path_corner eq $corner} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || $time > $found} {
        set found $time
      }
    }
  }
  $paths finish
  if {$found eq ""} {
    error "ECO: no arrival at [$inst getName]/$pin at the $corner corner"
  }
  return $found
}
proc term_arrivals {term} {
  set inst [$term getInst]
  set pin [[$term getMTerm] getName]
  return [list [corner_arrival $inst $pin slow] [corner_arrival $inst $pin fast]]
}
proc macro_leads {} {
  set block [ord::get_db_block]
  functional_clocks_only
  set handle [open $::env(RESULTS_DIR)/4_held_clock_pins.txt]
  set held [split [string trim [read $handle]] \n]
  close $handle
  set aim $::env(ECO_MACRO_LEAD)
  set moved 0
  set index 0
  foreach entry $held {
    lassign $entry inst_name pin net_name
    set clock [clock_of_net $net_name]
    set buffer [$block findInst [macro_driver_name $index $clock]]
    if {$buffer eq "NULL"} {
      error "ECO: no [macro_driver_name $index $clock] for $inst_name/$pin"
    }
    if {![dict exists $::before_macro_leads FF $index]} {
      error "ECO: the child session at FF gave no lead for $inst_name/$pin"
    }
    set lead_fast [dict get $::before_macro_leads FF $index]
    incr index
    set lead_slow [expr {[macro_driver_mean $inst_name $clock] - [pin_arrival [$block findInst $inst_name] $pin]}]
    set low [expr {min($lead_slow, $lead_fast)}]
    set high [expr {max($lead_slow, $lead_fast)}]
    if {$low >= $::env(ECO_MACRO_LEAD_MIN) && $high <= $::env(ECO_MACRO_LEAD_MAX)} {
      continue
    }

    # Rank the tree nets within reach by their predicted leads
    set current [[clock_input $buffer] getNet]
    lassign [$buffer getLocation] x y
    lassign [term_arrivals [clock_input $buffer]] input_slow input_fast
    set best $current
    set best_leads [list $lead_slow $lead_fast]
    set best_cost [expr {max(abs($lead_slow - $aim), abs($lead_fast - $aim))}]
    foreach net [clock_tree_nets] {
      if {$net eq $current} {
        continue
      }
      set distance 1e9
      set nearest ""
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        lassign [[$term getInst] getLocation] tx ty
        set term_distance [microns [expr {abs($tx - $x) + abs($ty - $y)}]]
        if {$term_distance < $distance} {
          set distance $term_distance
          set nearest $term
        }
      }
      if {$distance > $::env(CLOCK_MACRO_REACH)} {
        continue
      }
      lassign [term_arrivals $nearest] near_slow near_fast
      set wire [expr {$::env(ECO_MACRO_WIRE) * $distance}]
      set slow [expr {$lead_slow + $input_slow - $near_slow - $wire}]
      set fast [expr {$lead_fast + $input_fast - $near_fast - $wire}]
      # The wire counts in the prediction, so the distance only breaks ties
      set cost [expr {max(abs($slow - $aim), abs($fast - $aim)) + 0.1 * $distance}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_leads [list $slow $fast]
        set best_site [[$nearest getInst] getLocation]
      }
    }
    if {$best eq $current} {
      note [format "macro clocks: %s/%s leads by %.1f ps at SS and %.1f ps at FF; no tree net within reach does\
        better" $inst_name $pin $lead_slow $lead_fast]
      continue
    }
    [clock_input $buffer] connect $best
    $buffer setLocation {*}$best_site
    note [format "macro clocks: %s/%s led by %.1f ps at SS and %.1f ps at FF; its buffer moves from %s to %s, for a\
      predicted lead of %.1f ps at SS and %.1f ps at FF" $inst_name $pin $lead_slow $lead_fast [$current getName] \
      [$best getName] {*}$best_leads]
    incr moved
  }
  unset_case_analysis [get_ports scan_mode]
  return $moved
}
note "macro clocks: [macro_leads] buffers moved to other tree nets"

# Repair against the extracted parasitics
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal \
  -max_iterations $::env(ECO_ITERATIONS) -verbose

# Hold as the signoff command reads it: one corner a session
# Each corner and mode is timed in a child session (flow/eco_timing.tcl) on a copy of the database as it stands,
# with the extracted parasitics of the routed nets; nets that the round made have none there, and their cells
# stand beside their loads. Every endpoint under ECO_HOLD_MARGIN at some corner gets a chain of ECO_HOLD_CELL
# buffers, long enough for the fast corner's need (and the typical corner's, whose delays are longer) and the
# slow corner's, as this session's delay calculation gives each buffer. This session's own hold reading is not
# used: with both corners loaded it read u_load_engine.table_request 24 to 29 ps worse than sign-off did (run eco1).
# The chain goes on the worst hold path's own branch: ahead of the cell input pin nearest the endpoint whose setup
# slack, less ECO_HOLD_SETUP_MARGIN, holds the whole chain, or of the pin with the most room when none does.
# Route7 put every chain at its endpoint and left 163 egress FIFO write-data pins short, whose setup path from
# u_clocking.mac_reset_in_core joins the hold path from u_assembler only at the last gate. The chain stops short
# where its pin's setup room would not hold it. Endpoints go largest need first, and a chain counts for every
# later endpoint whose worst hold path passes its pin.
# A pin's setup slack is the child sessions' least over every mode and corner (ECO_HOLD_PIN_SETUP for a pin that
# none reads under it), less what this session reads the pass's earlier chains to have taken from that pin. Run
# clock6 took it from this session alone, which with both corners loaded misreads the divided clocks' latency,
# and its first pass left egress FIFO 1's write mask 83.4 ps short of setup at SS.
proc path_candidates {name need_fast need_slow} {
  set key [expr {$need_fast >= $need_slow ? "fast" : "slow"}]
  set path [expr {[dict exists $::hold_paths $name $key] ? [dict get $::hold_paths $name $key] : [list $name]}]
  set candidates {}
  foreach pin_name [lreverse $path] {
    set pin [get_pins -quiet $pin_name]
    if {$pin ne ""} {
      lappend candidates $pin_name
    }
  }
  return $candidates
}
# Where a new cell ahead of a pin goes: beside the pin itself on a macro, whose origin is its corner, and at the
# cell's origin otherwise. Route8 put the chains ahead of macro input pins at the macro's origin, on average 37 um
# and up to 96 um from their pins (399 chains); the long wire of such a chain's last buffer cost 84 ps at SS on
# egress FIFO 7's write data, and the routed wires took hold margin from three of its pins.
proc term_location {term} {
  set inst [$term getInst]
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    return [$inst getLocation]
  }
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc setup_room {pin_name} {
  set now [get_property [get_pins $pin_name] slack_max]
  if {$now eq "INF" || $now eq ""} {
    set now 1e6
  }
  set start [expr {[dict exists $::own_setups $pin_name] ? [dict get $::own_setups $pin_name] : $now}]
  set drop [expr {$start < 1e6 ? max(0.0, $start - $now) : 0.0}]
  set child [expr {[dict exists $::pin_setups $pin_name] ? [dict get $::pin_setups $pin_name] : \
    $::env(ECO_HOLD_PIN_SETUP)}]
  return [expr {$child - $drop - $::env(ECO_HOLD_SETUP_MARGIN)}]
}
set hold_buffers 0
set hold_short {}
set fast_step 8.0
set slow_step 30.0
for {set pass 1} {$pass <= $::env(ECO_HOLD_PASSES)} {incr pass} {
  set mid $::env(RESULTS_DIR)/5_3_eco_pass$pass.odb
  orfs_write_db $mid
  set needs [time_corners $mid $spef pass$pass "" [list ECO_TIMING_PIN_SETUP=$::env(ECO_HOLD_PIN_SETUP)]]
  file delete $mid
  # This session's setup slack at each candidate pin before the pass's chains, to count what they take
  set ::own_setups [dict create]
  dict for {name need} $needs {
    foreach pin_name [path_candidates $name [expr {[dict exists $need fast] ? [dict get $need fast] : 0.0}] \
        [expr {[dict exists $need slow] ? [dict get $need slow] : 0.0}]] {
      if {![dict exists $::own_setups $pin_name]} {
        set slack [get_property [get_pins $pin_name] slack_max]
        dict set ::own_setups $pin_name [expr {$slack eq "INF" || $slack eq "" ? 1e6 : $slack}]
      }
    }
  }
  set fixed 0
  set added 0
  set branches 0
  set chained [dict create]
  set order {}
  dict for {name need} $needs {
    set need_fast [expr {[dict exists $need fast] ? [dict get $need fast] : 0.0}]
    set need_slow [expr {[dict exists $need slow] ? [dict get $need slow] : 0.0}]
    lappend order [list $name $need_fast $need_slow [expr {max($need_fast, $need_slow)}]]
  }
  foreach item [lsort -real -decreasing -index 3 $order] {
    lassign $item name need_fast need_slow
    set candidates [path_candidates $name $need_fast $need_slow]
    if {![llength $candidates]} {
      note "hold, pass $pass: $name has no cell pin on its worst hold path, left as it is"
      continue
    }
    # What earlier chains of this pass already add on this path
    set fast 0.0
    set slow 0.0
    foreach pin_name $candidates {
      if {[dict exists $chained $pin_name]} {
        lassign [dict get $chained $pin_name] chain_fast chain_slow
        set fast [expr {$fast + $chain_fast}]
        set slow [expr {$slow + $chain_slow}]
      }
    }
    set count 0
    if {$fast < $need_fast || $slow < $need_slow} {
      set want [expr {max(ceil(($need_fast - $fast) / $fast_step), ceil(($need_slow - $slow) / $slow_step), 1)}]
      set want [expr {$want * $slow_step}]
      set load_name ""
      set best -1e9
      foreach pin_name $candidates {
        set candidate_room [setup_room $pin_name]
        if {$candidate_room >= $want} {
          set load_name $pin_name
          set room $candidate_room
          break
        }
        if {$candidate_room > $best} {
          set best $candidate_room
          set load_name $pin_name
          set room $candidate_room
        }
      }
      set load [get_pins $load_name]
      set location [term_location [sta::sta_to_db_pin $load]]
      set chain_fast 0.0
      set chain_slow 0.0
      while {($fast < $need_fast || $slow < $need_slow) && $count < $::env(ECO_HOLD_CHAIN) && \
          $chain_slow + $slow_step <= $room} {
        insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $load -buffer_name eco_hold_$hold_buffers \
          -net_name eco_hold_${hold_buffers}_net
        set net [[sta::sta_to_db_pin $load] getNet]
        set buffer [[net_driver $net] getInst]
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        set sta_buffer [get_cells [$buffer getName]]
        lassign [buffer_delays $sta_buffer] step_fast step_slow
        set fast [expr {$fast + $step_fast}]
        set slow [expr {$slow + $step_slow}]
        set chain_fast [expr {$chain_fast + $step_fast}]
        set chain_slow [expr {$chain_slow + $step_slow}]
        set fast_step $step_fast
        set slow_step $step_slow
        set load [get_pins -of_objects $sta_buffer -filter "direction == input"]
        incr hold_buffers
        incr count
        incr added
      }
      if {$count} {
        set earlier [expr {[dict exists $chained $load_name] ? [dict get $chained $load_name] : {0.0 0.0}}]
        dict set chained $load_name [list [expr {[lindex $earlier 0] + $chain_fast}] \
          [expr {[lindex $earlier 1] + $chain_slow}]]
        if {$load_name ne [lindex $candidates 0]} {
          incr branches
        }
      }
    }
    if {$fast < $need_fast || $slow < $need_slow} {
      dict set hold_short $name [format "needs %.1f ps fast and %.1f slow, got %.1f and %.1f, %d buffers at %s,\
        setup room %.1f" $need_fast $need_slow $fast $slow $count $load_name $room]
    } else {
      dict unset hold_short $name
      incr fixed
    }
  }
  note "hold, pass $pass: [dict size $needs] endpoints under $::env(ECO_HOLD_MARGIN) ps, $fixed met their need,\
    $added buffers of $::env(ECO_HOLD_CELL) added, [dict size $chained] chains, $branches of them on a branch"
  if {![dict size $needs]} {
    break
  }
}
dict for {name text} $hold_short {
  note "hold short: $name $text"
}
note "hold: $hold_buffers buffers in all, [dict size $hold_short] endpoints short of their need"

# Slew and capacitance once more, on the nets that the chains made
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose

# Inputs that repair_design leaves near their slew limit
# Route7 ended with two scan inputs over the limit at SS, each at the end of a net of one load, some 180 and 250
# um long (from the scan_in_14 port buffer, and from a divider's lockup latch); repair_design left both as they
# were. Each input still over its limit gets an ECO_SLEW_BUFFER half way from its driver, for up to three rounds.
# Release6 read the scan_in_14 input under the limit here and at 360 ps at SS after the round's route, so the
# sole load of a net counts as over from its limit less ECO_SLEW_MARGIN. The limit goes back to the Liberty's
# after the rounds.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} [string trim $line] - name]} {
      lappend pins $name
    } elseif {[string match *VIOLATED* $line]} {
      error "ECO: unparsed slew line: $line"
    }
  }
  return [lsort -unique $pins]
}
set slew_buffers 0
set_max_transition [expr {$::env(ECO_SLEW_LIMIT) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}] [current_design]
for {set round 1} {$round <= 3} {incr round} {
  set inserted 0
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      note "slew, round $round: $name is no cell input, left as it is"
      continue
    }
    set slew [get_property $pin slew_max]
    set term [sta::sta_to_db_pin $pin]
    set loads [expr {[llength [[$term getNet] getITerms]] + [llength [[$term getNet] getBTerms]] - 1}]
    if {$loads > 1 && $slew <= $::env(ECO_SLEW_LIMIT)} {
      continue
    }
    set driver [net_driver [$term getNet]]
    lassign [term_location $driver] dx dy
    lassign [term_location $term] lx ly
    set x [microns [expr {($dx + $lx) / 2}]]
    set y [microns [expr {($dy + $ly) / 2}]]
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins $pin -location [list $x $y] \
      -buffer_name eco_slew_$slew_buffers -net_name eco_slew_${slew_buffers}_net
    note [format "slew, round %d: %s at %.1f ps gets eco_slew_%d at (%.1f, %.1f)" $round $name $slew \
      $slew_buffers $x $y]
    incr slew_buffers
    incr inserted
  }
  if {!$inserted} {
    break
  }
}
set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
summary "after the chains"

# Legalise the new, resized and moved cells; every other cell stays where it is
set changed_insts {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} {
    lappend changed_insts $inst
    continue
  }
  lassign [dict get $before_insts $name] master location status
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
    lappend changed_insts $inst
  } elseif {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# ECO_PAD_SITES of padding on each side of every changed cell keeps the cells beside it as they were routed:
# route3 and eco1 stopped on untouched flops whose pins had lost their access points to new cells abutting them
# (DRT-1231).
foreach inst $changed_insts {
  dpl::set_padding_inst $inst $::env(ECO_PAD_SITES) $::env(ECO_PAD_SITES)
}
detailed_placement
foreach inst $changed_insts {
  dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
note "edits: [llength $changed_insts] new, resized or moved cells"

# Leave the routed database as it is when nothing changed
if {![llength $changed_insts]} {
  global_route -end_incremental
  note "nothing to do: no cell was added, resized or moved, so the routed database stands as it is"
  orfs_write_db $::env(RESULTS_DIR)/5_3_eco.odb
  summary after
  close $::report
  return
}

# Destroy the wires of every net whose pins changed, or whose cells changed or moved
set touched [dict create]
foreach inst $changed_insts {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
note "edits: [dict size $touched] nets touched, $destroyed wires destroyed"

# Route what changed
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}

# Route the touched nets
# Should the router stop on a pin without an access point (DRT-1231), the wires of every net of that pin's cell
# are destroyed too and the route runs again, up to ECO_ROUTE_TRIES times. Destroying every wire and routing the
# whole block again from its guides did not converge (eco1: 42,090 violations after its second pass).
proc destroy_wires {inst} {
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
for {set try 1} {1} {incr try} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text - pin_name] || $try >= $::env(ECO_ROUTE_TRIES)} {
    error "ECO: detailed route failed on try $try: $message"
  }
  if {[info exists tried($pin_name)]} {
    error "ECO: detailed route stopped again on $pin_name, whose cell's wires were already destroyed"
  }
  set tried($pin_name) 1
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  # The router prints the name as the database holds it, brackets escaped
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: detailed route stopped on $pin_name, whose cell is not in the database"
  }
  note "routing, try $try: $pin_name had no access point; [destroy_wires $inst] wires of [$inst getName] destroyed"
}
# Repair antennas on the routed nets
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas]
note "routing: $violations violations, antenna check [expr {$antennas ? "fails" : "passes"}]"
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
global_connect

# Timing after the ECO, from the database as routed
orfs_write_db $::env(RESULTS_DIR)/5_3_eco.odb
set spef [extract $::env(RESULTS_DIR)/5_3_eco.odb after]
summary "after the route"
foreach name [slew_violators] {
  note "after the route: $name over its slew limit"
}

# Threshold-voltage passes on the routed database (flow/eco_vt.tcl): swaps of cell flavour only, which leave every
# wire as it is, so the extraction stands. It is read again afterwards, since this session's resizer replaces the
# parasitics of a changed cell's nets with its placement estimates.
if {$::env(ECO_VT_PASSES) > 0} {
  source $::env(FLOW_DIR)/eco_vt.tcl
  orfs_write_db $::env(RESULTS_DIR)/5_3_eco.odb
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
summary after
time_corners $::env(RESULTS_DIR)/5_3_eco.odb $spef after "" [list ECO_TIMING_MACRO_LEADS=1]

# Report the macro clock leads as routed
foreach corner {SS FF} {
  set leads [dict values [dict get $::macro_child_leads $corner]]
  note [format "macro clocks after the round, %s: leads %.1f to %.1f ps, %d outside %s to %s ps" $corner \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] \
    [llength [lmap lead $leads {expr {$lead < $::env(ECO_MACRO_LEAD_MIN) || $lead > $::env(ECO_MACRO_LEAD_MAX) ? 1 : [continue]}}]] \
    $::env(ECO_MACRO_LEAD_MIN) $::env(ECO_MACRO_LEAD_MAX)]
}
report_checks -path_delay min -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/5_3_eco_hold_after.rpt
report_checks -path_delay max -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/5_3_eco_setup_after.rpt
close $::report
