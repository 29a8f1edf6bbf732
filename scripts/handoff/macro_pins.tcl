source $::env(FLOW_DIR)/scripts/setup.tcl
read_libraries ss
read_db $out/final.odb

# Every signal pin of each hardened block in the database must be in the block's timing model, since
# the timer does not stop at a pin that it lacks and can crash later.
set missing {}
foreach macro $::env(MACROS) {
  set master [[ord::get_db] findMaster $macro]
  if {$master eq "NULL"} { continue }
  set cell [lindex [get_lib_cells -quiet */$macro] 0]
  if {$cell eq ""} {
    lappend missing "$macro has no timing model"
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$cell find_liberty_port [$mterm getName]] eq "NULL"} { lappend missing "$macro/[$mterm getName]" }
  }
}
if {[llength $missing]} {
  puts "MACRO PINS FAIL [llength $missing] pins of the database are not in the timing models, such as [lrange $missing 0 4]"
  exit 1
}
puts "MACRO PINS the timing models of $::env(MACROS) have every pin of the database"
