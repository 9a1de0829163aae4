# Shift mode in the project's own timing sessions
# OpenSTA passes no clock through a clock gate whose test enable is held at 1, and the shift constraints take
# their ports' reference register from the registers that the clock reaches as they are read. The gates' own
# test-enable pins are therefore held at 0 ahead of the constraints, with their enables free, so that every
# register is clocked and the reference registers are those that sign-off takes (run route9: the ECO round's
# child session had read shift hold at SS 2.4 ps above sign-off from a reference among ungated registers only).
proc hold_gate_test_enables {} {
  suppress_message STA 1521
  set pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
  if {![llength $pins]} {
    error "Shift: no clock gate test enables"
  }
  set_case_analysis 0 $pins
  puts "Shift: [llength $pins] clock gate test enables held at 0"
}
