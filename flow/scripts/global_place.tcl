source $::env(FLOW_DIR)/scripts/setup.tcl
load_stage scan
keep_out_cells

# ROUTING LAYERS
set_routing_layers -signal M2-$::env(SIGNAL_LAYER) -clock M2-$::env(SIGNAL_LAYER)
set_global_routing_layer_adjustment M2-$::env(SIGNAL_LAYER) 0.25

# SYNTHESIS BUFFERS
# ABC's buffer trees know nothing of placement, and one of them took the reset to every clock-gate
# enable through seven stages of long wire. Repair rebuilds the trees once the cells are placed. The
# buffers at ports stay, since the scan outputs keep theirs for stitching.
set internal {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set at_port 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} { set at_port 1 }
  }
  if {!$at_port} { lappend internal [$inst getName] }
}
if {[llength $internal]} { remove_buffers {*}$internal }

# PORT BUFFERS
# Every switching port gets one buffer beside its pin.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# GLOBAL PLACEMENT
if {[info exists ::env(PLACE_REGIONS)]} { source $::env(PLACE_REGIONS) }
global_placement {*}$::env(PLACE_ARGS) -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -skip_io

# PORT BUFFERS AT THEIR PINS
# Global placement pulled some port buffers tens of microns into the logic, and the pin's wire then
# cost up to 93 ps at SS (mwr_ready, run slice-r2). Each one goes back to its pin before legalization.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round(1.0 * $dbu)}]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} continue
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  incr moved
}
puts "port buffers moved to their pins: $moved"

# PORT REGISTERS BESIDE THEIR BUFFERS
# The placer pulled port registers towards their logic, up to 130 um from their pins (ej_flit_q,
# run slice-r3), which spread the port registers' clock arrivals and made their hold at FF depend
# on a long wire. A register that alone takes an input buffer's output, or alone drives an output
# buffer, stands beside that buffer. Scan flops have only QN, so an output register often drives
# its buffer through one inverter. For a control output (a port of at most two bits) the register
# and its inverter move too: ej_credit's register stood so far from its pin that its inverter and
# buffer took 252 ps at SS (run slice-t10). A data bus's registers stay by their logic: each takes a
# late select that fans out over the whole bus (inj_pop_vc, mwr_ready), and with every bit beside
# its pin that fanout spread over the edge; run slice-r6 missed setup by 108 ps at mwr_strb and by
# 99 ps at inj_flit at global route, and those buses held 232 of its 400 worst endpoints.
proc sole_other {net inst} {
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} { lappend others [$iterm getInst] }
  }
  if {[llength $others] == 1} { return [lindex $others 0] }
  return ""
}
proc inner_net {inst outer} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne $outer && [$iterm getSigType] ni {POWER GROUND}} { return $net }
  }
  return ""
}
set port_width [dict create]
foreach bterm [$block getBTerms] { dict incr port_width [regsub {\[[0-9]+\]$} [$bterm getName] ""] }
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set inner ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [$iterm getSigType] ni {POWER GROUND}} { set inner [$iterm getNet] }
  }
  if {$inner eq "" || [llength [$inner getITerms]] != 2} continue
  set register [sole_other $inner $buffer]
  set inverter ""
  if {$register ne "" && [string match INV* [[$register getMaster] getName]] && [$bterm getIoType] eq "OUTPUT"} {
    if {[dict get $port_width [regsub {\[[0-9]+\]$} [$bterm getName] ""]] > 2} continue
    set inverter $register
    set input [inner_net $inverter $inner]
    set register [expr {$input ne "" && [llength [$input getITerms]] == 2 ? [sole_other $input $inverter] : ""}]
  }
  if {$register eq "" || ![string match SDFH* [[$register getMaster] getName]] || [$register isFixed]} continue
  $register setLocation {*}[$buffer getLocation]
  if {$inverter ne "" && ![$inverter isFixed]} { $inverter setLocation {*}[$buffer getLocation] }
  incr moved
}
puts "port registers moved beside their buffers: $moved"

# Regions only steer global placement. Legalization treats every region as a fence, which left the
# port buffers under the north pins with no legal site.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

save_stage global
