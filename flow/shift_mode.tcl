# Shift mode in the project's own timing sessions
# OpenSTA passes no clock through a clock gate whose test enable is held at 1, which would leave the registers
# behind it unclocked although sign-off times them. The scan controls are therefore held on the pins of their
# loads other than the gates' test enables: scan_en on the scan flops' SE pins, and scan_mode on every load
# behind its port buffer and the buffers that repair adds, the division gates apart.
proc hold_shift_controls {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]
  set loads {}
  set port_net [get_nets -quiet scan_mode]
  if {$port_net eq ""} {
    error "Shift: no net scan_mode on the port"
  }
  set pending [list $port_net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set ref [get_property $cell ref_name]
      if {[regexp {^(BUF|HB)} $ref]} {
        lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {![string match ICG* $ref]} {
        lappend loads $pin
      }
    }
  }
  if {![llength $loads]} {
    error "Shift: scan_mode reaches no load but clock gates"
  }
  set_case_analysis 1 $loads
  puts "Shift: scan_en held on the scan flops, scan_mode on [llength $loads] pins"
}
