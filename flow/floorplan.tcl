# Chapala-MDP floorplan
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

# Swap flops for scan flops
scan_swap_flops

# Read the constraints again
# The swap replaced the synchronizer flops that the reset exceptions end on, which left those exceptions open-ended.
unset_path_exceptions -from [get_ports {rst_core_n rst_mac_n rst_fab_n}]
read_sdc $::env(FLOW_SDC_FILE)

# Reserve a third of the M7 tracks for the chip's bypass bus
# The bus takes bands of tracks evenly spread over the block, so that no region loses all of its M7.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set tracks [[$block findTrackGrid $layer] getGridX]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set die [$block getDieArea]
set die_lx [$die xMin]
set die_ly [$die yMin]
set die_ux [$die xMax]
set die_uy [$die yMax]
set share [expr {int(ceil([llength $tracks] / 3.0))}]
set reserved 0
for {set first 0} {$reserved < $share} {incr first $::env(BYPASS_PERIOD_TRACKS)} {
  set last [expr {$first + min($::env(BYPASS_BAND_TRACKS), $share - $reserved) - 1}]
  set band_lx [expr {max($die_lx, [lindex $tracks $first] - $pitch / 2)}]
  set band_ux [expr {min($die_ux, [lindex $tracks $last] + $pitch / 2)}]
  odb::dbObstruction_create $block $layer $band_lx $die_ly $band_ux $die_uy
  incr reserved [expr {$last - $first + 1}]
}
puts [format "Bypass bus: %d of %d M7 tracks reserved (%.1f%%)" $reserved [llength $tracks] \
  [expr {100.0 * $reserved / [llength $tracks]}]]
