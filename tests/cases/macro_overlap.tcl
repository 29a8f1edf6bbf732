# Deliberately bad: the channel table is moved onto the send queue, and the completion queue half out
# of the core.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set queue [$block findInst u_send.u_queue.u_sram.u_macro]
set table [$block findInst u_rx.u_admit.u_channel_table.u_macro]
$table setPlacementStatus PLACED
$table setLocation {*}[$queue getLocation]
set completion [$block findInst u_completion.u_sram.u_macro]
$completion setPlacementStatus PLACED
$completion setLocation [expr {[[$block getCoreArea] xMax] - 4000}] [lindex [$completion getLocation] 1]
write_db $::env(CASE_OUT)
