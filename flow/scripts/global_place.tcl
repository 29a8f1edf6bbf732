source $::env(FLOW_DIR)/scripts/setup.tcl
load_stage scan
keep_out_cells

# ROUTING LAYERS
set_routing_layers -signal M2-$::env(SIGNAL_LAYER) -clock M2-$::env(SIGNAL_LAYER)
set_global_routing_layer_adjustment M2-$::env(SIGNAL_LAYER) 0.25

# SYNTHESIS BUFFERS
# ABC's buffer trees know nothing of placement, and one of them took the reset to every clock-gate
# enable through seven stages of long wire. Repair rebuilds the trees once the cells are placed. The
# buffers at ports stay, since the scan outputs keep theirs for stitching.
set internal {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set at_port 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} { set at_port 1 }
  }
  if {!$at_port} { lappend internal [$inst getName] }
}
if {[llength $internal]} { remove_buffers {*}$internal }

# PORT BUFFERS
# Every switching port gets one buffer beside its pin.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# GLOBAL PLACEMENT
if {[info exists ::env(PLACE_REGIONS)]} { source $::env(PLACE_REGIONS) }
global_placement {*}$::env(PLACE_ARGS) -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -skip_io

# Regions only steer global placement. Legalization treats every region as a fence, which left the
# port buffers under the north pins with no legal site.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

save_stage global
