# expect: pin sides
# ingress_valid moved from the west edge to the south edge
read_db $::env(PLACED)
place_pin -pin_name ingress_valid -layer M5 -location [list [expr {0.012 + 0.048 * 40}] 0] -pin_size {0.024 0.24} \
  -force_to_die_boundary
write_db $::env(BAD)
