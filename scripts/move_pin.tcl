# Moves one pin of a database by 0.48 um along the x axis, as a bad input for the pin order check.
read_db $::env(IN)
set block [ord::get_db_block]
set bterm [$block findBTerm $::env(PIN)]
if {$bterm eq "NULL"} { error "no pin $::env(PIN)" }
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {round(0.48 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set corners [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer {*}$corners
$pin setPlacementStatus PLACED
write_db $::env(OUT)
