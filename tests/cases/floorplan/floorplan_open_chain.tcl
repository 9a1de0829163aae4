# expect: scan chains
# One scan flop's scan input cut loose from its chain
read_db $::env(PLACED)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    [$inst findITerm SI] disconnect
    break
  }
}
write_db $::env(BAD)
