# expect: supply-pins
# One standard cell's VDD pin taken off the supply net
read_db $::env(PLACED)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
write_db $::env(BAD)
