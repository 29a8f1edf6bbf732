# Deliberately bad: the interrupt pin is moved from the core edge to the spine edge.
read_db $::env(CASE_IN)
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name irq -layer M4 -location [list [expr {[$die xMax] / 1000.0}] 20.0] -pin_size {0.240 0.024} -force_to_die_boundary
write_db $::env(CASE_OUT)
