source $::env(FLOW_DIR)/scripts/setup.tcl
# DR_FROM names the database that the route starts from and DR_TO the one that it leaves.
load_stage $::env(DR_FROM)
set reports $out/reports
set block [ord::get_db_block]

# DETAILED ROUTE
# DR_ITERS bounds the router's search in this stage (its -droute_end_iter), DR_END_ITER where it is
# not given. The route runs in two stages: the first stops at its bound and leaves its database, and
# the second starts the router again on that database. On its second start the router keeps every
# wire that it finds: its first three iterations route only nets without wires, and from the fourth
# on it repairs the violations where they are, up to its bound. The top stops early with its
# violations reported, since its spine overflow does not clear in the time the slice takes to route
# clean.
flow_routing_layers

# CLOCK NETS' RULE
# The tree builder gives the tree's inner nets a non-default rule of double spacing (CTS_NDR_*).
# With DR_CLOCK_NDR=0 those nets route under the default rule from the first stage on; a rule that
# the flow assigns by name, such as the top's trunk rule (flow/ni_top/clock_tree.tcl), stays. Over
# the slice the router's first iteration took 18 min 53 s without the tree builder's rule and
# 53 min 56 s with it, at 11 threads (runs slice-r25 and slice-r24). A route that starts from a
# routed database takes every rule off, for the reason that the ECO route passes give
# (flow/scripts/eco_route.tcl): read back from the database, wires routed under a rule are checked
# against its spacing where it was not applied near pins, and the router reroutes around every such
# marker. The wires of the first stage stay as they are.
set resumed [expr {$::env(DR_FROM) ne "global_route"}]
set builder_rule_off [expr {[info exists ::env(DR_CLOCK_NDR)] && !$::env(DR_CLOCK_NDR)}]
if {$resumed || $builder_rule_off} {
  set ndr_nets 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} { continue }
    if {$resumed || [string match CTS_NDR* [$rule getName]]} {
      $net setNonDefaultRule NULL
      incr ndr_nets
    }
  }
  puts "non-default rule taken off $ndr_nets nets for the route"
}

# PINS WITHOUT ACCESS POINT
# Started on a routed database, the router can stop with DRT-1231 at a pin that it finds no access
# point for (run slice-r25's second stage, 2 min into its first iteration, at a register's D pin).
# The stage then records such pins in <DR_TO>_reroute.txt and stops, and flow/scripts/detail_route.sh
# starts it again in a new session: the nets of the recorded pins lose their wires here, keep their
# global-route guides, and are routed anew in the router's first iterations.
set reroute_file $out/$::env(DR_TO)_reroute.txt
if {[file exists $reroute_file]} {
  set list [open $reroute_file]
  set cleared {}
  foreach pin_name [split [string trim [read $list]] \n] {
    if {$pin_name eq ""} continue
    if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} { error "detail route: unparsed pin $pin_name" }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "detail route: no instance $inst_name" }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL"} { error "detail route: no pin $term_name on $inst_name" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "detail route: pin $pin_name has no net" }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend cleared [$net getName]
    }
    puts "$pin_name had no access point in an earlier run; net [$net getName] is routed anew"
  }
  close $list
  puts "wires taken off [llength $cleared] nets for the route"
}

set iterations $::env(DR_END_ITER)
if {[info exists ::env(DR_ITERS)]} { set iterations $::env(DR_ITERS) }
utl::teeStringBegin
set failed [catch {
  detailed_route -droute_end_iter $iterations \
    -output_drc $reports/$::env(DR_TO)_drc.rpt -output_maze $out/maze_$::env(DR_TO).log -verbose 1 -drc_report_iter_step 10
} message]
set text [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {[llength $pins]} {
    set list [open $reroute_file a]
    foreach {match pin_name} $pins { puts $list $pin_name }
    close $list
  }
  error "detail route: the router stopped ($message)"
}

save_stage $::env(DR_TO)
