source $::env(FLOW_DIR)/scripts/setup.tcl
load_stage placed
estimate_parasitics -placement
set reports $out/reports
file mkdir $reports

# SETUP AT SS
report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 1 > $reports/placed_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 > $reports/placed_hold_ff.txt

set metrics [open $reports/placed_metrics.txt w]
foreach {name scene side} {wns_ss_ps ss max hold_ss_ps ss min hold_ff_ps ff min} {
  puts $metrics "$name [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]]"
}
puts $metrics "tns_ss_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]]]"

# AREA AND UTILIZATION
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $metrics "cells $cells"
puts $metrics "cell_area_um2 [format %.0f $cell_area]"
puts $metrics "macro_area_um2 [format %.0f $macro_area]"
puts $metrics "core_area_um2 [format %.0f $core_area]"
puts $metrics "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
close $metrics

# DESIGN CHECKS
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt
check_setup -verbose > $reports/placed_check_setup.txt

# CONGESTION
# A global route of the placed design gives the overflow that routing will meet. At the top it takes
# over half an hour, so make runs it there only on request (top-congestion). A trial reads it without
# rip-up (CONGESTION_ITERATIONS=0), which shows where the demand is in minutes.
if {$::env(CONGESTION)} {
  set_routing_layers -signal M2-$::env(SIGNAL_LAYER) -clock M2-$::env(SIGNAL_LAYER)
  set_global_routing_layer_adjustment M2-$::env(SIGNAL_LAYER) 0.25
  global_route -allow_congestion -congestion_iterations $::env(CONGESTION_ITERATIONS) -congestion_report_file $reports/placed_congestion.rpt -verbose
}
