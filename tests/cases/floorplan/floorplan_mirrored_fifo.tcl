# expect: orientation fifo0
# FIFO macro 0 turned to face west, away from the egress register
read_db $::env(PLACED)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [string match {*fifo\\\[0\\\]*} [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus LOCKED
  }
}
write_db $::env(BAD)
