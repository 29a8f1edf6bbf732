# THRESHOLD-VOLTAGE ECO ON THE ROUTED DATABASE
# Each kit cell comes in three flavours of one footprint and pin layout: _R (regular), _L (low) and
# _SL (super-low threshold), slowest to fastest. Swapping a cell's flavour leaves every wire valid, so
# this ECO needs no placement or routing, and the extracted parasitics of the routed nets stay exact.
# It mends what routing left: slew (drivers of slow nets go to _SL), setup (data-path cells of
# failing paths go to _SL) and hold (data-path cells of failing paths go one step slower, where the
# setup slack through the cell allows it). Clock gates are never swapped, and clock buffers only
# where a pin of the tree breaks the clock slew limit (ECO_CLOCK_SLEW_PS), so the tree's arrivals
# otherwise stay as built. Sourced by eco.tcl with the routed database and its SPEF loaded. Where
# ECO_FLAT_SLACK names flat figures (flow/scripts/flat_margin.tcl), each endpoint's slack counts with
# its extra margin taken off.

set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN_PS)] ? $::env(ECO_SETUP_MARGIN_PS) : 4.0}]
set eco_hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN_PS)] ? $::env(ECO_HOLD_MARGIN_PS) : 2.0}]
set eco_slew_limit   [expr {[info exists ::env(ECO_SLEW_LIMIT_PS)] ? $::env(ECO_SLEW_LIMIT_PS) : 310.0}]
# The log's name: eco_swaps.txt, or ECO_SWAPS_NAME where a later stage sources this file again.
if {![info exists eco_swaps_name]} { set eco_swaps_name eco_swaps.txt }
set eco_log [open $reports/$eco_swaps_name w]
set eco_swaps 0
# Extra margins from flat timing where ECO_FLAT_SLACK names its figures; none otherwise.
source $::env(FLOW_DIR)/scripts/flat_margin.tcl

proc vt_parts {ref} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $ref -> base vt]} { return [list $base $vt] }
  return {}
}

# Cells that the ECO leaves alone: clock gates, macros, fillers and taps.
proc vt_fixed {ref} {
  return [regexp {^(ICG|fake|FILLER|TAP|DECAP)} $ref]
}

proc vt_swap {inst vt why} {
  global eco_log eco_swaps
  set ref [get_property $inst ref_name]
  lassign [vt_parts $ref] base old
  set cells [get_lib_cells -quiet */$base$vt]
  if {$cells eq ""} { return 0 }
  replace_cell $inst [lindex $cells 0]
  puts $eco_log "[get_full_name $inst] $ref -> $base$vt ($why)"
  incr eco_swaps
  return 1
}

# The data part of a timing path: the pins after the launching register's clock pin, or after the
# input port. Clock-network pins before it are never touched.
proc data_instances {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  set first 0
  for {set i 0} {$i < [llength $pins]} {incr i} {
    if {[get_property [lindex $pins $i] is_register_clock]} { set first $i }
  }
  set insts {}
  foreach pin [lrange $pins $first end] {
    set inst [$pin instance]
    if {$inst eq "NULL" || [get_full_name $inst] eq ""} continue
    if {[vt_fixed [get_property $inst ref_name]]} continue
    if {[lsearch -exact $insts $inst] < 0} { lappend insts $inst }
  }
  return $insts
}

# With flat margins (flow/scripts/flat_margin.tcl), the paths through the cell count with their
# endpoints' extra margin taken off.
proc worst_setup_through {inst} {
  set worst 1e9
  set pins [get_pins -quiet -of_objects $inst -filter "direction == output"]
  foreach pin $pins {
    set s [get_property $pin slack_max]
    if {$s ne "" && $s ne "INF" && $s < $worst} { set worst $s }
  }
  if {$::flat_extra_max(max) > 0 && $worst < 1e8} {
    set limit [expr {$worst + $::flat_extra_max(max)}]
    foreach pin $pins {
      foreach path_end [find_timing_paths -through $pin -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                          -slack_max $limit] {
        set s [expr {[$path_end slack] * 1e12 - [flat_extra max [get_full_name [$path_end pin]]]}]
        if {$s < $worst} { set worst $s }
      }
    }
  }
  return $worst
}

proc slew_violators {limit} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+} $line -> name slew] && $slew > $limit} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# The worst slacks come from path searches: after replace_cell the timer's cached worst slack kept
# a required time of zero at a swapped register's input (-1,040.8 ps at rst's D pin on run
# slice-r7's routed database, where the path itself had +72.8 ps).
proc worst_path_slack {side scene} {
  set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {$ends eq ""} { return 0.0 }
  set worst [expr {[[lindex $ends 0] slack] * 1e12 - [flat_extra $side [get_full_name [[lindex $ends 0] pin]]]}]
  if {$::flat_extra_max($side) > 0} {
    foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 2000 -endpoint_path_count 1 \
                        -slack_max [expr {$worst + $::flat_extra_max($side)}]] {
      set slack [expr {[$path_end slack] * 1e12 - [flat_extra $side [get_full_name [$path_end pin]]]}]
      if {$slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

proc eco_summary {when} {
  set line [format "ECO %s: worst setup %.1f ps at SS, worst hold %.1f ps at FF, %d pins over 320 ps of slew" \
    $when [worst_path_slack max ss] [worst_path_slack min ff] [llength [slew_violators 320.0]]]
  puts $line
  return $line
}

set eco_before [eco_summary before]

# CLOCK SLEW: each clock buffer that drives a clock-tree pin over ECO_CLOCK_SLEW_PS at TT goes to
# _SL, the one exception to the tree staying as built. The specification holds every pin of the
# tree to 60 ps at TT; two register clock pins of run slice-r9 read 65.3 ps on its global routes.
# Done first, so that the setup and hold passes see the tree's new arrivals.
# The slew at TT of a pin, the worse edge. report_check_types leaves out a -clock_path limit, so the
# pass reads every pin of the tree itself: register clock pins and, up the tree from them, the inputs
# of the buffers, inverters and clock gates that drive them.
proc tt_slew_ps {pin} {
  set vertex [lindex [$pin vertices] 0]
  set scene [list [sta::find_scene tt]]
  return [expr {max([sta::Vertex_slew_scenes_string $vertex rise $scene max 0 2], \
                    [sta::Vertex_slew_scenes_string $vertex fall $scene max 0 2])}]
}

proc clock_tree_pins {} {
  set pins {}
  set seen {}
  set queue [all_registers -clock_pins]
  while {[llength $queue]} {
    set next {}
    foreach pin $queue {
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      lappend pins $pin
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        set inst [$driver instance]
        if {$inst eq "NULL" || ![regexp {^(BUF|INV|ICG)} [get_property $inst ref_name]]} continue
        foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
          if {[regexp {/(A|CLK)$} [get_full_name $input]]} { lappend next $input }
        }
      }
    }
    set queue $next
  }
  return $pins
}

if {[info exists ::env(ECO_CLOCK_SLEW_PS)] && $::env(ECO_CLOCK_SLEW_PS) ne ""} {
  set tree_pins [clock_tree_pins]
  for {set round 0} {$round < 3} {incr round} {
    report_checks -path_delay max -format end -group_path_count 1 > /dev/null
    set changed 0
    set over 0
    set worst 0.0
    foreach pin $tree_pins {
      set slew [tt_slew_ps $pin]
      set worst [expr {max($worst, $slew)}]
      if {$slew <= $::env(ECO_CLOCK_SLEW_PS)} continue
      incr over
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [$driver instance]
        if {$inst eq "NULL"} continue
        set ref [get_property $inst ref_name]
        if {![regexp {^(BUF|INV)} $ref] || [vt_parts $ref] eq "" || [lindex [vt_parts $ref] 1] eq "SL"} continue
        incr changed [vt_swap $inst SL "clock slew [get_full_name $pin] [format %.1f $slew]"]
      }
    }
    puts [format "ECO clock slew round %d: %d of %d clock-tree pins over %s ps at TT (worst %.1f ps), %d buffers to SL" \
      $round $over [llength $tree_pins] $::env(ECO_CLOCK_SLEW_PS) $worst $changed]
    if {!$changed} break
  }
}

# TREE FLAVOURS (ECO_TREE_SL): the named cells of the level's own clock tree go to _SL, which clocks
# every register below them earlier; set for the top in flow/flow.mk, which says why. Cells named by
# the pattern list that the database does not hold are an error, so a renamed tree cannot pass unseen.
if {[info exists ::env(ECO_TREE_SL)] && $::env(ECO_TREE_SL) ne ""} {
  foreach pattern $::env(ECO_TREE_SL) {
    set cells [get_cells -quiet $pattern]
    if {$cells eq ""} { error "ECO_TREE_SL: no cell matches $pattern" }
    foreach inst $cells {
      set parts [vt_parts [get_property $inst ref_name]]
      if {$parts eq "" || [lindex $parts 1] eq "SL"} continue
      vt_swap $inst SL "tree $pattern"
    }
  }
}

# SLEW: each slow net's driver goes to _SL, rounds until nothing changes.
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  foreach name [slew_violators $eco_slew_limit] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [$driver instance]
      if {$inst eq "NULL"} continue
      set ref [get_property $inst ref_name]
      if {[vt_fixed $ref] || [vt_parts $ref] eq "" || [lindex [vt_parts $ref] 1] eq "SL"} continue
      if {[get_property $driver is_clock]} continue
      incr changed [vt_swap $inst SL "slew $name"]
    }
  }
  if {!$changed} break
}

# SETUP: every cell of a failing path's data part goes to _SL. Paths are read out in full before
# the first swap, since a netlist edit frees the timer's path objects.
proc failing_paths {side margin count} {
  set found {}
  foreach end [flat_failing_ends $side $margin $count] {
    lassign $end name slack path_end
    set names {}
    foreach inst [data_instances $path_end] { lappend names [get_full_name $inst] }
    lappend found [list $name $slack $names]
  }
  return $found
}

for {set round 0} {$round < 20} {incr round} {
  set changed 0
  foreach path [failing_paths max $eco_setup_margin 5000] {
    lassign $path endpoint slack names
    foreach name $names {
      set inst [sta::find_instance $name]
      if {$inst eq "NULL"} continue
      set parts [vt_parts [get_property $inst ref_name]]
      if {$parts eq "" || [lindex $parts 1] eq "SL"} continue
      incr changed [vt_swap $inst SL "setup $endpoint"]
    }
  }
  if {!$changed} break
}

# LAUNCH ADVANCE (ECO_ADVANCE_LAUNCH=1): a path still under the setup margin at SS after the swaps above,
# launched by one of the level's registers, gets that register clocked earlier. The clock buffers of
# its launch path below the point where the capture path joins it go to _SL one at a time, nearest
# the register first; buffers that also clock a macro (a slice at the top) are left as built. A swap
# stays only if the endpoint gains, no other endpoint falls under the setup margin at SS, and the
# worst hold at FF stays at the hold margin or above its value before; otherwise it is undone. The
# registers below a swapped buffer capture earlier too, so the check at SS covers the paths into them.
proc macro_clock_cells {} {
  set cells {}
  set queue {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -quiet -of_objects [sta::find_instance [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock]} { lappend queue $pin }
    }
  }
  while {[llength $queue]} {
    set next {}
    foreach pin $queue {
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        set inst [$driver instance]
        if {$inst eq "NULL"} continue
        set name [get_full_name $inst]
        if {$name eq "" || [dict exists $cells $name]} continue
        dict set cells $name 1
        foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
          if {[regexp {/(A|CLK)$} [get_full_name $input]]} { lappend next $input }
        }
      }
    }
    set queue $next
  }
  return $cells
}

proc launch_clock_buffers {path_end fixed} {
  set pins [lreverse [[$path_end path] pins]]
  set at -1
  for {set i 0} {$i < [llength $pins]} {incr i} {
    if {[get_property [lindex $pins $i] is_register_clock]} { set at $i }
  }
  # Only a register's own launch: a port's input delay counts from a reference register's clock pin.
  if {$at < 0 || $at + 1 >= [llength $pins]} { return {} }
  if {[[lindex $pins $at] instance] ne [[lindex $pins $at+1] instance]} { return {} }
  set shared {}
  set capture [$path_end target_clk_path]
  if {$capture ne "NULL" && $capture ne ""} {
    foreach pin [$capture pins] {
      set inst [$pin instance]
      if {$inst ne "NULL"} { dict set shared [get_full_name $inst] 1 }
    }
  }
  set found {}
  foreach pin [lreverse [lrange $pins 0 [expr {$at - 1}]]] {
    set inst [$pin instance]
    if {$inst eq "NULL"} continue
    set name [get_full_name $inst]
    if {$name eq ""} continue
    if {[dict exists $shared $name] || [dict exists $fixed $name]} break
    set ref [get_property $inst ref_name]
    if {![regexp {^BUF} $ref] || [vt_parts $ref] eq "" || [lindex [vt_parts $ref] 1] eq "SL"} continue
    if {[lsearch -exact $found $name] < 0} { lappend found $name }
  }
  return $found
}

proc setup_misses {margin} {
  set misses {}
  foreach end [flat_failing_ends max $margin 1000 -scenes ss] {
    dict set misses [lindex $end 0] [lindex $end 1]
  }
  return $misses
}

if {[info exists ::env(ECO_ADVANCE_LAUNCH)] && $::env(ECO_ADVANCE_LAUNCH) eq "1"} {
  set fixed [macro_clock_cells]
  set tried {}
  for {set round 0} {$round < 10} {incr round} {
    set changed 0
    set candidates {}
    foreach end [flat_failing_ends max $eco_setup_margin 50 -scenes ss] {
      lappend candidates [list [lindex $end 0] [launch_clock_buffers [lindex $end 2] $fixed]]
    }
    foreach candidate $candidates {
      lassign $candidate endpoint buffers
      foreach name $buffers {
        if {[dict exists $tried $name]} continue
        dict set tried $name 1
        set before [setup_misses $eco_setup_margin]
        if {![dict exists $before $endpoint]} break
        set hold_before [worst_path_slack min ff]
        set inst [sta::find_instance $name]
        set old [lindex [vt_parts [get_property $inst ref_name]] 1]
        vt_swap $inst SL "launch advance $endpoint"
        set after [setup_misses $eco_setup_margin]
        set hold_after [worst_path_slack min ff]
        set keep [expr {![dict exists $after $endpoint] || [dict get $after $endpoint] > [dict get $before $endpoint] + 0.5}]
        foreach other [dict keys $after] {
          if {$other ne $endpoint && ![dict exists $before $other]} { set keep 0 }
          if {$other ne $endpoint && [dict exists $before $other] && [dict get $after $other] < [dict get $before $other] - 0.2} { set keep 0 }
        }
        if {$hold_after < min($hold_before, $eco_hold_margin)} { set keep 0 }
        if {$keep} {
          incr changed
          puts [format "ECO launch advance: %s to SL for %s (%.1f to %s ps at SS; hold %.1f to %.1f ps at FF)" $name $endpoint \
            [dict get $before $endpoint] [expr {[dict exists $after $endpoint] ? [format %.1f [dict get $after $endpoint]] : "over the margin"}] \
            $hold_before $hold_after]
        } else {
          vt_swap $inst $old "undo, launch advance"
          puts "ECO launch advance: $name for $endpoint undone"
        }
      }
    }
    if {!$changed} break
  }
}

# HOLD: a failing path's data cells go one step slower (SL to L, L to R) while the setup slack
# through each stays above the margin; a swap that takes it below is undone.
array set slower {SL L L R}
for {set round 0} {$round < 10} {incr round} {
  set changed 0
  foreach path [failing_paths min $eco_hold_margin 2000] {
    lassign $path endpoint slack names
    if {$slack >= $eco_hold_margin} continue
    foreach name $names {
      set inst [sta::find_instance $name]
      if {$inst eq "NULL"} continue
      set parts [vt_parts [get_property $inst ref_name]]
      if {$parts eq "" || ![info exists slower([lindex $parts 1])]} continue
      if {[worst_setup_through $inst] < $eco_setup_margin + 15.0} continue
      vt_swap $inst $slower([lindex $parts 1]) "hold $endpoint"
      if {[worst_setup_through $inst] < $eco_setup_margin} {
        vt_swap $inst [lindex $parts 1] "undo, setup"
      } else {
        incr changed
        break
      }
    }
  }
  if {!$changed} break
}

set eco_after [eco_summary after]
puts $eco_log "# $eco_before"
puts $eco_log "# $eco_after"
puts $eco_log "# $eco_swaps swaps"
close $eco_log
puts "ECO: $eco_swaps threshold-voltage swaps (reports/$eco_swaps_name)"
