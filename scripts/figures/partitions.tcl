proc fail {message} {
  puts "FIGURES FAIL $message"
  exit 1
}

foreach file [list $::env(FIGURES_SLICE_DB) $::env(FIGURES_TOP_DB)] {
  if {![file readable $file]} { fail "missing $file" }
}

proc um {value} { return [expr {$value / double($::dbu)}] }
proc box_um {box} { return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] }

# Placed area by kind, fill and decap left out as in the floorplan checks.
proc areas {block} {
  set found {cells 0.0 taps 0.0 macros 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set kind taps
    } else {
      set kind cells
    }
    dict set found $kind [expr {[dict get $found $kind] + $area}]
  }
  return $found
}

# SLICE
# The slice is read into a database of its own beside the session's, which holds the top.
set slice_db [odb::dbDatabase_create]
odb::read_db $slice_db $::env(FIGURES_SLICE_DB)
set block [[$slice_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
if {[$block getName] ne "ni_slice"} { fail "$::env(FIGURES_SLICE_DB) holds [$block getName], not ni_slice" }
lassign [box_um [$block getCoreArea]] x1 y1 x2 y2
set slice_core [expr {($x2 - $x1) * ($y2 - $y1)}]
set slice_areas [areas $block]
set slice_used [expr {[dict get $slice_areas cells] + [dict get $slice_areas taps] + [dict get $slice_areas macros]}]
set slice_utilization [expr {100.0 * $slice_used / $slice_core}]
set slice_outline [box_um [$block getDieArea]]

# TOP
read_db $::env(FIGURES_TOP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[$block getName] ne "ni_top"} { fail "$::env(FIGURES_TOP_DB) holds [$block getName], not ni_top" }
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
set slices {}
for {set slice 0} {$slice < 8} {incr slice} {
  set inst [$block findInst u_slice$slice]
  if {$inst eq "NULL"} { fail "ni_top has no instance u_slice$slice" }
  if {[[$inst getMaster] getName] ne "ni_slice" || ![[$inst getMaster] isBlock]} { fail "u_slice$slice is no ni_slice block" }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { fail "u_slice$slice is not placed" }
  dict set slices u_slice$slice [box_um [$inst getBBox]]
}
lassign $core cx1 cy1 cx2 cy2
set core_area [expr {($cx2 - $cx1) * ($cy2 - $cy1)}]
set slice_area 0.0
dict for {name box} $slices {
  lassign $box x1 y1 x2 y2
  set slice_area [expr {$slice_area + (min($x2, $cx2) - max($x1, $cx1)) * (min($y2, $cy2) - max($y1, $cy1))}]
}
set free_area [expr {$core_area - $slice_area}]
set top_areas [areas $block]
set top_utilization [expr {100.0 * ([dict get $top_areas cells] + [dict get $top_areas taps]) / $free_area}]

# GAPS
# Each slice's nearest neighbour to the east and to the north that faces it over some length. A side
# with no such neighbour runs to the block edge.
set gaps {}
set strips {}
set broken {}
dict for {name box} $slices {
  lassign $box x1 y1 x2 y2
  set east {}
  set north {}
  dict for {other other_box} $slices {
    if {$other eq $name} continue
    lassign $other_box ox1 oy1 ox2 oy2
    set overlap_x [expr {min($x2, $ox2) - max($x1, $ox1)}]
    set overlap_y [expr {min($y2, $oy2) - max($y1, $oy1)}]
    if {$overlap_x > 0 && $overlap_y > 0} { fail "$name overlaps $other" }
    if {$overlap_y > 0 && $ox1 >= $x2 && ($east eq "" || $ox1 - $x2 < [lindex $east 1])} { set east [list $other [expr {$ox1 - $x2}]] }
    if {$overlap_x > 0 && $oy1 >= $y2 && ($north eq "" || $oy1 - $y2 < [lindex $north 1])} { set north [list $other [expr {$oy1 - $y2}]] }
  }
  if {[llength $east]} { lappend gaps [list spine $name [lindex $east 0] [lindex $east 1]] }
  if {[llength $north]} { lappend gaps [list channel [lindex $north 0] $name [lindex $north 1]] }
  lassign $die dx1 dy1 dx2 dy2
  set sides [list west [expr {$x1 - $dx1}] east [expr {$dx2 - $x2}] south [expr {$y1 - $dy1}] north [expr {$dy2 - $y2}]]
  foreach {side distance} $sides {
    set blocked 0
    dict for {other other_box} $slices {
      if {$other eq $name} continue
      lassign $other_box ox1 oy1 ox2 oy2
      set faces_y [expr {min($y2, $oy2) - max($y1, $oy1) > 0}]
      set faces_x [expr {min($x2, $ox2) - max($x1, $ox1) > 0}]
      switch $side {
        west  { if {$faces_y && $ox2 <= $x1} { set blocked 1 } }
        east  { if {$faces_y && $ox1 >= $x2} { set blocked 1 } }
        south { if {$faces_x && $oy2 <= $y1} { set blocked 1 } }
        north { if {$faces_x && $oy1 >= $y2} { set blocked 1 } }
      }
    }
    if {!$blocked} { lappend strips [list $side $name $distance] }
  }
}
set limit $::env(FIGURES_GAP_LIMIT_UM)
foreach gap $gaps {
  lassign $gap kind first second width
  if {$width > $limit} { lappend broken [format "%s between %s and %s is %.3f um, over %s um" $kind $first $second $width $limit] }
}
if {![llength $gaps]} { fail "no two slices face each other" }
if {$slice_utilization > $::env(FIGURES_UTILIZATION_LIMIT)} {
  lappend broken [format "slice utilization %.2f%% over %s%%" $slice_utilization $::env(FIGURES_UTILIZATION_LIMIT)]
}

# REPORT
set report [open $::env(FIGURES_REPORT) w]
puts $report "PARTITIONS"
puts $report "slice      $::env(FIGURES_SLICE_DB)"
puts $report "top        $::env(FIGURES_TOP_DB)"
puts $report ""
puts $report "UTILIZATION (fill and decap left out)"
puts $report [format "ni_slice  outline %.3f x %.3f um, core %.1f um2, cells %.1f, taps %.1f, macros %.1f um2: %.2f%% (limit %s%%)" \
  [expr {[lindex $slice_outline 2] - [lindex $slice_outline 0]}] [expr {[lindex $slice_outline 3] - [lindex $slice_outline 1]}] \
  $slice_core [dict get $slice_areas cells] [dict get $slice_areas taps] [dict get $slice_areas macros] $slice_utilization \
  $::env(FIGURES_UTILIZATION_LIMIT)]
puts $report [format "ni_top    outline %.3f x %.3f um, core %.1f um2, slices %.1f um2, free %.1f um2, cells %.1f, taps %.1f um2: %.2f%% of the free area" \
  [expr {[lindex $die 2] - [lindex $die 0]}] [expr {[lindex $die 3] - [lindex $die 1]}] $core_area $slice_area $free_area \
  [dict get $top_areas cells] [dict get $top_areas taps] $top_utilization]
puts $report ""
puts $report "SLICE INSTANCES (um)"
dict for {name box} $slices { puts $report [format "%-9s %9.3f %9.3f %9.3f %9.3f" $name {*}$box] }
puts $report ""
puts $report "GAPS BETWEEN SLICES (limit $limit um)"
foreach gap [lsort -index 1 $gaps] { puts $report [format "%-8s %-9s %-9s %8.3f um" {*}$gap] }
puts $report ""
puts $report "STRIPS TO THE BLOCK EDGE"
foreach strip [lsort -index 1 $strips] { puts $report [format "%-6s %-9s %8.3f um" {*}$strip] }
puts $report ""
puts $report "LIMITS"
if {[llength $broken]} {
  foreach line $broken { puts $report "BROKEN $line" }
} else {
  puts $report "all met"
}
close $report

set widths {}
foreach kind {spine channel} {
  set values [lmap gap $gaps { if {[lindex $gap 0] ne $kind} continue; lindex $gap 3 }]
  if {[llength $values]} { lappend widths [format "%s %.3f to %.3f um" $kind [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]] }
}
set line [format "partitions: slice utilization %.2f%%, top %.2f%% of the free area, %s" $slice_utilization $top_utilization [join $widths {, }]]
puts $line
set handle [open [file rootname $::env(FIGURES_REPORT)].summary w]
puts $handle $line
foreach entry $broken { puts $handle "BROKEN $entry" }
close $handle
if {[llength $broken]} { fail "[llength $broken] partition limits broken, see $::env(FIGURES_REPORT)" }
