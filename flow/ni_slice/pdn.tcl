source $::env(FLOW_DIR)/scripts/setup.tcl
load_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CELL GRID
# Rails on M1 and M2, M5 straps across the rows and over the macros, and M6 straps that are also the
# slice's supply pins, for the top to reach from above.
define_pdn_grid -name core -voltage_domains Core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 2.16
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The macros' supply pins are M4 bars across their width, which the M5 straps cross.
define_pdn_grid -name macros -macro -cells {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64} \
  -halo {1.08 1.08 1.08 1.08} -voltage_domains Core
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# TOP ROUTING OVER THE SLICE
# The obstruction comes after the grid, so that the straps stand under it too.
# The slice routes M6 only over its west part, where the core ports and macro pins crowd M2 and M4.
# The rest of M6 carries only the supply straps, so the top can cross the slice there on M6 and M7.
set layer [[ord::get_db_tech] findLayer [lindex $::env(TOP_ACCESS) 0]]
set west_part [expr {round([lindex $::env(TOP_ACCESS) 1] * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [[ord::get_db_block] getDieArea]
odb::dbObstruction_create [ord::get_db_block] $layer $west_part [$die yMin] [$die xMax] [$die yMax]

save_stage pdn
