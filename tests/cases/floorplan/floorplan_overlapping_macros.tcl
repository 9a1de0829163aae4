# expect: legal const1
# Scale constant macro 1 moved onto macro 0
read_db $::env(PLACED)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    lappend constants $inst
  }
}
lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $constants] first second
set box [$first getBBox]
$second setPlacementStatus PLACED
$second setLocation [expr {[$box xMin] + 4000}] [$box yMin]
$second setPlacementStatus LOCKED
write_db $::env(BAD)
