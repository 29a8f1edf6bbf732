source $::env(FLOW_DIR)/scripts/setup.tcl
# DR_FROM names the database that the route starts from and DR_TO the one that it leaves.
load_stage $::env(DR_FROM)
set reports $out/reports

# DETAILED ROUTE
# DR_ITERS bounds the router's search in this stage, DR_END_ITER where it is not given. The route
# runs in two stages: the first stops after the router's first iterations and leaves its database,
# and the second starts the router again on that database. On its second start the router keeps
# every wire that it finds: its first three iterations route only nets without wires, and from the
# fourth on it repairs the violations where they are, up to its bound. The top stops early with its
# violations reported, since its spine overflow does not clear in the time the slice takes to route
# clean.
flow_routing_layers

# CLOCK NETS' RULE
# The tree builder gives the tree's inner nets a non-default rule of double spacing (CTS_NDR_*).
# With DR_CLOCK_NDR=0 those nets route under the default rule from the first stage on; a rule that
# the flow assigns by name, such as the top's trunk rule (flow/ni_top/clock_tree.tcl), stays. Over
# the slice the router's first iteration took 18 min 46 s without the tree builder's rule and
# 53 min 56 s with it, at 11 threads (runs slice-r25 and slice-r24). A route that starts from a
# routed database takes every rule off, for the reason that the ECO route passes give
# (flow/scripts/eco_route.tcl): read back from the database, wires routed under a rule are checked
# against its spacing where it was not applied near pins, and the router reroutes around every such
# marker. The wires of the first stage stay as they are.
set resumed [expr {$::env(DR_FROM) ne "global_route"}]
set builder_rule_off [expr {[info exists ::env(DR_CLOCK_NDR)] && !$::env(DR_CLOCK_NDR)}]
if {$resumed || $builder_rule_off} {
  set ndr_nets 0
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} { continue }
    if {$resumed || [string match CTS_NDR* [$rule getName]]} {
      $net setNonDefaultRule NULL
      incr ndr_nets
    }
  }
  puts "non-default rule taken off $ndr_nets nets for the route"
}

set iterations $::env(DR_END_ITER)
if {[info exists ::env(DR_ITERS)]} { set iterations $::env(DR_ITERS) }
detailed_route -droute_end_iter $iterations \
  -output_drc $reports/$::env(DR_TO)_drc.rpt -output_maze $out/maze_$::env(DR_TO).log -verbose 1 -drc_report_iter_step 10

save_stage $::env(DR_TO)
