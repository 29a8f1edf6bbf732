# Signal nets of two or more pins that have no wires: after a detailed route, each is an open.
proc nets_without_wires {block} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
  }
  return $unrouted
}

# Run on its own (CHECK_WIRES_DB names a database): fails when a net has no wires.
if {[info exists ::env(CHECK_WIRES_DB)]} {
  source $::env(FLOW_DIR)/scripts/setup.tcl
  read_libraries ss
  read_db $::env(CHECK_WIRES_DB)
  set unrouted [nets_without_wires [ord::get_db_block]]
  puts "check_wires: [llength $unrouted] signal nets without wires in $::env(CHECK_WIRES_DB)"
  if {[llength $unrouted]} { error "check_wires: [lindex $unrouted 0] and [expr {[llength $unrouted] - 1}] more nets have no wires" }
}
