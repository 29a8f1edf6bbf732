# Deliberately bad: 6,000 large buffers are added, which takes utilization past the outline's target.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
for {set i 0} {$i < 6000} {incr i} {
  odb::dbInst_create $block $master overfull_$i
}
write_db $::env(CASE_OUT)
