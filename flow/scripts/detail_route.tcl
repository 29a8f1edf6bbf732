source $::env(FLOW_DIR)/scripts/setup.tcl
load_stage global_route
set reports $out/reports

# DETAILED ROUTE
# DR_END_ITER bounds the router's search. The top stops early with its violations reported, since
# its spine overflow does not clear in the time the slice takes to route clean.
flow_routing_layers
detailed_route -droute_end_iter $::env(DR_END_ITER) \
  -output_drc $reports/detail_route_drc.rpt -output_maze $out/maze.log -verbose 1 -drc_report_iter_step 10

save_stage routed
