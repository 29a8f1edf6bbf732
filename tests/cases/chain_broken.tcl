# Deliberately bad: one link of a scan chain is cut.
read_db $::env(CASE_IN)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    [$inst findITerm SI] disconnect
    break
  }
}
write_db $::env(CASE_OUT)
