source $::env(FLOW_DIR)/scripts/setup.tcl

# The SDC reads its port budgets off the built tree only when told that the tree exists.
set ::clock_tree_built 1
load_stage eco_hold

# FILL
# Each threshold-voltage flavour needs its own fillers, since the implant layers follow the cells.
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches.
save_stage final
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v

# PARASITICS AND TIMING
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
set reports $out/reports
report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 1 > $reports/final_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -digits 1 > $reports/final_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
set metrics [open $reports/final_metrics.txt w]
foreach {name scene side} {wns_ss_ps ss max hold_ss_ps ss min hold_tt_ps tt min hold_ff_ps ff min} {
  puts $metrics "$name [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]]"
}
puts $metrics "tns_ss_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]]]"
close $metrics
