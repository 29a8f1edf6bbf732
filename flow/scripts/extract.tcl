source $::env(FLOW_DIR)/scripts/setup.tcl

# PARASITICS OF THE ROUTED DATABASE
# Extraction rewrites the wires that it reads (the router's patches and via encodings are lost), so it
# runs in a session of its own that writes only the SPEF. A database saved after extraction failed the
# sign-off routing check with Min_Area and Corner_Spacing markers the router had not left (run top-t8).
# EXTRACT_STAGE and EXTRACT_SPEF name the database and the SPEF (the routed database by default).
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "routed"}]
set spef  [expr {[info exists ::env(EXTRACT_SPEF)] ? $::env(EXTRACT_SPEF) : "eco_before"}]
set ::clock_tree_built 1
load_stage $stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$spef.spef
