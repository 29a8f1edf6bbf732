source $::env(FLOW_DIR)/scripts/setup.tcl

# NETLIST OF A STAGE
# The stage's database as a Verilog netlist without supply pins, for flat timing
# (flow/scripts/flat_slack.tcl). NETLIST_STAGE names the database.
set stage $::env(NETLIST_STAGE)
read_libraries
read_db $out/$stage.odb
write_verilog $out/$stage.v.tmp
file rename -force $out/$stage.v.tmp $out/$stage.v
