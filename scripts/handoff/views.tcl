source $::env(FLOW_DIR)/scripts/setup.tcl

# One corner a session: with several loaded, every view would get the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
read_libraries $corner
read_db $out/final.odb

# The views leave out the port drivers, which write_timing_model would count into every arc.
set ::views_without_drivers 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $out/final.spef

set views $::env(VIEW_DIR)
file mkdir $views
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
