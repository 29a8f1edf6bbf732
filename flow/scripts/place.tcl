source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
load_stage global
free_test_inputs
keep_out_cells
set_routing_layers -signal M2-$::env(SIGNAL_LAYER) -clock M2-$::env(SIGNAL_LAYER)
set_global_routing_layer_adjustment M2-$::env(SIGNAL_LAYER) 0.25

# SCAN CHAINS
foreach line [stitch_scan_chains] { puts $line }

# REPAIR AND LEGALIZATION
# The reset and scan enable each reach every flop, and the reset also every clock-gate enable, whose
# check comes a gated subtree early. A fanout limit makes repair build balanced trees for them.
set_max_fanout 24 [current_design]

# The slice's Liberty gives its input pins no slew limit, so at the top a broadcast to four slices
# kept a 2.8 ns slew at the far pins. MAX_SLEW_PS bounds it for repair.
if {[info exists ::env(MAX_SLEW_PS)]} { set_max_transition $::env(MAX_SLEW_PS) [current_design] }
if {[info exists ::env(REPEATERS)]} { source $::env(REPEATERS) }

# At the top the long nets can only cross the slices on M6 and M7, so placement estimates them
# there (PLACE_WIRE_LAYERS). The platform's average of M2 to M7 put a slew buffer every 50 um on
# the eject buses, all in the spine (run top-t7). Repair at global route uses the real layers.
if {[info exists ::env(PLACE_WIRE_LAYERS)]} { set_wire_rc -signal -layers $::env(PLACE_WIRE_LAYERS) }
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
legalize
if {$::env(REPAIR_TIMING)} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0 -skip_last_gasp
  legalize
}
check_placement -verbose
global_connect

save_stage placed
