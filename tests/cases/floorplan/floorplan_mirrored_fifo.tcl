# expect: orientation fifo0
# FIFO macro 0 turned to face west, away from the egress register
read_db $::env(PLACED)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [string match {*\\\[0\\\].u_fifo_ram*} [$inst getName]]} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
  }
}
write_db $::env(BAD)
