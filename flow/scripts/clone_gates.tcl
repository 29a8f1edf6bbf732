# CLOCK-GATE CLONES
# A gate that clocks a whole 130-bit FIFO entry needs a subtree four buffers deep, which put its own
# clock pin about 175 ps ahead of its registers (run slice-r2) and the registers 60 ps behind the free
# tree. Each gate is copied until no copy clocks more than GATE_GROUP registers, and every copy stands
# at the middle of its own group, so that a copy drives one or two leaf buffers.
# A group never reaches round a macro: registers on both sides of a macro, within its height, split
# at the macro first. A copy that drove registers on both sides of the west macro column had its leaf
# routed round the column's end, up to 290 um over its box, and 295.4 ps of clock slew at TT against
# 60 ps (run slice-r8).
proc macro_between {iterms} {
  foreach box $::clone_macro_boxes {
    lassign $box x0 y0 x1 y1
    set west 0
    set east 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      if {$y < $y0 || $y > $y1} continue
      if {$x < $x0} { set west 1 } elseif {$x > $x1} { set east 1 }
    }
    if {$west && $east} { return [expr {($x0 + $x1) / 2}] }
  }
  return ""
}

proc split_by_location {iterms size} {
  set middle [macro_between $iterms]
  if {$middle ne ""} {
    set west {}
    set east {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      if {$x < $middle} { lappend west $iterm } else { lappend east $iterm }
    }
    return [concat [split_by_location $west $size] [split_by_location $east $size]]
  }
  if {[llength $iterms] <= $size} { return [list $iterms] }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set keyed {}
  foreach iterm $iterms {
    set xy [$iterm getAvgXY]
    lappend keyed [list [lindex $xy $axis] $iterm]
  }
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  # Halves of whole groups, so that no group is left much smaller than the rest.
  set groups [expr {int(ceil([llength $iterms] / double($size)))}]
  set cut [expr {int(round([llength $iterms] * floor($groups / 2.0) / $groups))}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $size] \
                 [split_by_location [lrange $sorted $cut end] $size]]
}

proc clone_clock_gates {size} {
  set block [ord::get_db_block]
  set ::clone_macro_boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::clone_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
  }
  set copies 0
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    set groups [split_by_location $sinks $size]
    set index 0
    foreach group $groups {
      set x 0
      set y 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] found ix iy
        incr x $ix
        incr y $iy
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      if {$index == 0} {
        $gate setLocation $x $y
      } else {
        set name "[$gate getName]_copy$index"
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK ENA SE} {
          set source [[$gate findITerm $pin] getNet]
          if {$source ne "NULL"} { [$copy findITerm $pin] connect $source }
        }
        set copy_net [odb::dbNet_create $block "[$net getName]_copy$index"]
        [$copy findITerm GCLK] connect $copy_net
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $copy_net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr copies
      }
      incr index
    }
  }
  return "clock gates: [llength $gates], copies added: $copies, at most $size registers each"
}
