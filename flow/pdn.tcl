# Chapala-MDP power grid
source $::env(FLOW_DIR)/setup.tcl

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

lassign [die_box] die_lx die_ly die_ux die_uy
lassign [core_box] core_lx core_ly core_ux core_uy

# Core grid: rails, then straps up to the M9 mesh
# The M7 straps stand in the tracks that the bypass bus leaves free, one pair in each period of its bands,
# and a VDD strap of M9 runs under the first column of bumps.
set m7_pitch [expr {$::env(BYPASS_PERIOD_TRACKS) * 0.064}]
set m7_free_start [expr {$die_lx + $::env(BYPASS_BAND_TRACKS) * 0.064}]
set m7_offset [expr {fmod($m7_free_start + 3.2 - 0.272 - $core_lx + $m7_pitch, $m7_pitch)}]
set first_bump [lindex [bump_sites] 0]
set m9_offset [expr {fmod([lindex $first_bump 1] - 0.8 - $core_lx + 100.0, 10.0)}]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 5.856 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Spread the V6 and V8 cuts to the deck's spacing, which pdngen's default arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid: M4 pins to the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -halo {1.08 1.08 1.08 1.08} \
  -cells {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram_256x128 fakeregfile_64x64}
add_pdn_connect -grid macros -layers {M4 M5}

