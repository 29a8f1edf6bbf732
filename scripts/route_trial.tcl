# Router trial on a tree database: a plain global route and the first detailed-route iteration,
# with one change made first, so that the router's pace can be read off its progress marks and
# set against another trial's at the same thread count. It writes no database.
#
#   env LEVEL=ni_slice OUT=build/flow/ni_slice FLOW_DIR=flow THREADS=N TMPDIR=/tmp \
#     MACROS="fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64" \
#     SDC_FILES="constraints/ni_slice_func.sdc constraints/ni_slice_ports.sdc" \
#     SIGNAL_LAYER=M6 CLOCK_LAYERS=M4-M6 TRIAL=name TRIAL_DB=path/cts.odb [TRIAL_NO_PA=1] \
#     openroad -exit -no_init -threads N scripts/route_trial.tcl
#
# TRIAL is one of:
#   base          no change
#   no_pdn_upper  the supply grid cut to its M1 and M2 rails (no straps, no via stacks)
#   pdn_macro     M5 straps at a 10.8 um pitch over the logic and 2.16 um over the macros
#                 (flow/ni_slice/pdn.tcl has 2.16 um everywhere); M6 as in the flow
#   no_ndr        the tree's non-default rule taken off every net
#   combo         pdn_macro, no_ndr and M6 open to the slice's signals everywhere
# TRIAL_NO_PA=1 leaves out the pin-access step before the global route (the detailed route does
# its own). TRIAL_STOP=1 ends the trial after the change, to count the supply shapes.
source $::env(FLOW_DIR)/scripts/setup.tcl
set ::clock_tree_built 1
read_libraries
read_db $::env(TRIAL_DB)
read_constraints
set block [ord::get_db_block]
set trial $::env(TRIAL)
puts "TRIAL $trial"

proc remove_supply_wires {} {
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] { odb::dbSWire_destroy $swire }
  }
}

# The M6 obstruction over the slice's east part is lifted while the grid is built and then laid
# again, as flow/ni_slice/pdn.tcl lays it after its grid.
proc build_supply_grid {m5_pitch m6_pitch {macro_m5_pitch 0}} {
  set block [ord::get_db_block]
  set saved {}
  foreach obs [$block getObstructions] {
    set box [$obs getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend saved [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbObstruction_destroy $obs
    }
  }
  pdngen -reset
  set_voltage_domain -power VDD -ground VSS
  if {$m5_pitch > 0} {
    define_pdn_grid -name core -voltage_domains Core -pins M6
  } else {
    define_pdn_grid -name core -voltage_domains Core
  }
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  if {$m5_pitch > 0} {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 1.08
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 2.16
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
  }
  add_pdn_connect -grid core -layers {M1 M2}
  if {$m5_pitch > 0} {
    define_pdn_grid -name macros -macro -cells {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64} \
      -halo {1.08 1.08 1.08 1.08} -voltage_domains Core
    if {$macro_m5_pitch > 0} {
      add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_m5_pitch -offset 1.08
      add_pdn_connect -grid macros -layers {M5 M6}
    }
    add_pdn_connect -grid macros -layers {M4 M5}
  }
  pdngen
  set layer [[ord::get_db_tech] findLayer M6]
  foreach box $saved { odb::dbObstruction_create $block $layer {*}$box }
}

proc remove_clock_rule {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
  }
}

proc open_m6 {} {
  foreach obs [[ord::get_db_block] getObstructions] {
    if {[[[$obs getBBox] getTechLayer] getName] eq "M6"} { odb::dbObstruction_destroy $obs }
  }
}

switch $trial {
  base {}
  no_pdn_upper { remove_supply_wires; build_supply_grid 0 0 }
  pdn_macro { remove_supply_wires; build_supply_grid 10.8 4.32 2.16 }
  no_ndr { remove_clock_rule }
  combo { remove_supply_wires; build_supply_grid 10.8 4.32 2.16; remove_clock_rule; open_m6 }
  default { error "unknown trial $trial" }
}
set shapes 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] { incr shapes [llength [$swire getWires]] }
}
puts "TRIAL supply shapes $shapes"
if {[info exists ::env(TRIAL_STOP)]} { exit }

flow_routing_layers
set_global_routing_layer_adjustment M2-$::env(SIGNAL_LAYER) 0.25
set start [clock seconds]
if {![info exists ::env(TRIAL_NO_PA)]} { pin_access }
puts "TRIAL pin_access [expr {[clock seconds] - $start}] s"
global_route -congestion_iterations 30 -verbose
puts "TRIAL global_route [expr {[clock seconds] - $start}] s"
set start [clock seconds]
detailed_route -droute_end_iter 1 -verbose 1
puts "TRIAL detailed_route [expr {[clock seconds] - $start}] s"
