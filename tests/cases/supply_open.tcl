# Deliberately bad: one flop loses its VDD connection.
read_db $::env(CASE_IN)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
write_db $::env(CASE_OUT)
