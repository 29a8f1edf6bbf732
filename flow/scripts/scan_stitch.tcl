# Scan chains stitched by placement. SCAN_CHAINS lists, for each clock, the number of chains and the
# index of its first scan port. A clock's flops are split into chains by x, and each chain runs in
# strips 4 um wide, north and south in turn, so that every link is short.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set strip [expr {4.0 * $dbu}]
  set report {}
  foreach {clock count first} $::env(SCAN_CHAINS) {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    if {[info exists ::env(SCAN_BY_REGION)]} {
      set flops [order_by_region $flops $strip]
    } else {
      set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
    }
    set size [expr {int(ceil([llength $flops] / double($count)))}]
    for {set chain 0} {$chain < $count} {incr chain} {
      set members [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
      if {[info exists ::env(SCAN_BY_REGION)]} {
        set order $members
      } else {
        set order [serpentine $members $strip]
      }

      # A chain must not end on a synchronizer's first stage, so the last other flop moves to the end.
      for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
        if {![string match *stage1* [[lindex $order $last] getName]]} break
      }
      if {$last < 0} { error "chain $clock $chain holds only synchronizer first stages" }
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

      set port [expr {$first + $chain}]
      set net [scan_input_net $block $port]
      foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
      }
      scan_output_connect $block $port $net

      lappend report "chain $port $clock [llength $order]"
    }
  }
  return $report
}

# The scan input gets its own port buffer, since the port buffers were placed while it drove nothing.
proc scan_input_net {block port} {
  set bterm [$block findBTerm scan_in\[$port\]]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] scan_in_buffer_$port]
  [$buffer findITerm A] connect $net
  set buffered [odb::dbNet_create $block scan_in_buffered_$port]
  [$buffer findITerm Y] connect $buffered
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffered
}

# The RTL ties each scan output low through its port buffer. The buffer is kept and takes the chain's
# last flop in place of the tie.
proc scan_output_connect {block port net} {
  set bterm [$block findBTerm scan_out\[$port\]]
  set driver {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan_out\[$port\] has no port buffer"
  }
  set input [$driver findITerm A]
  set tie_net [$input getNet]
  $input connect $net
  foreach iterm [$tie_net getITerms] {
    if {[llength [$tie_net getITerms]] == 1 && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
      odb::dbNet_destroy $tie_net
      break
    }
  }
}

# After the clock tree, each chain is put in order again so that neighbours share a clock leaf where
# they can: a link between two leaves can see tens of picoseconds of skew, which hold repair would
# otherwise mend with a buffer on every scan input. Groups follow each other in the chain's old
# order, so the wiring stays short, and the chain keeps its ports, length and last flop.
proc reorder_scan_chains {} {
  set block [ord::get_db_block]
  set report {}
  foreach {clock count first} $::env(SCAN_CHAINS) {
    for {set chain 0} {$chain < $count} {incr chain} {
      set port [expr {$first + $chain}]
      set net [$block findNet scan_in_buffered_$port]
      if {$net eq "NULL"} { error "chain $port has no scan input net" }
      set order {}
      while {[set next [scan_successor $net]] ne ""} {
        lappend order $next
        set net [[$next findITerm QN] getNet]
      }
      if {![llength $order]} { error "chain $port holds no flops" }
      set last [lindex $order end]
      set leaves {}
      foreach inst [lrange $order 0 end-1] {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
      }
      set sorted {}
      dict for {leaf members} $leaves { lappend sorted {*}$members }
      lappend sorted $last
      if {[llength $sorted] != [llength $order]} { error "chain $port lost flops in reordering" }

      set net [$block findNet scan_in_buffered_$port]
      foreach inst $sorted {
        [$inst findITerm SI] disconnect
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
      }
      lappend report "chain $port reordered over [dict size $leaves] clock leaves, [llength $sorted] flops"
    }
  }

  # Buffers that repair put on the old scan links drive nothing now.
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
      set found 1
    }
  }
  lappend report "buffers left without loads and removed: $removed"
  return $report
}

# The flop whose scan input a net reaches, directly or through the buffers that repair added.
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set next [scan_successor [[$inst findITerm Y] getNet]]
      if {$next ne ""} { return $next }
    }
  }
  return ""
}

# Flops in strips of the given width, north and south in turn.
proc serpentine {members strip} {
  set x0 [tcl::mathfunc::min {*}[lmap inst $members {lindex [$inst getLocation] 0}]]
  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set column [expr {int(($x - $x0) / $strip)}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  return [lmap item [lsort -command {apply {{a b} {
      expr {[lindex $a 0] != [lindex $b 0] ? [lindex $a 0] - [lindex $b 0] : [lindex $a 1] - [lindex $b 1]}}}} $keyed] {lindex $item 2}]
}

# At the top, strips over the whole height made links of up to 600 um between the north band and
# the spine. The order runs through the south band west to east, up the spine and channels by
# height, and through the north band in strips, so that only the chain's ends reach far.
proc order_by_region {flops strip} {
  set block [ord::get_db_block]
  set slices_bottom [[$block getCoreArea] yMax]
  set slices_top [[$block getCoreArea] yMin]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set slices_bottom [expr {min($slices_bottom, [[$inst getBBox] yMin])}]
    set slices_top [expr {max($slices_top, [[$inst getBBox] yMax])}]
  }
  set south {}
  set middle {}
  set north {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    if {$y < $slices_bottom} {
      lappend south [list $x $inst]
    } elseif {$y >= $slices_top} {
      lappend north $inst
    } else {
      lappend middle [list $y $inst]
    }
  }
  set order [lmap item [lsort -integer -index 0 $south] {lindex $item 1}]
  lappend order {*}[lmap item [lsort -integer -index 0 $middle] {lindex $item 1}]
  if {[llength $north]} { lappend order {*}[serpentine $north $strip] }
  return $order
}
