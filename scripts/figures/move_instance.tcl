read_db $::env(MOVE_IN)
set block [ord::get_db_block]
set inst [$block findInst $::env(MOVE_INSTANCE)]
if {$inst eq "NULL"} {
  puts "no instance $::env(MOVE_INSTANCE)"
  exit 1
}
lassign [$inst getLocation] x y
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
set step [expr {round($::env(MOVE_X_UM) * [$block getDbUnitsPerMicron])}]
$inst setLocation [expr {$x + $step}] $y
$inst setPlacementStatus $status
write_db $::env(MOVE_OUT)
