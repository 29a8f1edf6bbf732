# Prints the [power] sources of the top (generator of the sources.VDD and sources.VSS lists in
# signoff/ni_top.toml). The chip's bump pads stand on a 50 um grid for each rail, the VSS grid half a
# pitch off the VDD grid in both directions, and each pad is PAD_UM across (integration notes). A pad
# feeds every M9 strap of its net that runs under it, so each strap under a pad gets a source point
# every STEP_UM along the pad. It stops if a pad has no strap of its net under it.
# Source it in an OpenROAD session that has read the top's database.
set pitch 50.0
set pad_um 16.0
set step_um 4.0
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
      lappend straps [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire xMax] / double($dbu)}] \
        [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
    }
  }
  if {![llength $straps]} { error "no M9 straps on $name" }
  set points {}
  set pads 0
  for {set x $start} {$x < $width} {set x [expr {$x + $pitch}]} {
    for {set y $start} {$y < $height} {set y [expr {$y + $pitch}]} {
      incr pads
      set found 0
      foreach strap $straps {
        lassign $strap x0 x1 y0 y1
        if {$x1 <= $x - $pad_um / 2 || $x0 >= $x + $pad_um / 2} continue
        set middle [expr {($x0 + $x1) / 2.0}]
        for {set py [expr {$y - $pad_um / 2 + $step_um / 2}]} {$py < $y + $pad_um / 2} {set py [expr {$py + $step_um}]} {
          if {$py < $y0 || $py > $y1} continue
          # A strap drawn in several pieces gives each point once.
          set point [format {["M9", %.3f, %.1f]} $middle $py]
          if {$point ni $points} { lappend points $point }
          incr found
        }
      }
      if {!$found} { error "the $name pad at ($x, $y) has no M9 strap of its net under it" }
    }
  }
  puts "# $name: $pads pads, [llength $points] source points"
  # Six points a line: the session's output garbles lines of more than about 8,000 characters.
  puts "sources.$name = \["
  for {set i 0} {$i < [llength $points]} {incr i 6} {
    puts "  [join [lrange $points $i [expr {$i + 5}]] {, }],"
  }
  puts "\]"
}
