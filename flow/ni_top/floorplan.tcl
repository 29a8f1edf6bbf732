source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/util.tcl
read_libraries
read_verilog $out/synth.v
link_design ni_top
read_constraints

# OUTLINE
# Two columns of four slices with the spine between them. Every offset is a multiple of 0.432 um in x
# and 2.16 um in y, so that each slice's pins and rows fall on the top's tracks and rows, mirrored too.
set slice_width  $::env(SLICE_WIDTH)
set slice_height $::env(SLICE_HEIGHT)
set margin  1.08
set strip   3.24                         ;# west and east port buffers
set spine   11.664                       ;# under the 12 um limit for every gap
set channel 10.8                         ;# between slice rows
set south   9.72                         ;# ring node, reset synchronizers, scan ports
set north   31.32                        ;# router port registers, eject staging and steering
set west_x  [expr {$margin + $strip}]
set east_x  [expr {$west_x + $slice_width + $spine}]
set width   [expr {$east_x + $slice_width + $strip + $margin}]
set bottom  [expr {$margin + $south}]
set height  [expr {$bottom + 4 * $slice_height + 3 * $channel + $north + $margin}]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# SLICES
# Slices 0 to 3 stand on the west from north to south, R0, and 4 to 7 on the east, mirrored, so that
# every slice has its core ports on the block edge and its spine ports on the spine.
for {set row 0} {$row < 4} {incr row} {
  set y [expr {$bottom + (3 - $row) * ($slice_height + $channel)}]
  place_macro -macro_name u_slice$row -location [list $west_x $y] -orientation R0
  place_macro -macro_name u_slice[expr {$row + 4}] -location [list $east_x $y] -orientation MY
}
foreach inst [instances_of ni_slice] { $inst setPlacementStatus FIRM }

# PINS
# Each core port faces its slice pin at the same height. Router ports on the north edge, with clk at the
# centre. Ring, reset and scan ports on the south.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
for {set slice 0} {$slice < 8} {incr slice} {
  set inst [$block findInst u_slice$slice]
  set side [expr {$slice < 4 ? "west" : "east"}]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^(mrd_|mwr_|dsc_|irq)} $name]} continue
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    place_side [list core${slice}_$name] $side M4 $y $y
  }

  # Address bits 3:0 have no slice pin, since the top ties them low. They stand in the free 2 um at
  # the north end of the slice's edge.
  set tied {}
  foreach pattern [list core${slice}_mrd_req_addr* core${slice}_mwr_addr*] {
    foreach name [ports_in_order $pattern] {
      if {![llength [[$block findBTerm $name] getBPins]]} { lappend tied $name }
    }
  }
  set top [expr {[[$inst getBBox] yMax] / double($dbu)}]
  place_side $tied $side M4 [expr {$top - 0.5}] [expr {$top - 0.5 - 0.192 * ([llength $tied] - 1)}]
}
# The inject pins spread over the west column and the eject pins over the east column, each pin
# above the register that drives or takes it, so that neither flit bus turns at the spine's north end.
set centre [expr {$width / 2.0}]
set router {}
foreach pattern {rt_inj_valid rt_inj_vc rt_inj_credit* rt_inj_flit*} { lappend router {*}[ports_in_order $pattern] }
place_side $router north M5 [expr {$west_x + 2.0}] [expr {$west_x + $slice_width - 2.0}]
place_side clk north M5 $centre $centre
set router {}
foreach pattern {rt_ej_valid rt_ej_vc rt_ej_credit* rt_ej_flit*} { lappend router {*}[ports_in_order $pattern] }
place_side $router north M5 [expr {$east_x + 2.0}] [expr {$east_x + $slice_width - 2.0}]
set south_pins {}
foreach pattern {ring_clk ring_rst_n ring_in_* ring_out_* rst_n scan_en test_mode scan_in* scan_out*} {
  lappend south_pins {*}[ports_in_order $pattern]
}
place_side $south_pins south M5 [expr {$centre - 60.0}] [expr {$centre + 60.0}]

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.54 -halo_width_y 0.27

save_stage floorplan
