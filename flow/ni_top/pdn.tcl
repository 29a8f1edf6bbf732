source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/util.tcl
load_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# FLOORPLAN FIGURES
# The slices cut every top strap below M8 into the spine, the channels, the bands and the edge
# strips. M8 runs parallel to the channels and bands, so its pairs are placed from the slice rows:
# one pair over the middle of each channel at a pitch of one seventh of the row pitch, which also
# gives the spine a pair every 22.5 um, and one more pair over the middle of the north band.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set rows {}
foreach inst [instances_of ni_slice] {
  set box [$inst getBBox]
  dict set rows [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}
set row_bottoms [lsort -real [dict keys $rows]]
if {[llength $row_bottoms] != 4} { error "expected four slice rows, found [llength $row_bottoms]" }
set row_pitch [expr {[lindex $row_bottoms 1] - [lindex $row_bottoms 0]}]
set first_channel [expr {([dict get $rows [lindex $row_bottoms 0]] + [lindex $row_bottoms 1]) / 2.0}]
set slices_top [dict get $rows [lindex $row_bottoms end]]
set north_middle [expr {($slices_top + [$core yMax] / double($dbu)) / 2.0}]
set m8_width 1.6
set m8_spacing 0.4
set m8_pair [expr {2 * $m8_width + $m8_spacing}]
set m8_pitch [expr {$row_pitch / 7.0}]
set m8_offset [expr {fmod($first_channel - $core_bottom - $m8_pair / 2.0, $m8_pitch)}]
set north_offset [expr {$north_middle - $core_bottom - $m8_pair / 2.0}]
puts [format "M8 pairs every %.3f um from %.3f um, north band pair at %.3f um" $m8_pitch \
  [expr {$core_bottom + $m8_offset + $m8_pair / 2.0}] $north_middle]

# M9 pairs every 21.6 um with one pair over the middle of the spine.
set die [$block getDieArea]
set spine_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set m9_pitch 21.6
set m9_offset [expr {fmod($spine_middle - [$core xMin] / double($dbu) - $m8_pair / 2.0, $m9_pitch)}]

# TOP GRID
# Rails on M1 and M2. M5, M6 and M7 straps stand only where the slices leave room, in the spine, the
# channels, the bands and the strips, each about a tenth of its layer's tracks. They reach the M8
# pairs, and the M8 pairs the M9 straps, which carry the bump sources.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 3.24
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch 1000.0 -offset $north_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# The slices' M6 supply straps are reached from the M9 straps that cross them. The cuts of the stack
# stand 0.114 um apart, since V8 needs 57 nm between cuts (at 0.078 um the stack broke V8.S.1-2 about
# 100,000 times in sign-off's DRC of run top-t8), and at most three columns wide, so that its M7 landing
# is 0.516 um wide, under M7's limit of 0.64 um (M7.W.2; the full crossing gave 1.536 um).
# The top's straps keep 0.54 um from the slices' sides but only 0.135 um from their north and south
# edges: the first cell row beside a slice starts 0.27 um from it (the tap halo), and with 0.54 um its
# rails had no strap above them, so the row next to the slices' north edge was fed only from the spine
# and the die edge (103 mV on VDD and 171 mV on VSS at y = 631 um in run top-t8's sign-off IR).
define_pdn_grid -name slices -macro -cells ni_slice -voltage_domains Core -halo {0.54 0.135 0.54 0.135}
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch 0.114 -max_columns 3

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
