source $::env(FLOW_DIR)/scripts/setup.tcl
load_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# TOP GRID
# Rails and M5 straps in the bands, the spine and the channels, and M8 and M9 straps over the whole
# block. The top has no M6 straps of its own: cut by the slices into short pieces, pdngen could not
# connect them (PDN-0179), so the M5 straps reach M8 through via stacks.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# The slices' M6 supply straps are reached from the M9 straps that cross them.
define_pdn_grid -name slices -macro -cells ni_slice -voltage_domains Core -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
