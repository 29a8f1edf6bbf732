source [file dirname [info script]]/flat_design.tcl

set mode $::env(FIGURES_MODE)
set corner $::env(FIGURES_CORNER)
if {![dict exists {ss max ff min} $corner]} { fail "flat timing runs at ss (setup) or ff (hold), not $corner" }
set side [dict get {ss max ff min} $corner]
set check [dict get {max setup min hold} $side]
set started [clock seconds]
set annotation [load_flat_design $mode $corner]

# SLACK
set to_ns [expr {[sta::unit_scale time] * 1e9}]
set worst [expr {[worst_slack -$side] * $to_ns}]
set total [expr {[total_negative_slack -$side] * $to_ns}]
set violations [sta::endpoint_violation_count $side]

# SLACK BY LEVEL
# The worst endpoints of each path group, sorted by where they start and end. Paths that cross a
# slice boundary are the ones that neither level's own sign-off run times with the slice's cells.
set ends [find_timing_paths -path_delay $side -group_path_count $::env(FIGURES_PATHS) -endpoint_path_count 1]
set counts {}
set worst_slacks {}
set worst_ends {}
foreach end $ends {
  set from [level_of [get_full_name [get_property $end startpoint]]]
  set to [level_of [get_full_name [get_property $end endpoint]]]
  if {$from eq "top" && $to eq "top"} {
    set kind "top to top"
  } elseif {$from eq $to} {
    set kind "inside a slice"
  } elseif {$from eq "top"} {
    set kind "top to slice"
  } elseif {$to eq "top"} {
    set kind "slice to top"
  } else {
    set kind "slice to slice"
  }
  dict incr counts $kind
  set slack [expr {[get_property $end slack] * $to_ns}]
  if {![dict exists $worst_slacks $kind] || $slack < [dict get $worst_slacks $kind]} {
    dict set worst_slacks $kind $slack
    dict set worst_ends $kind [get_full_name [get_property $end endpoint]]
  }
}

# WORST PATHS
sta::redirect_string_begin
report_checks -path_delay $side -group_path_count $::env(FIGURES_REPORTED_PATHS) -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
set paths [sta::redirect_string_end]
if {![regexp {slack \((MET|VIOLATED)\)} $paths]} { fail "the $check path report holds no path" }

# REPORT
set report [open $::env(FIGURES_REPORT) w]
puts $report "FLAT TIMING $mode $corner $check"
puts $report "slice      $::env(FIGURES_SLICE_OUT)"
puts $report "top        $::env(FIGURES_TOP_OUT)"
puts $report "sdc        $::env(FIGURES_SDC)"
puts $report "clocks     $::env(FIGURES_CLOCKS)"
puts $report ""
puts $report "ANNOTATION"
puts $report [join $annotation \n]
puts $report ""
puts $report "SLACK"
puts $report [format "worst %s slack     %.4f ns" $check $worst]
puts $report [format "total negative slack %.4f ns" $total]
puts $report [format "endpoints below zero %d" $violations]
puts $report ""
puts $report "SLACK BY LEVEL (the $::env(FIGURES_PATHS) worst endpoints of each path group)"
puts $report [format "%-16s %10s %6s  %s" path worst_ns count "worst endpoint"]
foreach kind {"inside a slice" "top to slice" "slice to top" "slice to slice" "top to top"} {
  if {![dict exists $counts $kind]} {
    puts $report [format "%-16s %10s %6d" $kind - 0]
    continue
  }
  puts $report [format "%-16s %10.4f %6d  %s" $kind [dict get $worst_slacks $kind] [dict get $counts $kind] [dict get $worst_ends $kind]]
}
puts $report ""
puts $report "WORST PATHS"
puts $report $paths
close $report

set summary [format "flat-timing %s %s %s: worst %.4f ns, total %.4f ns, %d endpoints below zero, clocks %s, %d s" \
  $mode $corner $check $worst $total $violations $::env(FIGURES_CLOCKS) [expr {[clock seconds] - $started}]]
puts $summary
set handle [open [file rootname $::env(FIGURES_REPORT)].summary w]
puts $handle $summary
close $handle

if {$::env(FIGURES_FAIL_ON_VIOLATION) && $violations > 0} {
  fail "$violations $check endpoints below zero in $mode at $corner"
}
