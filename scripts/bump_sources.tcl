# Prints the [power] sources of the top: one point a bump, on a 50 um grid for each rail, each
# moved onto the nearest M9 strap of its net. The VSS grid sits half a pitch off the VDD grid. Source it
# in an OpenROAD session that has read the top's final database.
set pitch 50.0
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

foreach {name start} {VDD 25.0 VSS 50.0} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      if {[$wire getDX] > 2 * $dbu} continue
      lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
    }
  }
  if {![llength $straps]} { error "no M9 straps on $name" }
  set points {}
  for {set x $start} {$x < $width} {set x [expr {$x + $pitch}]} {
    set best [lindex $straps 0]
    foreach strap $straps { if {abs($strap - $x) < abs($best - $x)} { set best $strap } }
    for {set y $start} {$y < $height} {set y [expr {$y + $pitch}]} {
      lappend points [format {["M9", %.3f, %.1f]} $best $y]
    }
  }
  puts "sources.$name = \[[join $points {, }]\]"
}
