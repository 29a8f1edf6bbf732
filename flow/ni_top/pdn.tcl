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
set m8_width 2.0
set m8_spacing 0.4
set m8_pair [expr {2 * $m8_width + $m8_spacing}]
set m8_pitch [expr {$row_pitch / 7.0}]
set m8_offset [expr {fmod($first_channel - $core_bottom - $m8_pair / 2.0, $m8_pitch)}]
set north_offset [expr {$north_middle - $core_bottom - $m8_pair / 2.0}]
puts [format "M8 pairs every %.3f um from %.3f um, north band pair at %.3f um" $m8_pitch \
  [expr {$core_bottom + $m8_offset + $m8_pair / 2.0}] $north_middle]

# M9 pairs of 2.0 um straps every 7.2 um, so that each 16 um bump pad has at least two straps of
# its rail under it. With pairs of 1.6 um every 21.6 um and one source point a bump, sign-off read
# 6.51% on VDD and 5.85% on VSS (run top-r9). OpenROAD's drop analysis of run top-r8's placement,
# fed at points every 4 um on the straps under each pad and with M8 over the slices, read 2.67% and
# 2.74% with pairs of 1.6 um every 10.8 um, 2.41% and 2.61% with 2.0 um straps (M8 pairs too), and
# 1.91% and 1.97% with 2.0 um straps every 7.2 um. Print the bump sources again
# (scripts/bump_sources.tcl) after a change here.
set die [$block getDieArea]
set spine_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set m9_pitch 7.2
# The pairs are set half a pitch off the spine's middle: centred on it, the easternmost VDD strap
# left a channel on M8 by the core's east edge that pdngen could not repair (PDN-0179).
set m9_offset [expr {fmod($spine_middle - [$core xMin] / double($dbu) - $m8_pair / 2.0 + 3.6, 2 * $m9_pitch)}]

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
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.4 -pitch $m9_pitch -offset $m9_offset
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

# M8 OVER THE SLICES
# The top grid cuts M7 and M8 over the slices, so M9 alone joined the slice columns to the bumps. One
# M8 strap runs in each gap between the slice's M6 pin pairs, VDD and VSS in turn, and ties every M9
# strap to its neighbours. It keeps 1 um from the stacks on the pins: with 0.42 um, pdngen dropped
# every stack of the slices. pdngen measures an instance grid's offset from the slice's lower edge to
# the centre of the first strap.
set pins {}
foreach net {VDD VSS} {
  foreach mpin [[[[lindex [instances_of ni_slice] 0] getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} { lappend pins [list [$box yMin] [$box yMax]] }
    }
  }
}
set pins [lsort -integer -index 0 $pins]
set gap_low 0
set gap_high 0
foreach lower [lrange $pins 0 end-1] upper [lrange $pins 1 end] {
  if {[lindex $upper 0] - [lindex $lower 1] > [expr {3.0 * $dbu}]} {
    set gap_low [lindex $lower 1]
    set gap_high [lindex $upper 0]
    break
  }
}
if {$gap_high == 0} { error "no gap of 3 um between the slice's M6 supply pins" }
set pin_pitch [expr {([lindex $pins 2 0] - [lindex $pins 0 0]) / double($dbu)}]
set gap_width 1.6
set gap_middle [expr {($gap_low + $gap_high) / 2.0 / $dbu}]
puts [format "M8 over the slices every %.2f um, the first centred %.3f um above the slice edge" $pin_pitch $gap_middle]
add_pdn_stripe -grid slices -layer M8 -width $gap_width -spacing [expr {$pin_pitch - $gap_width}] \
  -pitch [expr {2 * $pin_pitch}] -offset $gap_middle -starts_with POWER
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch 0.114

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
