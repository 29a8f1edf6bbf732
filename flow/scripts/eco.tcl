source $::env(FLOW_DIR)/scripts/setup.tcl

# The SDC reads its port budgets off the built tree only when told that the tree exists.
set ::clock_tree_built 1
load_stage routed
free_test_inputs
keep_out_cells
set_propagated_clock [all_clocks]
flow_routing_layers
set block [ord::get_db_block]
set reports $out/reports

# Only the nets that the repair touches are routed again. Repair builds their buffer trees on
# placement estimates, since the routed database keeps global routes of some nets that do not reach
# every pin (RSZ-0074 on a net of the mwr_ready path, run slice-r2).
# Without ECO_ROUTE the stage makes no estimate at all, so that the timer keeps the extracted
# parasitics of every net through each swap.
if {$::env(ECO_ROUTE)} {
  global_route -start_incremental
  estimate_parasitics -placement
}

# PARASITICS OF THE ROUTED NETS
# The routed database's SPEF comes from a session of its own (extract.tcl), since extraction rewrites
# the wires that it reads. The kit has one extraction rule set; its parasitics go into every corner.
foreach corner {ss tt ff} { read_spef -corner $corner $out/eco_before.spef }
# The port budgets count from the mean clock arrival, which the SDC reads when it is sourced: read
# once more with the SPEF in place, it picks sign-off's reference register (input paths of run
# slice-r7 read 7.6 ps worse with the reference taken before the SPEF: mwr_addr[4] -25.6 ps against
# sign-off's -18.0; -18.3 after this).
read_constraints
set_propagated_clock [all_clocks]
free_test_inputs
foreach {scene side} {ss max ff min} {
  puts "before the ECO, worst slack $scene $side: [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]]"
}
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_before.txt
report_checks -path_delay max -scenes ss -group_path_count 10 -digits 1 > $reports/eco_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 > $reports/eco_hold_ff.txt

# ECO_ROUTE=0: only threshold-voltage swaps, which keep every wire (eco_vt.tcl). ECO_ROUTE=1 repairs
# with new and resized cells and reroutes their nets; on run slice-r7's routed database the router's
# incremental pass visited the whole block and had not converged after 65 minutes (trial slice-eco1).
if {!$::env(ECO_ROUTE)} {
  source $::env(FLOW_DIR)/scripts/eco_vt.tcl
  report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_after.txt
  report_checks -path_delay max -scenes ss -group_path_count 10 -digits 1 > $reports/eco_setup_ss_after.txt
  report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 > $reports/eco_hold_ff_after.txt
  save_stage eco
  exit
}

# Cells as they stand, so that the nets of new, moved and resized cells can be rerouted.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Slew and capacitance first, then hold, on the extracted parasitics. Setup is mended at its cause
# in the stages before, not here. Only new and changed cells move in legalization.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
repair_design
repair_timing -hold -hold_margin 3
legalize
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
global_connect

# Every net keeps its guides: a net without guides loses its wires in the detailed router (trial
# slice-r11a).

# ROUTE THE CHANGED NETS
# The router passes over the whole block even for a few nets, so it runs only when repair changed one.
if {[dict size $touched]} {
  detailed_route -droute_end_iter $::env(DR_END_ITER) \
    -output_drc $reports/eco_route_drc.rpt -output_maze $out/eco_maze.log -verbose 1
}
check_placement -verbose

save_stage eco
