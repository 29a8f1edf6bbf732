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

# Each macro's clock pins get a buffer of their own, driven from the net one level above the
# register leaf buffer nearest to them, so that the macro is clocked about one stage ahead of the
# flops around it (its inputs need 50 ps of hold). Hung directly on the leaf buffer's feed net, the
# three macro pins near the completion unit (25 fF each) loaded that branch with 75 of its 97 fF,
# and the ten leaves under it, among them the dsc_cpl_data port registers, came about 85 ps after
# the mean (run slice-r7, port skew 87.8 ps at SS).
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

# The net that drives a net's own driver, or the net itself where that is a port or a clock root.
proc parent_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach in [[$iterm getInst] getITerms] {
      if {[$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getMTerm] getSigType] ne "POWER"} {
        return [$in getNet]
      }
    }
  }
  return $net
}

set macro_groups {}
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
  set parent [parent_net $best]
  set key "[[$iterm getInst] getName] [$parent getName]"
  if {![dict exists $macro_groups $key]} { dict set macro_groups $key [list $parent $x $y {}] }
  lassign [dict get $macro_groups $key] parent gx gy pins
  $iterm connect $parent
  lappend pins $iterm
  dict set macro_groups $key [list $parent $gx $gy $pins]
}
set macro_buffer 0
dict for {key group} $macro_groups {
  lassign $group parent x y pins
  set names {}
  foreach iterm $pins { lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  set name clkbuf_macro_$macro_buffer
  insert_buffer -net [$parent getName] -load_pins [get_pins $names] -buffer_cell BUFx12f_ASAP7_75t_L \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name clknet_macro_$macro_buffer
  puts "[join $names {, }] join $name, driven from [$parent getName]"
  incr macro_buffer
}

# Registers far from their leaf driver get a buffer beside them (flow/scripts/clock_reach.tcl).
if {[info exists ::env(CLOCK_REACH_UM)] && $::env(CLOCK_REACH_UM) ne ""} {
  source $::env(FLOW_DIR)/scripts/clock_reach.tcl
  set reach_feed [expr {[info exists ::env(CLOCK_REACH_FEED)] ? $::env(CLOCK_REACH_FEED) : 0}]
  puts [repair_clock_reach $::env(CLOCK_REACH_UM) 25.0 $reach_feed]
  legalize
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

# USEFUL SKEW AT LATE INPUTS
# An input in LATE_INPUTS arrives late and fans out wide: the slice's mwr_ready selects each bit of
# the write port's output registers (mwr_data, mwr_addr, mwr_strb), and missed setup by 18 ps into
# them on run slice-r7 with 470 ps of its period outside. Its capture registers that also drive an
# output port get one buffer more on their clock, which their output paths (+119 ps at SS) can
# spare, and port registers stay within the port-skew window of the mean.
if {[info exists ::env(LATE_INPUTS)] && $::env(LATE_INPUTS) ne ""} {
  set output_registers {}
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
    dict set output_registers [get_full_name [get_cells -of_objects [[[$path_end path] start_path] pin]]] 1
  }
  set skew_groups {}
  foreach port $::env(LATE_INPUTS) {
    foreach path_end [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
      set cell [get_full_name [get_cells -of_objects [$path_end pin]]]
      if {![dict exists $output_registers $cell]} continue
      set clock_pin [sta::find_pin $cell/CLK]
      if {$clock_pin eq "NULL"} continue
      dict set skew_groups [get_full_name [get_nets -of_objects $clock_pin]] $cell 1
    }
  }
  set skew_buffer 0
  dict for {net cells} $skew_groups {
    set pins {}
    set sx 0
    set sy 0
    foreach cell [dict keys $cells] {
      lappend pins [sta::find_pin $cell/CLK]
      lassign [[sta::sta_to_db_inst [sta::find_instance $cell]] getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set n [llength $pins]
    insert_buffer -net $net -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L -buffer_name clkbuf_skew_$skew_buffer \
      -net_name clknet_skew_$skew_buffer -location [list [expr {$sx / $n / 1000.0}] [expr {$sy / $n / 1000.0}]]
    incr skew_buffer
  }
  puts "useful skew: [dict size $skew_groups] clock buffers for the capture registers of $::env(LATE_INPUTS)"
  read_constraints
  set_propagated_clock [all_clocks]
  free_test_inputs
  estimate_parasitics -placement
}
# Port registers early against the mean clock arrival get delay buffers (flow/scripts/port_align.tcl).
if {[info exists ::env(PORT_ALIGN_PS)] && $::env(PORT_ALIGN_PS) ne ""} {
  source $::env(FLOW_DIR)/scripts/port_align.tcl
  puts [align_port_registers $::env(PORT_ALIGN_PS) clk]
  read_constraints
  set_propagated_clock [all_clocks]
  free_test_inputs
  estimate_parasitics -placement
}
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
