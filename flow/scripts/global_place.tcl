source $::env(FLOW_DIR)/scripts/setup.tcl
load_stage scan
keep_out_cells

# ROUTING LAYERS
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25

# PORT BUFFERS
# Every switching port gets one buffer beside its pin.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# GLOBAL PLACEMENT
global_placement {*}$::env(PLACE_ARGS) -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -skip_io

save_stage global
