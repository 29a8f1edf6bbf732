source $::env(FLOW_DIR)/scripts/setup.tcl

# The SDC reads its port budgets off the built tree only when told that the tree exists.
set ::clock_tree_built 1
load_stage routed
free_test_inputs
keep_out_cells
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$::env(SIGNAL_LAYER) -clock M2-$::env(SIGNAL_LAYER)
set block [ord::get_db_block]
set reports $out/reports

# Only the nets that the repair touches are routed again. Repair builds their buffer trees on
# placement estimates, since the routed database keeps global routes of some nets that do not reach
# every pin (RSZ-0074 on a net of the mwr_ready path, run slice-r2).
global_route -start_incremental
estimate_parasitics -placement

# PARASITICS OF THE ROUTED NETS
# The kit has one extraction rule set. Its parasitics are read into every corner, since extraction
# alone annotates only the first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_before.spef
foreach corner {ss tt ff} { read_spef -corner $corner $out/eco_before.spef }
foreach {scene side} {ss max ff min} {
  puts "before the ECO, worst slack $scene $side: [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]]"
}
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_before.txt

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
puts "ECO: [expr {[$block getInsts] eq "" ? 0 : [llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
global_connect

# ROUTE THE CHANGED NETS
# The router passes over the whole block even for a few nets, so it runs only when repair changed one.
if {[dict size $touched]} {
  detailed_route -droute_end_iter $::env(DR_END_ITER) \
    -output_drc $reports/eco_route_drc.rpt -output_maze $out/eco_maze.log -verbose 1
}
check_placement -verbose

save_stage eco
