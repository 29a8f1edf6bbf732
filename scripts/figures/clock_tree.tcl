source [file dirname [info script]]/flat_design.tcl

set corner $::env(FIGURES_CORNER)
set mode $::env(FIGURES_MODE)
if {$::env(FIGURES_CLOCKS) ne "propagated"} { fail "clock latency needs propagated clocks" }
set started [clock seconds]
set annotation [load_flat_design $mode $corner]
set to_ps [expr {1e12}]

# Arrival of the rising edge at a pin, early and late, in seconds from the clock edge. Every sink is
# a rising-edge register or macro, so a tree that inverts shows half a period of extra latency.
proc rising_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} { return {} }
    lappend times [$path arrival]
  }
  return $times
}

proc statistics {values} {
  set count [llength $values]
  if {!$count} { return {0 0 0 0} }
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [list $count [tcl::mathfunc::min {*}$values] [expr {$sum / $count}] [tcl::mathfunc::max {*}$values]]
}

# SINKS
# Register clock pins and every clock pin of a memory macro. Clock gates are no registers here.
set sinks {}
foreach clock $::env(FIGURES_CLOCK_NAMES) {
  if {[get_clocks -quiet $clock] eq ""} { fail "the $mode constraints define no clock $clock" }
  set rising [all_registers -rise_clock $clock -clock_pins]
  set falling [expr {[llength [all_registers -clock $clock -clock_pins]] - [llength $rising]}]
  if {$falling} { fail "$falling registers on $clock take the falling edge, which this script does not measure" }
  foreach pin $rising { dict set sinks [get_full_name $pin] [list $clock $pin] }
}
set macro_pins 0
foreach macro $::env(FIGURES_MACROS) {
  foreach instance [get_cells -hierarchical -quiet -filter "ref_name == $macro" *] {
    foreach pin [get_pins -of_objects $instance] {
      if {![get_property $pin is_clock]} continue
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1 || [get_full_name $clocks] ni $::env(FIGURES_CLOCK_NAMES)} {
        fail "macro clock pin [get_full_name $pin] sees the clocks [get_full_name $clocks]"
      }
      dict set sinks [get_full_name $pin] [list [get_full_name $clocks] $pin]
      incr macro_pins
    }
  }
}
if {!$macro_pins} { fail "no clock pin of a memory macro found" }

# LATENCY AT EVERY SINK
# Late latency carries the 5% late derate and is held to the insertion cap. Skew and the level budgets
# use the midway between early and late, which is the underated latency.
set groups {}
set unreached {}
dict for {name entry} $sinks {
  lassign $entry clock pin
  set times [rising_arrival $pin]
  if {![llength $times]} {
    lappend unreached $name
    continue
  }
  lassign $times early late
  set middle [expr {($early + $late) / 2}]
  set level [level_of $name]
  foreach group [list $clock $clock,$level] {
    dict lappend groups $group,early [expr {$early * $to_ps}]
    dict lappend groups $group,late [expr {$late * $to_ps}]
    dict lappend groups $group,middle [expr {$middle * $to_ps}]
  }
  dict lappend groups $clock,$level,names $name
}
if {[llength $unreached]} { fail "no clock arrival at [llength $unreached] sinks, such as [join [lrange $unreached 0 4] {, }]" }

# SLICE CLOCK PINS
# The arrival at a slice's clk pin is taken at the leaf pins that the pin's net reaches inside the
# slice. The top's share is the latest of them, and the slice's share runs from the earliest.
set boundary {}
for {set slice 0} {$slice < 8} {incr slice} {
  set net [get_nets -quiet u_slice$slice/clk]
  if {$net eq ""} { fail "no net u_slice$slice/clk" }
  set arrivals {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set times [rising_arrival $pin]
    if {![llength $times]} { fail "no clock arrival at [get_full_name $pin]" }
    lappend arrivals [expr {[tcl::mathop::+ {*}$times] / 2 * $to_ps}]
  }
  if {![llength $arrivals]} { fail "the clk pin of u_slice$slice reaches no cell" }
  dict set boundary u_slice$slice [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}

# BUDGETS
set cap $::env(FIGURES_INSERTION_CAP_PS)
set skew_cap $::env(FIGURES_SKEW_CAP_PS)
set top_budget $::env(FIGURES_TOP_BUDGET_PS)
set slice_budget $::env(FIGURES_SLICE_BUDGET_PS)
set broken {}
set lines {}
set summary {}
foreach clock $::env(FIGURES_CLOCK_NAMES) {
  if {![dict exists $groups $clock,late]} { fail "$clock reaches no sink" }
  lassign [statistics [dict get $groups $clock,late]] count late_min late_mean late_max
  lassign [statistics [dict get $groups $clock,middle]] count middle_min middle_mean middle_max
  set skew [expr {$middle_max - $middle_min}]
  lappend lines [format "%-9s %6d sinks  insertion late %6.1f ps (cap %s)  skew %6.1f ps (cap %s)" \
    $clock $count $late_max $cap $skew $skew_cap]
  lappend summary [format "%s insertion %.1f ps, skew %.1f ps" $clock $late_max $skew]
  if {$late_max > $cap} { lappend broken [format "%s insertion %.1f ps over %s ps" $clock $late_max $cap] }
  if {$skew > $skew_cap} { lappend broken [format "%s skew %.1f ps over %s ps" $clock $skew $skew_cap] }
}
set top_share 0.0
set slice_share 0.0
set slice_lines {}
dict for {slice entry} $boundary {
  lassign $entry first last pins
  if {![dict exists $groups clk,$slice,middle]} { fail "clk reaches no sink in $slice" }
  set sinks_inside [llength [dict get $groups clk,$slice,middle]]
  set inside [expr {[tcl::mathfunc::max {*}[dict get $groups clk,$slice,middle]] - $first}]
  set top_share [expr {max($top_share, $last)}]
  set slice_share [expr {max($slice_share, $inside)}]
  lappend slice_lines [format "%-9s %4d pin loads  clk pin %6.1f to %6.1f ps  inside %6.1f ps over %d sinks" \
    $slice $pins $first $last $inside $sinks_inside]
  if {$last > $top_budget} { lappend broken [format "clk port to %s pin %.1f ps over %s ps" $slice $last $top_budget] }
  if {$inside > $slice_budget} { lappend broken [format "inside %s %.1f ps over %s ps" $slice $inside $slice_budget] }
}
lappend summary [format "clk to slice pins %.1f ps, inside slices %.1f ps" $top_share $slice_share]

# REPORT
set report [open $::env(FIGURES_REPORT) w]
puts $report "CLOCK TREE $mode $corner"
puts $report "slice      $::env(FIGURES_SLICE_OUT)"
puts $report "top        $::env(FIGURES_TOP_OUT)"
puts $report "sdc        $::env(FIGURES_SDC)"
puts $report "clocks     $::env(FIGURES_CLOCKS)"
puts $report ""
puts $report "ANNOTATION"
puts $report [join $annotation \n]
puts $report ""
puts $report "INSERTION AND SKEW ([expr {[dict size $sinks] - $macro_pins}] register and $macro_pins macro clock pins)"
puts $report [join $lines \n]
puts $report ""
puts $report "SLICE CLOCK PINS (midway latency; budgets $top_budget ps to the pin, $slice_budget ps inside)"
puts $report [join $slice_lines \n]
puts $report ""
puts $report "LATENCY BY LEVEL (ps)"
puts $report [format "%-9s %-9s %6s %8s %8s %8s %8s %8s %8s" clock level sinks early_min mid_min mid_mean mid_max late_max mid_spread]
foreach clock $::env(FIGURES_CLOCK_NAMES) {
  foreach level {top u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7} {
    if {![dict exists $groups $clock,$level,middle]} continue
    lassign [statistics [dict get $groups $clock,$level,early]] count early_min
    lassign [statistics [dict get $groups $clock,$level,middle]] count middle_min middle_mean middle_max
    lassign [statistics [dict get $groups $clock,$level,late]] count late_min late_mean late_max
    puts $report [format "%-9s %-9s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $clock $level $count \
      $early_min $middle_min $middle_mean $middle_max $late_max [expr {$middle_max - $middle_min}]]
  }
}
puts $report ""
puts $report "LATEST AND EARLIEST SINKS (midway, ps)"
foreach clock $::env(FIGURES_CLOCK_NAMES) {
  set ranked {}
  foreach level {top u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7} {
    if {![dict exists $groups $clock,$level,names]} continue
    foreach name [dict get $groups $clock,$level,names] value [dict get $groups $clock,$level,middle] {
      lappend ranked [list $value $name]
    }
  }
  set ranked [lsort -real -index 0 $ranked]
  foreach entry [concat [lrange $ranked end-4 end] [lrange $ranked 0 4]] {
    puts $report [format "%-9s %8.1f  %s" $clock {*}$entry]
  }
}
puts $report ""
puts $report "BUDGETS"
if {[llength $broken]} {
  foreach line $broken { puts $report "BROKEN $line" }
} else {
  puts $report "all met"
}
close $report

set line [format "clock-tree %s %s: %s, clocks %s, %d s" $mode $corner [join $summary {; }] $::env(FIGURES_CLOCKS) \
  [expr {[clock seconds] - $started}]]
puts $line
set handle [open [file rootname $::env(FIGURES_REPORT)].summary w]
puts $handle $line
foreach entry $broken { puts $handle "BROKEN $entry" }
close $handle

if {[llength $broken]} { fail "[llength $broken] clock budgets broken at $corner, see $::env(FIGURES_REPORT)" }
