# Deliberately bad: a spine pin is put on M7, above the slice's top routing layer.
read_db $::env(CASE_IN)
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name {inj_flit[0]} -layer M7 -location [list 80.0 [expr {[$die yMax] / 1000.0}]] -pin_size {0.032 0.240} -force_to_die_boundary
write_db $::env(CASE_OUT)
