source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/util.tcl
read_libraries
read_verilog $out/synth.v
link_design ni_slice
read_constraints

# OUTLINE
# Width and height follow the area derivation in runs/slice_outline.rst. Both are multiples of
# 2.16 um, the common step of the row height and the M4 track pitch.
set width  $::env(SLICE_WIDTH)
set height $::env(SLICE_HEIGHT)
set margin 1.08
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# MACRO ROLES
set reassembly [instances_of fakeregfile_128x64]
set channel_table [instances_of fakeram_256x64]
set queues [instances_of fakeregfile_64x64]
set send_queue {}
set completion_queue {}
foreach inst $queues {
  if {[string match $::env(SEND_QUEUE_MATCH) [$inst getName]]} { lappend send_queue $inst } else { lappend completion_queue $inst }
}
if {[llength $reassembly] != 2 || [llength $channel_table] != 1 || [llength $send_queue] != 1 || [llength $completion_queue] != 1} {
  error "slice macros not found as planned: [lmap inst [concat $reassembly $channel_table $queues] {$inst getName}]"
}

# MACRO COLUMNS
# Every macro stands R0 with its pin edge facing the core ports on the west. A 7 um strip holds the
# core port registers, then a 5 um keep-out for hold buffers lies in front of each pin edge. The
# channel between the two columns holds the keep-out of the second column and 9 um of logic.
set keep_out_depth 5.0
set first_column [snap [expr {$margin + 7.0 + $keep_out_depth}] 0.432]
set second_column [snap [expr {$first_column + 8.36 + $keep_out_depth + 9.0}] 0.432]
set bottom [snap [expr {$margin + 2.16}] 2.16]

# The reassembly pair stands nearest the write port at the south end of the west edge, with the
# completion queue above it. The send queue sits beside the read and descriptor ports further north,
# and the channel table at the south of the second column.
set placements [list \
  [lindex $reassembly 0] $first_column $bottom \
  [lindex $reassembly 1] $first_column [snap [expr {$bottom + 33.6}] 2.16 $bottom] \
  $completion_queue      $first_column [snap [expr {$bottom + 2 * 33.6 + 2.16}] 2.16 $bottom] \
  $channel_table         $second_column $bottom \
  $send_queue            $second_column [snap [expr {$height - $margin - 2.16 - 28.0}] 2.16 $bottom]]
foreach {inst x y} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
}

# PINS
# Core ports on the west edge from north to south: read, descriptors, interrupt, then the write port
# beside the reassembly pair. Spine ports on the east edge, with the clock pin at its middle. Scan
# and test ports on the south edge.
set west {}
foreach pattern {mrd_req_valid mrd_req_ready mrd_req_addr* mrd_rsp_valid mrd_rsp_ready mrd_rsp_data*
                 dsc_post_valid dsc_post_ready dsc_post_data* dsc_cpl_valid dsc_cpl_ready dsc_cpl_data* irq
                 mwr_valid mwr_ready mwr_addr* mwr_strb* mwr_data*} {
  lappend west {*}[ports_in_order $pattern]
}
set east_north {}
foreach pattern {inj_push* inj_pop inj_pop_vc inj_flit* reg_req_* reg_rsp_*} {
  lappend east_north {*}[ports_in_order $pattern]
}
set east_south {}
foreach pattern {ej_valid ej_vc ej_credit* ej_flit* rst_n seq_clear node_id* core_id*} {
  lappend east_south {*}[ports_in_order $pattern]
}
set south {}
foreach pattern {scan_en test_mode scan_in* scan_out*} {
  lappend south {*}[ports_in_order $pattern]
}
set middle [expr {$height / 2.0}]
place_side $west west M4 [expr {$height - 3.0}] 3.0
place_side $east_north east M4 [expr {$height - 3.0}] [expr {$middle + 1.0}]
place_side clk east M4 $middle $middle
place_side $east_south east M4 [expr {$middle - 1.0}] 3.0
place_side $south south M5 [expr {$width / 2.0 - 2.0}] [expr {$width / 2.0 + 2.0}]

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08

# KEEP-OUTS
# The first 1.2 um in front of each pin edge are the rowless halo and the row's end cap. A blockage
# covers the rest of the 5 um, and the rows run on under it for the hold buffers that come later.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach {inst x y} $placements {
  set box [$inst getBBox]
  set edge [expr {[$box xMin] / double($dbu)}]
  keep_out [expr {$edge - $keep_out_depth}] [expr {[$box yMin] / double($dbu)}] \
           [expr {$edge - 1.08 - 0.108}] [expr {[$box yMax] / double($dbu)}]
}

save_stage floorplan
