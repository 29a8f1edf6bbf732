source $::env(FLOW_DIR)/scripts/setup.tcl
set failures 0
proc fail {check detail} {
  global failures
  puts "CHECK FAIL $check: $detail"
  incr failures
}
proc um {dbu} { return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}] }

read_libraries
read_db $::env(CHECK_DB)
read_constraints
set block [ord::get_db_block]

# TARGETS
# Utilization is cells, taps and macros over the core. The placed design stays at or under the
# specification's 50%, and above 40% so that the outline is not padded.
set slice_chains {}
for {set port 0} {$port < 16} {incr port} { lappend slice_chains $port }
set targets [dict create \
  ni_slice [dict create utilization {40.0 50.0} keep_out 5.0 chains {clk {0 1}} \
    sides {west {mrd_* mwr_* dsc_* irq} east {clk rst_n seq_clear node_id* core_id* inj_* ej_* reg_*}
           south {scan_* test_mode}}] \
  ni_top [dict create utilization {} keep_out 0.0 chains [list clk [concat $slice_chains 16 17] ring_clk {18}] \
    sides {north {clk rt_*} west {core0_* core1_* core2_* core3_*} east {core4_* core5_* core6_* core7_*}
           south {rst_n ring_* scan_* test_mode}}]]
set target [dict get $targets $level]

# LAYERS FROM THE LOCKED LIMITS
set handle [open signoff/$level.limits.toml]
set limits [read $handle]
close $handle
regexp {\ntop_layer = "(M\d)"} $limits -> top_layer
regexp {\ntop_supply_layer = "(M\d)"} $limits -> top_supply_layer
proc layer_number {name} { return [string range $name 1 end] }

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {[llength [dict get $target utilization]]} {
  lassign [dict get $target utilization] low high
  puts [format "utilization %.1f%%" $utilization]
  if {$utilization < $low || $utilization > $high} {
    fail utilization [format "%.1f%% is outside %.1f%% to %.1f%%" $utilization $low $high]
  }
} else {
  puts [format "utilization %.1f%%, not judged: the specification sets it for the partition only" $utilization]
}

# PIN SIDES
set die [$block getDieArea]
proc side_of {box die} {
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set best {}
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $nearest} { set best $side; set nearest $distance }
  }
  return $best
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected {}
  dict for {side patterns} [dict get $target sides] {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $expected eq ""} { set expected $side }
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} { fail pins "$name has no pin"; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set side [side_of $box $die]
  if {$expected eq ""} {
    fail pins "$name has no planned side"
  } elseif {$side ne $expected} {
    fail pins "$name is on the $side edge, planned $expected"
  }
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  if {[layer_number $layer] > [layer_number $top_layer]} { fail layers "$name pin is on $layer, above $top_layer" }
}
# At the top every core port faces its slice's pin at the same height.
if {$level eq "ni_top"} {
  set misaligned 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^core(\d)_(.*)$} [$bterm getName] -> slice name]} continue
    set iterm [[$block findInst u_slice$slice] findITerm $name]
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set offset [expr {abs(([$pin yMin] + [$pin yMax]) / 2.0 - ([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2.0)}]
    if {$offset > 0 && [incr misaligned] <= 5} { fail pins "[$bterm getName] is [um $offset] um off its slice pin" }
  }
}
if {$level eq "ni_slice"} {
  set box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
  set offset [expr {abs(([um [$box yMin]] + [um [$box yMax]]) / 2.0 - ([um [$die yMin]] + [um [$die yMax]]) / 2.0)}]
  if {$offset > 2.0} { fail pins [format "clk is %.1f um from the middle of the spine edge" $offset] }
}

# MACROS, PIN EDGES AND KEEP-OUTS
# A macro's pin edge is the side of its outline nearest its signal pins, after its orientation.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || $level ne "ni_slice"} continue
  set name [$inst getName]
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    dict incr sides [side_of $pin_box $box]
  }
  set edge [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
  if {[$inst getOrient] ne "R0" || $edge ne "west"} {
    fail orientation "$name stands [$inst getOrient] with its pins facing $edge, planned R0 facing west"
  }
  set depth [dict get $target keep_out]
  set x1 [expr {[um [$box xMin]] - $depth}]
  set strip [list $x1 [um [$box yMin]] [um [$box xMin]] [um [$box yMax]]]
  set covered 0
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {[um [$b xMin]] <= $x1 + 0.01 && [um [$b xMax]] < [lindex $strip 2] &&
        [um [$b yMin]] <= [lindex $strip 1] + 0.01 && [um [$b yMax]] >= [lindex $strip 3] - 0.01} { set covered 1 }
  }
  if {!$covered} { fail keep_out "$name has no $depth um keep-out in front of its pin edge" }
  set intruders 0
  foreach other [$block getInsts] {
    set type [[$other getMaster] getName]
    if {[[$other getMaster] isBlock] || [regexp {^(TAPCELL|BUF|INV|HB)} $type]} continue
    set o [$other getBBox]
    if {[um [$o xMax]] > $x1 + 0.01 && [um [$o xMin]] < [lindex $strip 2] - 0.01 &&
        [um [$o yMax]] > [lindex $strip 1] + 0.01 && [um [$o yMin]] < [lindex $strip 3] - 0.01} { incr intruders }
  }
  if {$intruders} { fail keep_out "$intruders logic cells stand in the keep-out of $name" }
}

# SLICES IN THE TOP
# West slices stand R0 and east slices mirrored, each with its core ports on the block edge, and no
# gap between neighbours is wider than 12 um.
if {$level eq "ni_top"} {
  set boxes {}
  for {set slice 0} {$slice < 8} {incr slice} {
    set inst [$block findInst u_slice$slice]
    if {$inst eq "NULL"} { fail orientation "u_slice$slice is missing"; continue }
    set box [$inst getBBox]
    dict set boxes $slice [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set sides {}
    foreach iterm [$inst getITerms] {
      if {[regexp {^(mrd_|mwr_|dsc_|irq)} [[$iterm getMTerm] getName]]} { dict incr sides [side_of [$iterm getBBox] $box] }
    }
    set edge [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
    set planned [expr {$slice < 4 ? "R0 west" : "MY east"}]
    if {"[$inst getOrient] $edge" ne $planned} {
      fail orientation "u_slice$slice stands [$inst getOrient] with its core ports facing $edge, planned $planned"
    }
  }
  for {set slice 0} {$slice < 4 && [dict size $boxes] == 8} {incr slice} {
    set spine [expr {[lindex [dict get $boxes [expr {$slice + 4}]] 0] - [lindex [dict get $boxes $slice] 2]}]
    if {$spine > 12.0 || $spine < 0} { fail gaps [format "the spine beside u_slice$slice is %.2f um wide" $spine] }
    if {$slice < 3} {
      set channel [expr {[lindex [dict get $boxes $slice] 1] - [lindex [dict get $boxes [expr {$slice + 1}]] 3]}]
      if {$channel > 12.0 || $channel < 0} { fail gaps [format "the channel below u_slice$slice is %.2f um wide" $channel] }
    }
  }
}

# SCAN CHAINS
# Each chain is traced from its scan input, through any buffer tree that repair put on a link, from SI
# to QN, to its scan output.
proc next_in_chain {net port} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$port\]"} { return [list end {}] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
      if {$master eq "ni_slice" && [string match scan_in* [[$iterm getMTerm] getName]]} { return [list slice $iterm] }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
  return [list open {}]
}
set on_chain {}
set lengths {}
dict for {clock ports} [dict get $target chains] {
  set domain {}
  foreach cell [all_registers -clock $clock -cells] { dict set domain [[sta::sta_to_db_inst $cell] getName] 1 }
  foreach port $ports {
    set net [[$block findBTerm scan_in\[$port\]] getNet]
    set flops {}
    set slices {}
    while {1} {
      lassign [next_in_chain $net $port] kind inst
      if {$kind eq "slice"} {
        set bit [string range [[$inst getMTerm] getName] 7 end]
        lappend slices "[[$inst getInst] getName]/scan_in$bit"
        set net [[[$inst getInst] findITerm scan_out$bit] getNet]
        continue
      }
      if {$kind ne "flop"} break
      if {[dict exists $on_chain [$inst getName]]} { set kind loop; break }
      dict set on_chain [$inst getName] $port
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {$kind ne "end"} { fail chains "chain $port does not reach scan_out\[$port\] after [llength $flops] flops" }
    foreach inst $flops {
      if {![dict exists $domain [$inst getName]]} { fail chains "chain $port ($clock) holds [$inst getName] of another clock"; break }
    }
    if {[llength $flops] && [string match *stage1* [[lindex $flops end] getName]]} {
      fail chains "chain $port ends on the synchronizer stage [[lindex $flops end] getName]"
    }
    lappend lengths [llength $flops]
    puts "chain $port $clock [llength $flops] flops [join $slices]"
  }
}
set scan_flops 0
set off_chain 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]] && [incr off_chain] <= 5} { fail chains "[$inst getName] is on no chain" }
  }
  if {[regexp {^DFF} [[$inst getMaster] getName]]} { fail chains "[$inst getName] is not a scan flop" }
}
if {$off_chain > 5} { fail chains "[expr {$off_chain - 5}] more scan flops are on no chain" }
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1 && $level eq "ni_slice"} {
  fail chains "chain lengths $lengths differ by more than one"
}
if {$level eq "ni_top"} {
  foreach length $lengths {
    if {$length > $::env(SLICE_CHAIN_LENGTH)} { fail chains "a top chain of $length flops is longer than a slice chain" }
  }
}

# ROUTING LAYERS
if {$::env(TOP_LAYER) ne $top_layer} { fail layers "the flow's top layer is $::env(TOP_LAYER), the limit is $top_layer" }
if {[[[ord::get_db_tech] findLayer $::env(SIGNAL_LAYER)] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
  fail layers "the flow routes signals up to $::env(SIGNAL_LAYER), above the limit $top_layer"
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { fail layers "no $name net"; continue }
  set top 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer eq "NULL" && [$wire getTechVia] ne "NULL"} { set layer [[$wire getTechVia] getTopLayer] }
      if {$layer eq "NULL" && [$wire getBlockVia] ne "NULL"} { set layer [[$wire getBlockVia] getTopLayer] }
      if {$layer eq "NULL"} continue
      set top [expr {max($top, [layer_number [$layer getName]])}]
    }
  }
  if {$top != [layer_number $top_supply_layer]} { fail layers "$name reaches M$top, planned $top_supply_layer" }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq "NULL"} continue
        if {[[$box getTechLayer] getName] ne $top_supply_layer} { fail layers "$name pin on [[$box getTechLayer] getName], planned $top_supply_layer" }
      }
    }
  }
}

if {$failures} {
  puts "CHECKS FAILED: $failures"
  exit 1
}
puts "CHECKS PASSED"
