source $::env(FLOW_DIR)/scripts/setup.tcl

# NETLIST OF A STAGE
# The stage's database as a Verilog netlist without supply pins, for flat timing
# (flow/scripts/flat_slack.tcl), written as STAGE_timing.v. NETLIST_STAGE names the database.
set stage $::env(NETLIST_STAGE)
read_libraries
read_db $out/$stage.odb
# Taps and other cells without a timing view stay out, as in sign-off's netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/${stage}_timing.v.tmp
file rename -force $out/${stage}_timing.v.tmp $out/${stage}_timing.v
