# FLAT SLACK OF THE TOP'S ENDPOINTS
# The top's flow times the slices by their views, which hold each input as one scalar check at an
# ideal edge, while the layout takes its input delays from the mean clock arrival of the top's own
# registers. Timed flat, with the slices' cells and wires, the same paths read differently: a slow
# edge from a long top wire costs the first gates inside the slice, and the mean arrival of all
# registers lies earlier. This script times the top flat, one corner a session, and writes the flat
# slack of each endpoint that the top's own timing sees: each input pin of a slice (the worst of the
# leaf pins that it drives inside that slice) and each data pin of the top's own registers and each output port. The ECO's
# hold pass compares these figures with its own and keeps the difference as extra margin.
# Inputs (environment): FLAT_MODE, FLAT_CORNER (ss for setup, ff for hold), FLAT_SDC, FLAT_SLICE_NETLIST,
# FLAT_SLICE_SPEF, FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_OUT, and the FIGURES_* settings that
# scripts/figures/flat_design.tcl reads (libraries, macros, annotation floor).
source $::env(FLAT_DESIGN_TCL)

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {![dict exists {ss max ff min} $corner]} { fail "flat slack runs at ss (setup) or ff (hold), not $corner" }
set side [dict get {ss max ff min} $corner]
set property [dict get {max slack_max min slack_min} $side]
set started [clock seconds]

read_libraries $corner
read_netlists $::env(FLAT_SLICE_NETLIST) $::env(FLAT_TOP_NETLIST)
read_constraints $mode $corner $::env(FLAT_SDC)
set annotation [read_parasitics $::env(FLAT_SLICE_SPEF) $::env(FLAT_TOP_SPEF)]
puts [join $annotation \n]

set to_ps [expr {[sta::unit_scale time] * 1e12}]
set worst [expr {[worst_slack -$side] * $to_ps}]

proc ps {value} {
  global to_ps
  if {$value eq "" || $value eq "INF" || $value eq "-INF" || abs($value) > 1e20} { return "" }
  return [expr {$value * $to_ps}]
}

set out [open $::env(FLAT_OUT).tmp w]
puts $out "# flat $side slack (ps) of the top's endpoints, mode $mode, corner $corner: written by flow/scripts/flat_slack.tcl"
set slice_pins 0
set register_pins 0

# SLICE INPUTS: the worst slack of the leaf loads that a slice's input pin reaches inside that slice.
for {set slice 0} {$slice < 8} {incr slice} {
  foreach pin [get_pins u_slice$slice/*] {
    if {[get_property $pin direction] ne "input"} continue
    set worst_here ""
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set load [$iterator next]
      if {![$load is_leaf] || ![$load is_load]} continue
      if {![string match u_slice$slice/* [get_full_name $load]]} continue
      set slack [ps [get_property $load $property]]
      if {$slack eq ""} continue
      if {$worst_here eq "" || $slack < $worst_here} { set worst_here $slack }
    }
    $iterator finish
    if {$worst_here eq ""} continue
    puts $out [format "%s %.2f" [get_full_name $pin] $worst_here]
    incr slice_pins
  }
}

# TOP REGISTERS: the data pins of the top's own registers, by their leaf names.
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {[string match u_slice* $name]} continue
  set slack [ps [get_property $pin $property]]
  if {$slack eq ""} continue
  puts $out [format "%s %.2f" $name $slack]
  incr register_pins
}
# OUTPUT PORTS, where a slice drives one straight or through the top's cells.
set port_pins 0
foreach port [all_outputs] {
  set pin [sta::get_port_pin_error port $port]
  set slack [ps [get_property $pin $property]]
  if {$slack eq ""} continue
  puts $out [format "%s %.2f" [get_full_name $port] $slack]
  incr port_pins
}
close $out
if {$slice_pins < 1000} { fail "only $slice_pins slice input pins have a flat slack" }
if {$register_pins < 1000} { fail "only $register_pins top register pins have a flat slack" }
file rename -force $::env(FLAT_OUT).tmp $::env(FLAT_OUT)
puts [format "flat-slack %s %s %s: worst %.1f ps, %d slice input pins, %d top register pins, %d output ports, %d s" \
  $mode $corner $side $worst $slice_pins $register_pins $port_pins [expr {[clock seconds] - $started}]]
