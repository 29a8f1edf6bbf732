source $::env(FLOW_DIR)/scripts/setup.tcl
read_libraries
read_db $out/placed.odb
write_def $out/placed.def
