# Chapala-MDP pins
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
lassign [core_box] core_lx core_ly core_ux core_uy
set ::pin_order [open $::env(REPORTS_DIR)/pin_order.txt w]

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Spread pins over a stretch of one edge, in order, on whole tracks
proc place_edge {side layer names from to} {
  set block [ord::get_db_block]
  lassign [die_box] die_lx die_ly die_ux die_uy
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [lmap track [expr {$side in {west east} ? [$grid getGridY] : [$grid getGridX]}] {microns $track}]
  set usable {}
  foreach track $tracks {
    if {$track >= $from && $track <= $to} {
      lappend usable $track
    }
  }
  set step [expr {[llength $usable] / [llength $names]}]
  if {$step < 2} {
    error "Pins: [llength $names] pins do not fit on the $side edge between $from and $to"
  }
  set first [expr {([llength $usable] - $step * ([llength $names] - 1)) / 2}]
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "Pins: no port $name"
    }
    set track [lindex $usable $first]
    switch $side {
      west { set location [list $die_lx $track]; set size {0.24 0.024} }
      east { set location [list $die_ux $track]; set size {0.24 0.024} }
      south { set location [list $track $die_ly]; set size {0.024 0.24} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    puts $::pin_order "$side $layer $name [format {%.3f %.3f} {*}$location]"
    incr first $step
  }
}

# Ingress on the west edge, below the north macro row
# The handshake and framing pins sit between the two halves of the data, beside the skid buffer's control.
set north_row [expr {[microns [[[ord::get_db] findMaster fakeram7_256x32] getHeight]] + 4.0}]
set ingress [concat [bus ingress_data 512] [list ingress_valid ingress_ready ingress_start ingress_end] \
  [bus ingress_bytes 7] [bus ingress_venue 3]]
set ingress [concat [lrange $ingress 0 255] [lrange $ingress 512 end] [lrange $ingress 256 511]]
place_edge west M4 $ingress [expr {$core_ly + 1.0}] [expr {$core_uy - $north_row}]

# Egress on the east edge, grouped by FIFO macro
# Macro k holds bits 32k to 32k+31 of both records of a beat, so its 64 pins sit together, macros 0 to 3 (the
# lower FIFO row) in the south half and 4 to 7 in the north half.
set egress {}
for {set macro 0} {$macro < 8} {incr macro} {
  if {$macro == 4} {
    lappend egress egress_valid egress_ready {*}[bus egress_count 2]
  }
  lappend egress {*}[lrange [bus egress_data 512] [expr {32 * $macro}] [expr {32 * $macro + 31}]]
  lappend egress {*}[lrange [bus egress_data 512] [expr {256 + 32 * $macro}] [expr {256 + 32 * $macro + 31}]]
}
place_edge east M4 $egress [expr {$core_ly + 1.0}] [expr {$core_uy - 1.0}]

# Host, clock entry and test on the south edge
# clk_core enters at the middle of the edge, so that the tree starts from the centre of the block.
set width [expr {$core_ux - $core_lx}]
set host [concat [list ahb_hsel ahb_hwrite] [bus ahb_htrans 2] [bus ahb_hsize 3] [bus ahb_haddr 16] \
  [bus ahb_hwdata 32] [list ahb_hready ahb_hreadyout ahb_hresp] [bus ahb_hrdata 32]]
place_edge south M5 $host [expr {$core_lx + 0.10 * $width}] [expr {$core_lx + 0.46 * $width}]
set entry [list rst_core_n rst_mac_n div_sync clk_core rst_fab_n]
place_edge south M5 $entry [expr {$core_lx + 0.48 * $width}] [expr {$core_lx + 0.52 * $width}]
set test [list scan_clk scan_mode scan_en]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend test "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge south M5 $test [expr {$core_lx + 0.54 * $width}] [expr {$core_lx + 0.90 * $width}]

close $::pin_order

# Check that every signal port has its place
foreach term [$block getBTerms] {
  if {[$term getSigType] eq "SIGNAL" && [$term getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED}} {
    error "Pins: no place for [$term getName]"
  }
}
