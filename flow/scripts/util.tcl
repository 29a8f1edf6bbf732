# Port names that match a pattern, in bit order.
proc ports_in_order {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} { lappend names $name }
  }
  return [lsort -dictionary $names]
}

proc snap {value grid {origin 0}} {
  return [expr {$origin + round(($value - $origin) / $grid) * $grid}]
}

# Pins spread evenly between two points along one side, each on a routing track of its layer.
proc place_side {names side layer from to} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set die [$block getDieArea]
  if {$side in {west east}} {
    set tracks [$grid getGridY]
    set size {0.240 0.024}
  } else {
    set tracks [$grid getGridX]
    set size {0.024 0.240}
  }
  set count [llength $names]
  if {$count == 0} { return }
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0}]
  set index 0
  foreach name $names {
    set target [expr {round(($from + $index * $step) * $dbu)}]
    set best [lindex $tracks 0]
    foreach track $tracks {
      if {abs($track - $target) < abs($best - $target)} { set best $track }
    }
    set along [expr {$best / double($dbu)}]
    switch $side {
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Instances of one master, by name.
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# A keep-out is a hard placement blockage through placement, since legalization fills a soft one with
# logic. Hold repair after the clock tree makes it soft (setSoft) so that its buffers can stand there.
proc keep_out {x1 y1 x2 y2} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
}
