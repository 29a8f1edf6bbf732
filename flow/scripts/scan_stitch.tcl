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
    set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
    set size [expr {int(ceil([llength $flops] / double($count)))}]
    for {set chain 0} {$chain < $count} {incr chain} {
      set members [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
      set x0 [lindex [[lindex $members 0] getLocation] 0]
      set keyed {}
      foreach inst $members {
        lassign [$inst getLocation] x y
        set column [expr {int(($x - $x0) / $strip)}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
      }
      set order [lmap item [lsort -command {apply {{a b} {
          expr {[lindex $a 0] != [lindex $b 0] ? [lindex $a 0] - [lindex $b 0] : [lindex $a 1] - [lindex $b 1]}}}} $keyed] {lindex $item 2}]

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
