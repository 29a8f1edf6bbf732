source [file dirname [info script]]/flat_design.tcl

read_libraries tt
read_netlists $::env(FIGURES_SLICE_OUT)/layout/final.v $::env(FIGURES_TOP_OUT)/layout/final.v

# CELLS BY FLAVOUR
# The kit names the threshold flavour in the last part of each cell name.
set flavours {L LVT R RVT SL SLVT SRAM SRAM}
set counts {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  set name [get_property $instance ref_name]
  set area [get_property [get_property $instance liberty_cell] area]
  if {$name in $::env(FIGURES_MACROS)} {
    set flavour macro
  } elseif {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> tag] && [dict exists $flavours $tag]} {
    set flavour [dict get $flavours $tag]
  } else {
    fail "no threshold flavour known for [get_full_name $instance] ($name)"
  }
  set level [level_of [get_full_name $instance]]
  dict incr counts $level,$flavour,count
  dict set counts $level,$flavour,area [expr {([dict exists $counts $level,$flavour,area] ? [dict get $counts $level,$flavour,area] : 0.0) + $area}]
}

proc figure {level flavour kind} {
  global counts
  if {[dict exists $counts $level,$flavour,$kind]} { return [dict get $counts $level,$flavour,$kind] }
  return 0
}

# Every slice instance must hold exactly the cells of the first.
foreach level {u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7} {
  foreach flavour {LVT RVT SLVT SRAM macro} {
    if {[figure $level $flavour count] != [figure u_slice0 $flavour count]} { fail "$level differs from u_slice0 in $flavour cells" }
  }
}

# SHARES
# Shares are of standard cells. The total is the top's own cells and the eight slices.
set rows {}
set broken {}
set summary {}
foreach {label levels} {ni_slice u_slice0 ni_top top total {top u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}} {
  set row [list $label]
  foreach kind {count area} {
    set cells 0.0
    set slvt 0.0
    foreach flavour {LVT RVT SLVT SRAM} {
      set value 0.0
      foreach level $levels { set value [expr {$value + [figure $level $flavour $kind]}] }
      dict set row_values $kind,$flavour $value
      set cells [expr {$cells + $value}]
    }
    if {$cells == 0} { fail "$label holds no standard cell" }
    dict set row_values $kind,share [expr {100.0 * [dict get $row_values $kind,SLVT] / $cells}]
    dict set row_values $kind,cells $cells
  }
  set macros 0
  foreach level $levels { incr macros [figure $level macro count] }
  lappend rows [format "%-9s %8d %8d %8d %6d %7d %7.2f  %10.1f %10.1f %10.1f %7.2f" $label \
    [expr {int([dict get $row_values count,LVT])}] [expr {int([dict get $row_values count,RVT])}] \
    [expr {int([dict get $row_values count,SLVT])}] [expr {int([dict get $row_values count,SRAM])}] $macros \
    [dict get $row_values count,share] [dict get $row_values area,LVT] [dict get $row_values area,RVT] \
    [dict get $row_values area,SLVT] [dict get $row_values area,share]]
  lappend summary [format "%s %.2f%% of cells (%.2f%% of area)" $label [dict get $row_values count,share] [dict get $row_values area,share]]
  if {[dict get $row_values count,share] > $::env(FIGURES_SLVT_CAP)} {
    lappend broken [format "%s SLVT %.2f%% of cells over %s%%" $label [dict get $row_values count,share] $::env(FIGURES_SLVT_CAP)]
  }
}

# REPORT
set report [open $::env(FIGURES_REPORT) w]
puts $report "THRESHOLD FLAVOURS"
puts $report "slice      $::env(FIGURES_SLICE_OUT)/layout/final.v"
puts $report "top        $::env(FIGURES_TOP_OUT)/layout/final.v"
puts $report ""
puts $report [format "%-9s %8s %8s %8s %6s %7s %7s  %10s %10s %10s %7s" level LVT RVT SLVT SRAM macros SLVT% \
  LVT_um2 RVT_um2 SLVT_um2 SLVT%]
puts $report [join $rows \n]
puts $report ""
puts $report "LIMIT (SLVT at most $::env(FIGURES_SLVT_CAP)% of the standard cells at every level)"
if {[llength $broken]} {
  foreach line $broken { puts $report "BROKEN $line" }
} else {
  puts $report "all met"
}
close $report

set line "vt-share SLVT: [join $summary {, }]"
puts $line
set handle [open [file rootname $::env(FIGURES_REPORT)].summary w]
puts $handle $line
foreach entry $broken { puts $handle "BROKEN $entry" }
close $handle
if {[llength $broken]} { fail "SLVT over $::env(FIGURES_SLVT_CAP)% of the cells, see $::env(FIGURES_REPORT)" }
