# Placed timing by clock and by register pair
# Run as: ODB=... SDC=... openroad -no_init -exit scripts/report_timing.tcl
read_db $::env(ODB)

# Read the SS views, the macros' typical ones included
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $platform/lib/NLDM/*LVT_SS*.lib* $platform/lib/NLDM/*RVT_SS*.lib* $platform/lib/NLDM/*SLVT_SS*.lib*] {
  if {![string match *DFFHQN* $lib]} {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram_256x128 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Report the worst slack of each clock
foreach clock {clk_core clk_mac clk_fab} {
  foreach path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1] {
    puts [format "WNS %s %.1f" $clock [get_property $path slack]]
  }
}
report_tns

# Group the failing endpoints by start and end register
set groups [dict create]
foreach path [find_timing_paths -sort_by_slack -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  regsub {\$.*|\[.*} [get_full_name [get_property $path startpoint]] {} start
  regsub {\$.*|\[.*} [get_full_name [get_property $path endpoint]] {} end
  set key "$start -> $end"
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 [get_property $path slack]]
  }
  lassign [dict get $groups $key] count slack
  dict set groups $key [list [expr {$count + 1}] $slack]
}
dict for {key value} $groups {
  lassign $value count slack
  puts [format "%8.1f %5d %s" $slack $count $key]
}
