# Deliberately bad: a flop is moved into the keep-out in front of the completion queue's pins.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set macro [$block findInst u_completion.u_sram.u_macro]
set box [$macro getBBox]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMin] - 3000}] [expr {[$box yMin] + 5400}]
    break
  }
}
write_db $::env(CASE_OUT)
