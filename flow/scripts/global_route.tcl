source $::env(FLOW_DIR)/scripts/setup.tcl

# The SDC reads its port budgets off the built tree only when told that the tree exists.
set ::clock_tree_built 1
load_stage cts
free_test_inputs
keep_out_cells
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set reports $out/reports
file mkdir $reports

# GLOBAL ROUTE
flow_routing_layers
# LAYER_ADJUSTMENT is one fraction for M2 up to the signal layer, or layer and fraction pairs.
if {[llength $::env(LAYER_ADJUSTMENT)] == 1} {
  set_global_routing_layer_adjustment M2-$::env(SIGNAL_LAYER) $::env(LAYER_ADJUSTMENT)
} else {
  foreach {layer fraction} $::env(LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $fraction
  }
}
pin_access
# The top may leave thin overflow along the spine to the detailed router (GR_ALLOW_CONGESTION).
set congestion_args [list -congestion_iterations $::env(GR_ITERATIONS)]
if {$::env(GR_ALLOW_CONGESTION)} { lappend congestion_args -allow_congestion }
global_route {*}$congestion_args -congestion_report_file $reports/global_route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# GR_REPAIR=0 leaves it out at the top, where every incremental route reruns the overflow
# iterations over the whole block.
# The margins cover what routing added on run slice-r3: slew up to 355.6 ps against 320 after
# extraction, hold 7 ps and setup 21 ps worse at sign-off than on global routes.
estimate_parasitics -global_routing
if {$::env(GR_REPAIR)} {
  # GR_MAX_SLEW_PS bounds slew below the 320 ps limit here too. On the top's dense spine buses the
  # routed nets carry about 1.3 times the capacitance that global routes estimate (u_merge.row1_flit[22]
  # in run top-r7: 25.4 fF on its global routes, 32.9 fF in the sign-off SPEF of its routed layout),
  # and sign-off counted 203 pins at SS over 320 ps where repair here had seen two.
  if {[info exists ::env(GR_MAX_SLEW_PS)] && $::env(GR_MAX_SLEW_PS) ne ""} {
    set_max_transition $::env(GR_MAX_SLEW_PS) [current_design]
  }
  repair_design -slew_margin 15 -cap_margin 10
  global_route -start_incremental
  legalize
  global_route -end_incremental -congestion_report_file $reports/global_route_repair_design.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 25 -skip_last_gasp
  repair_timing -hold -hold_margin 12
  global_route -start_incremental
  legalize
  global_route -end_incremental -congestion_report_file $reports/global_route_repair_timing.rpt
}
# CLOCK DETOURS
if {[info exists ::env(CLOCK_DETOUR_UM)] && $::env(CLOCK_DETOUR_UM) ne ""} {
  source $::env(FLOW_DIR)/scripts/clock_detours.tcl
  report_clock_detours "after the global route" $::env(CLOCK_DETOUR_UM)
}
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -scenes ss -group_path_count 10 -digits 1 > $reports/global_route_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 > $reports/global_route_hold_ff.txt
foreach {scene side} {ss max ff min} {
  puts "worst slack $scene $side: [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]]"
}

save_stage global_route
