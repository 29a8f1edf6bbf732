source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
load_stage placed
free_test_inputs
keep_out_cells
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well ahead of the flops. Their
# clock pins leave the net here and join the nearest leaf of the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(KIT_MACROS)} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {![regexp {clk$} [[$iterm getMTerm] getName]]} continue
    lappend macro_clock_pins $iterm [$net getName]
    $iterm disconnect
  }
}
puts "macro clock pins held out of the tree: [expr {[llength $macro_clock_pins] / 2}]"

# CLOCK GATES BY THEIR REGISTERS
if {[info exists ::env(GATE_GROUP)]} {
  source $::env(FLOW_DIR)/scripts/clone_gates.tcl
  puts [clone_clock_gates $::env(GATE_GROUP)]
  legalize
}

# CLOCK TREE
set_wire_rc -clock -layer M5
if {[info exists ::env(CTS_MAX_SLEW_PS)]} { set_max_transition -clock_path $::env(CTS_MAX_SLEW_PS) [all_clocks] }
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
if {[info exists ::env(CLOCK_HTREE)]} {
  source $::env(CLOCK_HTREE)
  legalize
  lappend cts_args -clk_nets [join $::clock_taps]
}
set cts_buffers [expr {[info exists ::env(CTS_BUFFERS)] ? $::env(CTS_BUFFERS) : "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L"}]
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets {*}$cts_args \
  -buf_list $cts_buffers -root_buf [lindex $cts_buffers end]
if {[info exists ::env(CLOCK_HTREE)]} { balance_clock_taps }

# Each macro clock pin joins the net that drives the register leaf buffer nearest to it, one stage
# ahead of the flops around it, since the macros' inputs need 50 ps of hold.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    if {![regexp "^clknet_leaf_\\d+_(\\S+?)(_regs)?\$" [[$pin getNet] getName] -> root_name]} continue
    foreach in [$inst getITerms] {
      if {[$in isInputSignal] && [$in getNet] ne "NULL"} { set feed [$in getNet] }
    }
    lappend leaves $root_name $feed [$inst getLocation]
  }
}

foreach {iterm root} $macro_clock_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set distance 0
  foreach {root_name leaf location} $leaves {
    if {$root_name ne $root} continue
    lassign $location lx ly
    set d [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $d < $distance} { set best $leaf; set distance $d }
  }
  if {$best eq ""} { error "no register leaf of $root for [[$iterm getInst] getName]" }
  $iterm connect $best
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] joins [$best getName]"
}

# SCAN ORDER BY CLOCK LEAF
foreach line [reorder_scan_chains] { puts $line }

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which the SDC reads off the built tree.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
free_test_inputs
set_wire_rc -clock -layer M5
estimate_parasitics -placement
legalize
# TIMING REPAIR
# Hold buffers may stand in the keep-outs in front of the macro pins.
foreach blockage [$block getBlockages] { $blockage setSoft }
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -skip_last_gasp
repair_timing -hold -hold_margin 5
legalize
check_placement -verbose
global_connect

save_stage cts
