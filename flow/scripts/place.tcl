source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
load_stage global
free_test_inputs
keep_out_cells
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25

# SCAN CHAINS
foreach line [stitch_scan_chains] { puts $line }

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
detailed_placement
if {$::env(REPAIR_TIMING)} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0 -skip_last_gasp
  detailed_placement
}
check_placement -verbose
global_connect

save_stage placed
