source $::env(FLOW_DIR)/scripts/setup.tcl

# ROUTED ECO WITH NEW CELLS
# What the threshold-voltage swaps of the eco stage cannot mend needs new cells: a clock leaf whose
# far registers break the 60 ps clock slew limit at TT although its driver is already SLVT (run
# slice-r9: 61.9 ps at two registers of one FIFO entry, at the end of a 9-sink leaf that the router
# laid as a chain about 60 um long from a driver 20 um away). Each edit below adds cells beside the
# pins that fail, legalizes them with every other cell locked, and reroutes only the nets whose
# pins changed; every other wire stays as routed. With nothing to mend the stage copies its input.
#
# Splitting a clock leaf: the failing registers, and the leaf's registers within ECO_SPLIT_NEAR_UM
# of them, move to a copy of the leaf's driver placed at their centre and fed from the driver's own
# input net. The moved registers keep the number of stages above them, so the tree's balance holds
# to within the wire of the feed.

set ::clock_tree_built 1
load_stage eco
free_test_inputs
keep_out_cells
set_propagated_clock [all_clocks]
flow_routing_layers
set block [ord::get_db_block]
set reports $out/reports

# The eco stage changed only cell flavours, so the routed database's SPEF still describes every wire.
foreach corner {ss tt ff} { read_spef -corner $corner $out/eco_before.spef }
read_constraints
set_propagated_clock [all_clocks]
free_test_inputs

set split_limit [expr {[info exists ::env(ECO_SPLIT_CLOCK_PS)] ? $::env(ECO_SPLIT_CLOCK_PS) : 58.0}]
set split_near  [expr {[info exists ::env(ECO_SPLIT_NEAR_UM)] ? $::env(ECO_SPLIT_NEAR_UM) : 5.0}]
set eco_log [open $reports/eco_route_edits.txt w]

proc tt_slew_ps {pin} {
  set vertex [lindex [$pin vertices] 0]
  set scene [list [sta::find_scene tt]]
  return [expr {max([sta::Vertex_slew_scenes_string $vertex rise $scene max 0 2], \
                    [sta::Vertex_slew_scenes_string $vertex fall $scene max 0 2])}]
}

proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Register clock pins over the limit at TT, grouped by their leaf net.
proc clock_pins_over {limit} {
  report_checks -path_delay max -format end -group_path_count 1 > /dev/null
  set by_net {}
  foreach pin [all_registers -clock_pins] {
    set slew [tt_slew_ps $pin]
    if {$slew <= $limit} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict lappend by_net [$net getName] [list [sta::sta_to_db_pin $pin] $slew]
  }
  return $by_net
}

# Global routing follows the netlist edits from here on, so that it routes the changed nets again.
global_route -start_incremental

set touched {}
set added 0
set over [clock_pins_over $split_limit]
puts "ECO route: [dict size $over] clock leaf nets with register pins over $split_limit ps at TT"
foreach net_name [dict keys $over] {
  set leaf [$block findNet $net_name]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    puts $eco_log "clock leaf $net_name: no buffer drives it, left as it is"
    continue
  }
  set driver_inst [$driver getInst]
  set feed [[$driver_inst findITerm A] getNet]

  # The failing registers and their near neighbours on the same leaf.
  set failing {}
  foreach entry [dict get $over $net_name] { lappend failing [lindex $entry 0] }
  set moved $failing
  foreach iterm [$leaf getITerms] {
    if {$iterm in $moved || $iterm eq $driver} continue
    if {![[$iterm getInst] isCore] || ![regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} continue
    lassign [iterm_xy $iterm] x y
    foreach f $failing {
      lassign [iterm_xy $f] fx fy
      if {abs($x - $fx) + abs($y - $fy) <= $split_near * 1000} { lappend moved $iterm; break }
    }
  }
  set sx 0; set sy 0
  foreach iterm $moved { lassign [iterm_xy $iterm] x y; incr sx $x; incr sy $y }
  set cx [expr {$sx / [llength $moved]}]
  set cy [expr {$sy / [llength $moved]}]

  incr added
  set name "clkbuf_split_$added"
  set copy [odb::dbInst_create $block [$driver_inst getMaster] $name]
  set copy_net [odb::dbNet_create $block "clknet_split_$added"]
  $copy_net setSigType [$leaf getSigType]
  [$copy findITerm A] connect $feed
  [$copy findITerm Y] connect $copy_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setOrient R0
  $copy setLocation [expr {$cx - [[$driver_inst getMaster] getWidth] / 2}] $cy
  $copy setPlacementStatus PLACED
  foreach n [list $leaf $feed $copy_net] { dict set touched [$n getName] $n }
  set names {}
  foreach iterm $moved { lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  set worst 0.0
  foreach entry [dict get $over $net_name] { set worst [expr {max($worst, [lindex $entry 1])}] }
  puts $eco_log [format "clock leaf %s (worst %.1f ps at TT): %s (%s) at (%.2f, %.2f) fed from %s takes %s" \
    $net_name $worst $name [[$driver_inst getMaster] getName] [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] \
    [$feed getName] [join $names " "]]
}

if {![dict size $touched]} {
  puts "ECO route: nothing to mend"
  puts $eco_log "# nothing to mend"
  close $eco_log
  save_stage eco_route
  exit
}

# LEGALIZE the new cells only.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match clkbuf_split_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst [$block getInsts] {
  if {[string match clkbuf_split_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $eco_log [format "placed %s at (%.2f, %.2f)" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}

# REROUTE the touched nets: their wires go, global routes are made for them alone, and only they keep
# guides, so that the detailed router assigns tracks to these nets and leaves the rest as routed.
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/eco_route_congestion.rpt
global_connect
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]]} { $net clearGuides }
}
puts "ECO route: $added cells added, [dict size $touched] nets rerouted"
puts $eco_log "# $added cells added, [dict size $touched] nets rerouted: [join [dict keys $touched] { }]"
close $eco_log
detailed_route -droute_end_iter $::env(DR_END_ITER) \
  -output_drc $reports/eco_route_drc.rpt -output_maze $out/eco_route_maze.log -verbose 1
check_placement -verbose

save_stage eco_route
