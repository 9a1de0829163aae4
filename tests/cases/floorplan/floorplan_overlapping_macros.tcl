# expect: legal const1
# Scale constant macro 1 moved onto macro 0
read_db $::env(PLACED)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    lappend constants $inst
  }
}
lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $constants] first second
set x [[$first getBBox] xMin]
set y [[$first getBBox] yMin]
$second setPlacementStatus PLACED
$second setLocation [expr {$x + 4000}] $y
$second setPlacementStatus LOCKED
write_db $::env(BAD)
