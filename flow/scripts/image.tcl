source $::env(FLOW_DIR)/scripts/setup.tcl
read_libraries
read_db $out/$::env(IMAGE_STAGE).odb

# LAYOUT PICTURE
# Cells and macros only, without the supply grid and routing, so that the floorplan reads at a glance.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution $::env(IMAGE_RESOLUTION) $out/$::env(IMAGE_STAGE).png
