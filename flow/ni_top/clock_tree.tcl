# The clk tree to the eight slice pins is built here as a balanced H-tree down the spine: a trunk from
# the north pin to the centre cross, a branch to the channel between each pair of rows, and a driver
# in that channel for each row, which feeds the row's two slice pins facing each other across the
# spine. Every slice pin sits behind the same buffers and nearly the same wire. The top's registers
# hang from taps near them, one for each part of the block, and the tree builder builds only below
# those taps and the top's clock gates. After the tree, balance_clock_taps delays each tap so that
# its registers see the clock when the slices' registers do.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set clock_net [$block findNet clk]
set die [$block getDieArea]
set core [$block getCoreArea]
set spine_x [expr {([$die xMin] + [$die xMax]) / 2}]

proc tree_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $output
}

# SINKS
set slice_master [[$block findInst u_slice0] getMaster]
set slice_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[[$iterm getInst] getMaster] eq $slice_master} {
    lappend slice_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
if {[llength $slice_pins] != 8} { error "expected eight slice clock pins, found [llength $slice_pins]" }

set rows {}
foreach iterm $slice_pins {
  lassign [$iterm getAvgXY] found x y
  dict lappend rows $y $iterm
}
set row_heights [lsort -integer [dict keys $rows]]
if {[llength $row_heights] != 4} { error "slice clock pins do not stand in four rows: $row_heights" }
set slices_bottom [$core yMax]
set slices_top [$core yMin]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $slice_master} continue
  set slices_bottom [expr {min($slices_bottom, [[$inst getBBox] yMin])}]
  set slices_top [expr {max($slices_top, [[$inst getBBox] yMax])}]
}

# TRUNK
# BUFx24 repeaters about 110 um apart.
set root_y [expr {[$core yMax] - round(3.0 * $dbu)}]
set centre_y [expr {([lindex $row_heights 1] + [lindex $row_heights 2]) / 2}]
set root [tree_buffer clktree_root $buffer_master $spine_x $root_y $clock_net]
set net $root
set trunk_stages [expr {max(1, int(ceil(($root_y - $centre_y) / (115.0 * $dbu)))) - 1}]
for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
  set y [expr {$root_y - ($root_y - $centre_y) * $stage / ($trunk_stages + 1)}]
  set net [tree_buffer clktree_trunk$stage $buffer_master $spine_x $y $net]
}
set trunk $net

# BRANCHES
# A buffer at the centre cross drives each half's branch to the channel between its two rows, and a
# buffer there drives one leaf buffer in each row, which stands between the row's two slice pins.
# With the leaf by the pins, no long wire carries the slice pins' load (a leaf 79 um away from the
# pins took about 100 ps of wire delay at SS).
set row_nets {}
foreach {half low high} [list north [lindex $row_heights 2] [lindex $row_heights 3] \
                              south [lindex $row_heights 0] [lindex $row_heights 1]] {
  set pair_y [expr {($low + $high) / 2}]
  set branch [tree_buffer clktree_${half}_branch $buffer_master $spine_x $centre_y $trunk]
  set pair [tree_buffer clktree_${half}_pair $buffer_master $spine_x $pair_y $branch]
  foreach row_y [list $low $high] {
    set leaf [tree_buffer clktree_row_$row_y $buffer_master $spine_x $row_y $pair]
    dict set row_nets $row_y $leaf
    foreach iterm [dict get $rows $row_y] {
      $iterm disconnect
      $iterm connect $leaf
    }
  }
}

# REGISTER TAPS
# Each part's tap hangs from the row leaf nearest it, the same node that drives the slice pins, and
# its delay chain then stands in for the slices' own tree below their pins. The tap thus sees the
# trunk's long wires as the slices do. Taps hung from the root or the half branches were balanced at
# SS but 100 ps early at FF, since their delay was nearly all in cells (run top-t8, hold at the
# slices' core inputs).
set taps [list \
  north_band [lindex $row_heights 3] [expr {$slices_top + round(3.0 * $dbu)}] \
  north_half [lindex $row_heights 2] [lindex $row_heights 2] \
  south_half [lindex $row_heights 1] [lindex $row_heights 1] \
  south_band [lindex $row_heights 0] [expr {$slices_bottom - round(3.0 * $dbu)}]]
set tap_nets {}
foreach {part row_y tap_y} $taps {
  dict set tap_nets $part [tree_buffer clktree_tap_$part [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] \
    $spine_x $tap_y [dict get $row_nets $row_y]]
}
set counts {}
foreach iterm $register_pins {
  lassign [$iterm getAvgXY] found x y
  if {$y >= $slices_top} {
    set part north_band
  } elseif {$y < $slices_bottom} {
    set part south_band
  } elseif {$y >= $centre_y} {
    set part north_half
  } else {
    set part south_half
  }
  $iterm disconnect
  $iterm connect [dict get $tap_nets $part]
  dict incr counts $part
}
set ::clock_tap_nets $tap_nets
set ::clock_taps {}
dict for {part net} $tap_nets {
  if {[dict exists $counts $part]} { lappend ::clock_taps [$net getName] }
}

# The top's clock gates get their trees too, and the ring clock its own.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend ::clock_taps [$gated getName] }
}
lappend ::clock_taps ring_clk

# WIRES
# The H-tree's trunk nets route at double spacing and the default width: the kit's deck forbids a
# width that is an even multiple of the minimum (M4.W.3, M5.W.3 and M7.W.3 on the trunk and row
# nets at double width, run top-r8's DRC). The row nets, which run about 12 um across the spine
# into the two slice clock pins, keep the default rule: at double width, the east pin's net ended
# in Rect Only markers at that pin after every detailed route (runs top-r7 and top-r8:
# clktree_row_241932_out at x = 171.4 um, where u_slice6's pin stands).
create_ndr -name clock_trunk -spacing {M2:M7 *2}
foreach net [$block getNets] {
  if {[string match clktree_* [$net getName]] && ![string match clktree_tap* [$net getName]]
      && ![string match clktree_row_* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
puts "clock H-tree: $trunk_stages trunk repeaters, register taps: $counts"

# TAP BALANCE
# Each tap's registers are brought to the slices' registers: the mean arrival at the slice pins plus
# the slices' own mean insertion delay below their pins, from the slice's clock report. Delay buffers go in front of each tap's buffer, in two passes, the second one correcting
# the first by the delay each buffer turned out to add.
proc clock_arrival_ps {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} { return "" }
  return [expr {[$path arrival] * 1e12}]
}

proc balance_clock_taps {} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_checks -path_delay max -format end -group_path_count 1 > /dev/null
  set slice_times {}
  foreach cell [get_cells -filter "ref_name == ni_slice" *] {
    lappend slice_times [clock_arrival_ps [get_pins -of_objects $cell -filter "name == clk"]]
  }
  set report [open $::env(SLICE_CLOCK_REPORT)]
  set inside ""
  foreach line [split [read $report] \n] {
    if {[lindex $line 0] eq "inside_mean_ps"} { set inside [lindex $line 1] }
  }
  close $report
  if {$inside eq ""} { error "no inside_mean_ps in $::env(SLICE_CLOCK_REPORT)" }
  set target [expr {[tcl::mathop::+ {*}$slice_times] / [llength $slice_times] + $inside}]
  set added {}
  foreach pass {1 2} {
    dict for {part tap_net} $::clock_tap_nets {
      # The registers behind this tap: every register clock pin whose clock path passes its buffer.
      set tap_buffer [$block findInst clktree_tap_$part]
      set times {}
      foreach pin [all_registers -clock clk -clock_pins] {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL" || $path eq ""} continue
        set through 0
        foreach step [$path pins] {
          if {[get_full_name [get_cells -of_objects $step]] eq "clktree_tap_$part"} { set through 1; break }
        }
        if {$through} { lappend times [expr {[$path arrival] * 1e12}] }
      }
      if {![llength $times]} continue
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set short [expr {$target - $mean}]
      # The first pass goes half way, since a delay buffer's delay is not known before it stands.
      set stage_ps [expr {$pass == 1 ? 20.0 : [dict get $added $part stage_ps]}]
      set count [expr {max(0, int(round($short / $stage_ps / ($pass == 1 ? 2.0 : 1.0))))}]
      puts [format "clock tap %s pass %d: %d registers at %.1f ps, target %.1f ps, %d delay buffers" \
        $part $pass [llength $times] $mean $target $count]
      if {$pass == 1} { dict set added $part before $mean }
      set input [$tap_buffer findITerm A]
      set net [$input getNet]
      for {set index 0} {$index < $count} {incr index} {
        set name clktree_delay_${part}_${pass}_$index
        set delay [odb::dbInst_create $block $delay_master $name]
        set output [odb::dbNet_create $block ${name}_out]
        $output setSigType CLOCK
        [$delay findITerm A] connect $net
        [$delay findITerm Y] connect $output
        $delay setLocation {*}[$tap_buffer getLocation]
        $delay setPlacementStatus PLACED
        set net $output
      }
      $input disconnect
      $input connect $net
      if {$pass == 1} { dict set added $part count $count }
    }
    legalize
    estimate_parasitics -placement
    report_checks -path_delay max -format end -group_path_count 1 > /dev/null
    if {$pass == 1} {
      dict for {part entry} $added {
        set count [dict get $entry count]
        set after {}
        foreach pin [all_registers -clock clk -clock_pins] {
          set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
          if {$path eq "NULL" || $path eq ""} continue
          foreach step [$path pins] {
            if {[get_full_name [get_cells -of_objects $step]] eq "clktree_tap_$part"} { lappend after [expr {[$path arrival] * 1e12}]; break }
          }
        }
        set mean [expr {[tcl::mathop::+ {*}$after] / [llength $after]}]
        set stage_ps [expr {$count ? ($mean - [dict get $entry before]) / $count : 20.0}]
        dict set added $part stage_ps [expr {max($stage_ps, 5.0)}]
      }
    }
  }
}
