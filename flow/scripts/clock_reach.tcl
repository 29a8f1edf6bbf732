# FAR CLOCK SINKS
# Where registers stand apart, the tree builder can give a leaf net sinks far from its driver: at the
# top, u_merge.south_loaded hung 142 um (Manhattan) from the BUFx16f that repair_clock_nets had put at
# the leaf's branching point, and reached 146.1 ps of clock slew at TT against 60 (run top-r8); the
# nine other register clock pins over 60 ps at TT sat at 85 um or more from their drivers, on the
# sparse spine and band taps. Each register clock pin more than CLOCK_REACH_UM from the buffer that
# drives it gets a buffer beside it, shared by the far pins of the same net within reach_group_um of
# each other, so that the long wire carries one buffer input instead of the registers.
# With feed 1 the buffer hangs from the net that feeds the leaf driver, one level up, so that its
# registers keep the depth of the rest of the leaf: hung below the leaf driver, the inject port's
# valid and VC registers at the block's north-west corner came one buffer late and 62.4 ps after the
# mean clock arrival, against 44.4 ps (run top-r9).
proc repair_clock_reach {reach_um {reach_group_um 25.0} {feed 0}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set group_reach [expr {$reach_group_um * $dbu}]
  set far_by_net {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
    # Ports, clock gates and other cells than buffers keep their sinks.
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] ok dx dy
    lassign [$iterm getAvgXY] ok px py
    if {abs($px - $dx) + abs($py - $dy) <= $reach} continue
    dict lappend far_by_net [$net getName] [list $iterm $px $py $pin]
  }
  # Groups first, then the moves one level up, then the buffers: insert_buffer stops with EST-0104
  # (inconsistent parasitics state) on a net whose pins odb has just moved, until the parasitics
  # are estimated again.
  set groups {}
  set fed 0
  dict for {net_name far} $far_by_net {
    while {[llength $far]} {
      lassign [lindex $far 0] seed sx sy seed_pin
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry iterm px py
        if {abs($px - $sx) + abs($py - $sy) <= $group_reach} { lappend group $entry } else { lappend rest $entry }
      }
      set far $rest
      # The timer's own pin objects: a name built from odb's, with its escaped brackets, finds no pin
      # (seq_clear[4] kept its place and 74.5 ps of clock slew in run top-r9).
      set names {}
      set cx 0
      set cy 0
      foreach entry $group {
        lassign $entry iterm px py pin
        lappend names $pin
        set cx [expr {$cx + $px}]
        set cy [expr {$cy + $py}]
      }
      set n [llength $names]
      set target_net $net_name
      if {$feed} {
        set feed_net [reach_feed_net [$block findNet $net_name]]
        if {$feed_net ne ""} {
          foreach entry $group {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $feed_net
          }
          set target_net [$feed_net getName]
          incr fed
        }
      }
      lappend groups [list $target_net $names [expr {$cx / $n / double($dbu)}] [expr {$cy / $n / double($dbu)}]]
    }
  }
  if {$fed} { estimate_parasitics -placement }
  set count 0
  set moved 0
  foreach group $groups {
    lassign $group target_net names x y
    set n [llength $names]
    set cell [expr {$n > 4 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
    insert_buffer -net [get_nets -of_objects [lindex $names 0]] -load_pins $names -buffer_cell $cell -buffer_name clkbuf_reach_${count}_ \
      -net_name clknet_reach_${count}_ -location [list $x $y]
    incr count
    incr moved $n
  }
  return "far clock sinks: $moved register clock pins beyond $reach_um um of their drivers, $count buffers beside them, $fed of them one level up"
}

# The clock net that feeds a net's buffer driver, or "" where the driver is no buffer or its input is
# no clock net.
proc reach_feed_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
    foreach in [$inst getITerms] {
      if {[$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getNet] getSigType] eq "CLOCK"} { return [$in getNet] }
    }
  }
  return ""
}
