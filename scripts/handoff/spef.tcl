source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $out/final.odb

# The kit has one set of extraction rules, so every corner's file carries the same parasitics.
set corner $::env(SPEF_CORNER)
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
