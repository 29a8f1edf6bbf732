# Deliberately bad: one reassembly macro is mirrored, so its pins face the spine.
read_db $::env(CASE_IN)
set macro [[ord::get_db_block] findInst u_rx.u_drain.u_slots_low.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient MY
write_db $::env(CASE_OUT)
