source $::env(FLOW_DIR)/scripts/setup.tcl

# One corner a session, so that each corner's arrivals are its own.
set corner $::env(REPORT_CORNER)
set stage $::env(REPORT_STAGE)
set ::clock_tree_built 1
read_libraries [list $corner]
read_db $out/$stage.odb
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
switch $stage {
  cts - placed { estimate_parasitics -placement }
  final { read_spef $out/final.spef }
  default { estimate_parasitics -global_routing }
}
report_checks -path_delay max -format end -group_path_count 1 > /dev/null

proc arrival_ps {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} { return "" }
  return [expr {[$path arrival] * 1e12}]
}

proc statistics {values} {
  set count [llength $values]
  if {!$count} { return "none" }
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "%5d pins  min %6.1f  mean %6.1f  max %6.1f  spread %6.1f ps" \
    $count $low [expr {$sum / $count}] $high [expr {$high - $low}]]
}

# SINK CLASSES
# Register clock pins behind a clock gate, registers on the free tree, memory clock pins, clock-gate
# clock pins, and the registers that take or drive a port.
set gated {}
set free {}
set port_pins {}
set port_registers {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [$path_end pin]]] 1
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
  set start [[$path_end path] start_path]
  dict set port_registers [get_full_name [get_cells -of_objects [$start pin]]] 1
}
foreach pin [all_registers -clock_pins] {
  set time [arrival_ps $pin]
  if {$time eq ""} continue
  set cell [get_full_name [get_cells -of_objects $pin]]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fake* $master]} {
    lappend macro $time
  } elseif {[regexp {^ICG} $master]} {
    continue
  } else {
    if {[dict exists $port_registers $cell]} { lappend port_pins $time }
    # The tree builder names each net after its root, so a leaf of the free tree ends in clk.
    if {[regexp {(^|_\d+_)clk(_regs)?$} [get_full_name [get_nets -of_objects $pin]]]} {
      lappend free $time
    } else {
      lappend gated $time
    }
  }
}
set gate_pins {}
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  set time [arrival_ps [get_pins -of_objects $cell -filter "name == CLK"]]
  if {$time ne ""} { lappend gate_pins $time }
}
if {![info exists macro]} { set macro {} }
set block_pins {}
foreach cell [get_cells -quiet -filter "ref_name == ni_slice" *] {
  set time [arrival_ps [get_pins -of_objects $cell -filter "name == clk"]]
  if {$time ne ""} { lappend block_pins $time }
}

# The clock port's own arrival, at the cells it drives, so that the insertion below the pin can be
# told apart from the driver that the SDC puts in front of it.
set port_times {}
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  set time [arrival_ps $pin]
  if {$time ne ""} { lappend port_times $time }
}
if {![llength $port_times]} { error "no arrival at the loads of the clk port" }
set pin_ps [tcl::mathfunc::min {*}$port_times]

puts "CLOCK REPORT $::env(LEVEL) $stage $corner"
puts "  free registers   [statistics $free]"
puts "  gated registers  [statistics $gated]"
puts "  memory pins      [statistics $macro]"
puts "  clock-gate pins  [statistics $gate_pins]"
puts "  port registers   [statistics $port_pins]"
if {[llength $block_pins]} { puts "  slice clock pins [statistics $block_pins]" }

# Mean and largest register and memory arrival below the clk pin, which the top's tree balances to.
set sinks [concat $free $gated $macro]
set mean [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]
file mkdir $out/reports
set summary [open $out/reports/clock_${stage}_$corner.txt w]
puts $summary [format "pin_ps %.1f" $pin_ps]
puts $summary [format "inside_mean_ps %.1f" [expr {$mean - $pin_ps}]]
puts $summary [format "inside_max_ps %.1f" [expr {[tcl::mathfunc::max {*}$sinks] - $pin_ps}]]
close $summary
puts "  all sinks        [statistics [concat $free $gated $macro]]"
