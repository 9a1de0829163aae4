# expect: orientation fifo0
# FIFO macro 0 turned to face east, away from the assembler
read_db $::env(PLACED)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [string match {*fifo\\\[0\\\]*} [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation [expr {[$box xMin] + [$box getDX]}] [$box yMin]
    $inst setPlacementStatus LOCKED
  }
}
write_db $::env(BAD)
