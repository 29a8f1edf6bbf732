source $::env(FLOW_DIR)/scripts/setup.tcl
read_libraries
read_db $out/final.odb
read_spef $out/final.spef

# Port budgets count from the mean clock arrival at the registers, so the tree is taken as built and
# its parasitics are read at all three corners before the mode's files.
set ::clock_tree_built 1
foreach file $::env(SDC_MODE_FILES) { read_sdc $file }
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_FILE)
