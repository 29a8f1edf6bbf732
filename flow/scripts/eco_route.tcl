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
#
# Repeating a slow net: a net whose far input pins read more than ECO_REPEAT_SLEW_PS at SS after the
# swaps (at the top, single OR gates of the merge that drive 157 um up the spine, 357.8 ps in run
# top-r10) gets a buffer halfway to its slow pin, which takes the loads beyond half the distance.
# On a clock net the buffer is a copy of the net's driver.
#
# Hold: each endpoint under ECO_HOLD_MARGIN_PS at FF gets a delay buffer in front of its pin, round by
# round, where its setup slack at SS keeps ECO_HOLD_SETUP_PS.

# Three passes, each its own stage with the parasitics extracted from the one before: ECO_PASS=route
# (clock leaves and slow nets, from the eco stage), ECO_PASS=repeat (slow nets again, from the route
# pass) and ECO_PASS=hold (from the repeat pass). The repeat pass takes the nets that the route pass
# rerouted: a split clock leaf, routed anew without the registers it lost, left far-sink clock buffers
# on its far end at up to 356.6 ps of slew at SS (run top-r12 at sign-off). Hold is judged on the wires
# as the passes before left them, since their new clock buffers move clock arrivals that no estimate of
# the changed nets gave within the few picoseconds that hold needs.
set pass $::env(ECO_PASS)
array set pass_input {route eco repeat eco_route hold eco_repeat}
array set pass_spef  {route eco_before repeat eco_route hold eco_repeat}
array set pass_output {route eco_route repeat eco_repeat hold eco_hold}
set ::clock_tree_built 1
load_stage $pass_input($pass)
free_test_inputs
keep_out_cells
set_propagated_clock [all_clocks]
flow_routing_layers
set block [ord::get_db_block]
set reports $out/reports

# The input's own SPEF: the eco stage changed only cell flavours, so the routed database's SPEF still
# describes its wires.
foreach corner {ss tt ff} { read_spef -corner $corner $out/$pass_spef($pass).spef }
read_constraints
set_propagated_clock [all_clocks]
free_test_inputs

set split_limit [expr {[info exists ::env(ECO_SPLIT_CLOCK_PS)] ? $::env(ECO_SPLIT_CLOCK_PS) : 58.0}]
set split_near  [expr {[info exists ::env(ECO_SPLIT_NEAR_UM)] ? $::env(ECO_SPLIT_NEAR_UM) : 5.0}]
set repeat_limit [expr {[info exists ::env(ECO_REPEAT_SLEW_PS)] ? $::env(ECO_REPEAT_SLEW_PS) : ""}]
set repeat_cell  [expr {[info exists ::env(ECO_REPEAT_CELL)] ? $::env(ECO_REPEAT_CELL) : "BUFx6f_ASAP7_75t_SL"}]
set macro_slew_limit [expr {[info exists ::env(ECO_MACRO_SLEW_PS)] ? $::env(ECO_MACRO_SLEW_PS) : ""}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN_PS)] ? $::env(ECO_HOLD_MARGIN_PS) : ""}]
set hold_setup   [expr {[info exists ::env(ECO_HOLD_SETUP_PS)] ? $::env(ECO_HOLD_SETUP_PS) : 30.0}]
set hold_cell    [expr {[info exists ::env(ECO_HOLD_CELL)] ? $::env(ECO_HOLD_CELL) : "BUFx2_ASAP7_75t_R"}]
# The hold pass first takes the threshold-voltage swaps again (flow/scripts/eco_vt.tcl) on the route
# pass's wires, which keep every wire: setup paths that the new wires or the slice's final views
# slowed go to SLVT, and hold paths one step slower. Buffers then take the hold misses that are left.
if {$pass eq "hold"} {
  set eco_swaps_name eco_hold_swaps.txt
  source $::env(FLOW_DIR)/scripts/eco_vt.tcl
}
set eco_log [open $reports/$pass_output($pass)_edits.txt w]
if {$pass ne "route"} { set split_limit "" }
if {$pass eq "hold"} { set repeat_limit "" }
if {$pass ne "hold"} { set hold_margin "" }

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
set new_cells {}
set added 0
set over {}
if {$split_limit ne ""} {
  set over [clock_pins_over $split_limit]
  puts "ECO route: [dict size $over] clock leaf nets with register pins over $split_limit ps at TT"
}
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
  dict set new_cells $name 1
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


# Pins of the timer by exact name: get_pins takes brackets in a name as a pattern.
proc pin_by_name {name} {
  foreach pin [get_pins -quiet $name] {
    if {[get_full_name $pin] eq $name} { return $pin }
  }
  return ""
}

proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    set bterm [sta::sta_to_db_port [get_ports [get_full_name $pin]]]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  # A macro's pin is at its own shape, not at the macro's centre
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [iterm_xy $iterm]
}

# Both nets of a new buffer are routed again, read from the database after the edit: the net of a
# load that the buffer took, and the net of the buffer's input. Returns the buffer's name, which
# insert_buffer may have given a suffix.
proc mark_buffer {load} {
  global touched
  set new_net [[sta::sta_to_db_pin $load] getNet]
  set buffer ""
  foreach iterm [$new_net getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq ""} { error "ECO route: no buffer drives [get_full_name $load] after insert_buffer" }
  set old_net [[$buffer findITerm A] getNet]
  dict set touched [$new_net getName] $new_net
  dict set touched [$old_net getName] $old_net
  dict set ::new_cells [$buffer getName] 1
  return [$buffer getName]
}

# ROUTED MIDPOINT: the point halfway along a net's own wires from its driver to one load, moved
# along the wires to the nearest point outside every macro. A straight midpoint can lie over a
# slice, where the legalizer put a repeater 52 um away in the spine (trial top-r14); the wires run
# through the channels and the spine, where cells can stand. Returns {} for a net without wires.
proc routed_midpoint {db_net from to} {
  set wire [$db_net getWire]
  if {$wire eq "NULL" || $wire eq ""} { return {} }
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set piece [odb::new_dbWirePathShape]
  set edges {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set point [odb::dbWirePath_point_get $path]
    set last [list [$point getX] [$point getY]]
    while {[$paths getNextShape $piece]} {
      set point [odb::dbWirePathShape_point_get $piece]
      set next [list [$point getX] [$point getY]]
      if {$next ne $last} {
        dict lappend edges $last $next
        dict lappend edges $next $last
      }
      set last $next
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $piece
  if {![dict size $edges]} { return {} }

  # Branches that join a wire between its ends (T-junctions)
  set segments {}
  dict for {a ends} $edges {
    foreach b $ends { if {[string compare $a $b] < 0} { lappend segments [list $a $b] } }
  }
  foreach node [dict keys $edges] {
    lassign $node x y
    foreach segment $segments {
      lassign $segment a b
      if {$node eq $a || $node eq $b} continue
      lassign $a ax ay
      lassign $b bx by
      if {($ax == $bx && $x == $ax && $y > min($ay, $by) && $y < max($ay, $by)) ||
          ($ay == $by && $y == $ay && $x > min($ax, $bx) && $x < max($ax, $bx))} {
        foreach end [list $a $b] {
          dict lappend edges $node $end
          dict lappend edges $end $node
        }
      }
    }
  }

  # Wire points nearest the two pins
  set ends {}
  foreach target [list $from $to] {
    lassign $target tx ty
    set best ""
    set best_distance 1e18
    foreach node [dict keys $edges] {
      lassign $node x y
      set distance [expr {abs($x - $tx) + abs($y - $ty)}]
      if {$distance < $best_distance} { set best $node; set best_distance $distance }
    }
    lappend ends $best
  }
  lassign $ends start goal

  # Shortest path over the wire points
  set distance [dict create $start 0]
  set previous {}
  set open [list $start]
  while {[llength $open]} {
    set node ""
    foreach candidate $open {
      if {$node eq "" || [dict get $distance $candidate] < [dict get $distance $node]} { set node $candidate }
    }
    set open [lsearch -all -inline -not -exact $open $node]
    if {$node eq $goal} break
    lassign $node x y
    foreach next [dict get $edges $node] {
      lassign $next nx ny
      set length [expr {[dict get $distance $node] + abs($nx - $x) + abs($ny - $y)}]
      if {![dict exists $distance $next] || $length < [dict get $distance $next]} {
        dict set distance $next $length
        dict set previous $next $node
        if {[lsearch -exact $open $next] < 0} { lappend open $next }
      }
    }
  }
  if {![dict exists $distance $goal]} { return {} }
  set route [list $goal]
  while {[lindex $route 0] ne $start} { set route [linsert $route 0 [dict get $previous [lindex $route 0]]] }

  # Points every 1 um along the route, then the one nearest its half length outside the macros
  set samples {}
  set walked 0
  foreach a [lrange $route 0 end-1] b [lrange $route 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    for {set step 0} {$step < $length} {incr step 1000} {
      set f [expr {double($step) / $length}]
      lappend samples [list [expr {$walked + $step}] [expr {round($ax + $f * ($bx - $ax))}] [expr {round($ay + $f * ($by - $ay))}]]
    }
    incr walked $length
  }
  lappend samples [concat $walked $goal]
  set half [expr {$walked / 2.0}]
  set best {}
  set best_offset 1e18
  foreach sample $samples {
    lassign $sample at x y
    set inside 0
    foreach box $::macro_boxes {
      lassign $box x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { set inside 1; break }
    }
    if {$inside} continue
    set offset [expr {abs($at - $half)}]
    if {$offset < $best_offset} { set best [list $x $y $walked]; set best_offset $offset }
  }
  return $best
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# SLOW NETS
if {$repeat_limit ne ""} {
  report_checks -path_delay max -format end -group_path_count 1 > /dev/null
  set_max_transition $repeat_limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes ss
  set text [sta::redirect_string_end]
  set slow {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-} $line -> name slew]} { dict set slow $name $slew }
  }
  # Macro input pins over ECO_MACRO_SLEW_PS at SS, on nets with that pin as their only load: a slice's view times its inputs at the ideal
  # slew of its own constraints, so a slow edge at its pin costs delay inside that no view shows.
  if {$macro_slew_limit ne ""} {
    set_max_transition $macro_slew_limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes ss
    set text [sta::redirect_string_end]
    set_max_transition $repeat_limit [current_design]
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-} $line -> name slew]} continue
      set pin [pin_by_name $name]
      if {$pin eq "" || [get_property $pin direction] ne "input"} continue
      set inst [$pin instance]
      if {$inst eq "NULL" || ![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
      # Only a net whose one load is the pin: on a chain net that also feeds a slice, a repeater
      # in the spine took the chain's next stage with it (trial top-r16).
      if {[llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] != 1} continue
      dict set slow $name $slew
    }
  }
  # Each slow pin's net as it stood before any edit: a pin that a repeater has already taken is done.
  set slow_nets {}
  foreach name [dict keys $slow] {
    set pin [pin_by_name $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    dict set slow_nets $name [get_full_name [get_nets -of_objects $pin]]
  }
  set done_nets {}
  set repeaters 0
  set repeater_prefix [expr {$pass eq "route" ? "eco_repeater" : "eco_${pass}_repeater"}]
  foreach name [dict keys $slow_nets] {
    set pin [pin_by_name $name]
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    if {$net_name ne [dict get $slow_nets $name]} continue
    if {[dict exists $done_nets $net_name]} continue
    dict set done_nets $net_name 1
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} continue
    lassign [pin_xy $driver] dx dy
    lassign [pin_xy $pin] px py
    set far_distance [expr {abs($px - $dx) + abs($py - $dy)}]
    if {$far_distance < 20000} {
      puts $eco_log "slow net $net_name ([dict get $slow $name] at $name): driver within 20 um, left as it is"
      continue
    }
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      lassign [pin_xy $load] lx ly
      if {abs($lx - $dx) + abs($ly - $dy) >= $far_distance / 2} { lappend loads $load }
    }
    set cell $repeat_cell
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} { set cell [get_property [$driver instance] ref_name] }
    set mx [expr {($dx + $px) / 2 / 1000.0}]
    set my [expr {($dy + $py) / 2 / 1000.0}]
    set midpoint [routed_midpoint [sta::sta_to_db_net $net] [list $dx $dy] [list $px $py]]
    if {$midpoint ne ""} {
      lassign $midpoint rx ry routed_length
      set mx [expr {$rx / 1000.0}]
      set my [expr {$ry / 1000.0}]
      # The loads beyond the repeater by the wires, not by the straight distance
      set far_distance [expr {2 * (abs($rx - $dx) + abs($ry - $dy))}]
    }
    incr repeaters
    insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location [list $mx $my] \
      -buffer_name ${repeater_prefix}_$repeaters -net_name ${repeater_prefix}_net_$repeaters
    set buffer [mark_buffer [lindex $loads 0]]
    incr added
    set load_names {}
    foreach load $loads { lappend load_names [get_full_name $load] }
    puts $eco_log [format "slow net %s (%.1f ps at SS at %s): %s (%s) at (%.2f, %.2f) takes %s" \
      $net_name [dict get $slow $name] $name $buffer $cell $mx $my [join $load_names " "]]
  }
  set_max_transition 320 [current_design]
  puts "ECO route: $repeaters repeaters on slow nets"
}

# HOLD
if {$hold_margin ne ""} {
  set holds 0
  for {set round 0} {$round < 4} {incr round} {
    set fixes {}
    # With flat margins (flow/scripts/flat_margin.tcl, sourced by eco_vt.tcl), each endpoint's slack
    # counts with its extra margin taken off.
    foreach end [flat_failing_ends min $hold_margin 2000 -scenes ff] {
      lappend fixes [lrange $end 0 1]
    }
    set changed 0
    foreach fix $fixes {
      lassign $fix name slack
      if {$slack >= $hold_margin} continue
      set pin [pin_by_name $name]
      if {$pin eq "" || [get_property $pin direction] ne "input"} continue
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup eq "INF"} { set setup 1e9 }
      set setup [expr {$setup - [flat_extra max $name]}]
      if {$setup < $hold_setup} {
        puts $eco_log [format "hold %s (%.1f ps at FF): setup slack %.1f ps, left as it is" $name $slack $setup]
        continue
      }
      set net [get_nets -of_objects $pin]
      lassign [pin_xy $pin] px py
      incr holds
      insert_buffer -buffer_cell $hold_cell -net $net -load_pins [list $pin] \
        -location [list [expr {$px / 1000.0}] [expr {$py / 1000.0}]] -buffer_name eco_hold_$holds -net_name eco_hold_net_$holds
      set buffer [mark_buffer $pin]
      incr added
      incr changed
      puts $eco_log [format "hold %s (%.1f ps at FF, round %d): %s (%s)" $name $slack $round $buffer $hold_cell]
    }
    if {!$changed} break
    report_checks -path_delay min -format end -group_path_count 1 > /dev/null
  }
  puts "ECO route: $holds hold buffers"
}

if {![dict size $touched]} {
  puts "ECO route: no new cells"
  puts $eco_log "# no new cells"
  close $eco_log
  save_stage $pass_output($pass)
  exit
}

# ECO_ROUTE_DRY=1 stops here, with the edits logged and nothing saved.
if {[info exists ::env(ECO_ROUTE_DRY)] && $::env(ECO_ROUTE_DRY)} {
  report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 > $reports/$pass_output($pass)_dry_hold_ff.txt
  close $eco_log
  exit
}

# LEGALIZE the new cells only.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $eco_log [format "placed %s at (%.2f, %.2f)" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}

# Nets of pins that an earlier run of this stage found without access point (see ROUTE below).
set reroute_file $out/$pass_output($pass)_reroute.txt
if {[file exists $reroute_file]} {
  set list [open $reroute_file]
  foreach pin_name [split [string trim [read $list]] \n] {
    if {$pin_name eq "" || ![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "ECO route: no instance $inst_name" }
    set iterm [$inst findITerm $term_name]
    set net [$iterm getNet]
    lassign [$inst getLocation] ix iy
    puts $eco_log [format "%s at (%.2f, %.2f) had no access point in an earlier run; net %s is routed again" \
      $pin_name [expr {$ix / 1000.0}] [expr {$iy / 1000.0}] [$net getName]]
    # Reconnecting the pin marks the net for the incremental global route.
    $iterm disconnect
    $iterm connect $net
    dict set touched [$net getName] $net
  }
  close $list
}

# REROUTE the touched nets: their wires go and the incremental global route gives them new guides.
# Every other net keeps its wires and its guides. A net without guides loses its wires in the detailed
# router (trial slice-r11a: with the guides of the untouched nets cleared, 6 of 59,986 nets kept wires).
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/$pass_output($pass)_congestion.rpt
global_connect

# NON-DEFAULT RULES. The clock tree's inner nets were routed under the tree builder's non-default
# rule (double spacing). Read back from the database, the router checks those wires against the
# double spacing where it had not applied it near pins, and marks them: 673 of the 690 markers of
# trial slice-r11a's first pass lay on such nets, far from any edit, where the router's own checker
# on the input database (check_drc) and sign-off's DRC found none. The router then reroutes around
# every one of them, which took trial slice-r11d over the whole block. The rule is taken off every
# net for this route: the untouched wires stay as they are, and the changed nets route at the
# kit's own spacing, which sign-off checks.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts $eco_log "# non-default rule taken off $ndr_nets nets for the route"
puts "ECO route: $added cells added, [dict size $touched] nets rerouted"
puts $eco_log "# $added cells added, [dict size $touched] nets rerouted: [join [dict keys $touched] { }]"

# ROUTE. On a routed block the router can stop with DRT-1231 at a pin of a net that the ECO did not
# touch (run slice-r11, twice: the scan enable of a register of the receive path, far from both new
# buffers). Run again in the same session, the router rerouted far more than the changed nets
# (14,018 violations at 60% of its first iteration, trial slice-r11b). So the stage records such
# pins in <stage>_reroute.txt and stops; flow/scripts/eco_route.sh starts it again, and the nets
# of the recorded pins are then rerouted with the changed ones.
utl::teeStringBegin
set failed [catch {
  detailed_route -droute_end_iter $::env(DR_END_ITER) \
    -output_drc $reports/$pass_output($pass)_drc.rpt -output_maze $out/$pass_output($pass)_maze.log -verbose 1
} message]
set text [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {[llength $pins]} {
    set list [open $reroute_file a]
    foreach {match pin_name} $pins { puts $list $pin_name }
    close $list
    puts $eco_log "# stopped at pins without access point: [join [lmap {m p} $pins {set p}] { }]"
  }
  close $eco_log
  error "ECO route: detailed route failed ($message)"
}

# Every signal net with two or more pins must still have wires (flow/scripts/check_wires.tcl).
source $::env(FLOW_DIR)/scripts/check_wires.tcl
set unrouted [nets_without_wires $block]
puts $eco_log "# [llength $unrouted] signal nets without wires after routing"
close $eco_log
if {[llength $unrouted]} {
  error "ECO route: [llength $unrouted] signal nets without wires after routing, [lindex $unrouted 0] among them"
}
check_placement -verbose

save_stage $pass_output($pass)
