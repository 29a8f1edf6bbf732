# FLAT MARGINS FOR THE TOP'S ECO
# The top's ECO times the slices by their views. flow/scripts/flat_slack.tcl times the same layout flat
# and writes the flat slack of each endpoint that the top sees. Where the flat slack is lower than the
# top's own, the difference is the part of the path that the views do not show (a slow edge into a
# slice, or the flat mean clock arrival that the port budgets count from). Each endpoint keeps that
# difference as extra margin, taken once before any edit, so that the passes that mend setup and
# hold aim at the flat figure.
# ECO_FLAT_SLACK lists side:file pairs, side max (setup) or min (hold); for an endpoint in several
# files of one side the lowest flat slack counts. Without ECO_FLAT_SLACK every extra margin is zero.
# Sourced with the routed database, its parasitics and the constraints loaded.

array unset ::flat_extra
set ::flat_extra_max(max) 0.0
set ::flat_extra_max(min) 0.0

# The endpoint's own slack in ps: a pin by its name, or a port.
proc flat_view_slack {name side} {
  set property [dict get {max slack_max min slack_min} $side]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} { return "" }
    set pin [sta::get_port_pin_error port $port]
  }
  set slack [get_property $pin $property]
  if {$slack eq "" || $slack eq "INF" || $slack eq "-INF" || abs($slack) > 1e20} { return "" }
  return $slack
}

proc flat_margin_load {} {
  if {![info exists ::env(ECO_FLAT_SLACK)] || $::env(ECO_FLAT_SLACK) eq ""} { return }
  set flat {}
  foreach item $::env(ECO_FLAT_SLACK) {
    if {![regexp {^(max|min):(.+)$} $item -> side file]} { error "ECO_FLAT_SLACK: $item is not side:file" }
    if {![file readable $file]} { error "ECO_FLAT_SLACK: $file is missing" }
    set handle [open $file]
    set count 0
    while {[gets $handle line] >= 0} {
      if {[string match "#*" $line] || $line eq ""} continue
      if {[llength $line] != 2 || ![string is double [lindex $line 1]]} { error "$file: unparsed line: $line" }
      lassign $line name slack
      if {![dict exists $flat $side $name] || $slack < [dict get $flat $side $name]} { dict set flat $side $name $slack }
      incr count
    }
    close $handle
    if {$count == 0} { error "ECO_FLAT_SLACK: $file holds no endpoint" }
  }
  report_checks -path_delay max -format end -group_path_count 1 > /dev/null
  foreach side {max min} {
    set kept 0
    set missing 0
    if {![dict exists $flat $side]} continue
    dict for {name slack} [dict get $flat $side] {
      set view [flat_view_slack $name $side]
      if {$view eq ""} { incr missing; continue }
      set extra [expr {$view - $slack}]
      if {$extra <= 0.5} continue
      set ::flat_extra($side,$name) $extra
      set ::flat_extra_max($side) [expr {max($::flat_extra_max($side), $extra)}]
      incr kept
    }
    puts [format "ECO flat margins (%s): %d endpoints over the top's own slack by up to %.1f ps, %d not found here" \
      [dict get {max setup min hold} $side] $kept $::flat_extra_max($side) $missing]
  }
}

proc flat_extra {side name} {
  if {[info exists ::flat_extra($side,$name)]} { return $::flat_extra($side,$name) }
  return 0.0
}

# Path ends under margin by their slack less the endpoint's extra margin, worst first, as
# {endpoint effective_slack path_end}; at most count of them.
# Without extra margins on this side, the search is the plain one: count paths a path group, in
# the timer's order.
proc flat_failing_ends {side margin count args} {
  set extra $::flat_extra_max($side)
  set found {}
  foreach path_end [find_timing_paths -path_delay $side {*}$args -group_path_count [expr {$extra > 0 ? $count * 4 : $count}] \
                      -endpoint_path_count 1 -slack_max [expr {$margin + $extra}] -sort_by_slack] {
    set name [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e12 - [flat_extra $side $name]}]
    if {$slack < $margin} { lappend found [list $name $slack $path_end] }
  }
  if {$extra <= 0} { return $found }
  return [lrange [lsort -real -index 1 $found] 0 [expr {$count - 1}]]
}

flat_margin_load
