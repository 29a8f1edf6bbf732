# Writes the pin order of a level's database, or compares the database with a pin order file.
# PIN_DB is the database. With PIN_ORDER_OUT the order is written there; with PIN_ORDER_IN every pin
# of the database must stand on the edge, layer and offset that the file gives, and the file and the
# database must hold the same pins.
proc fail {message} {
  puts "PIN ORDER FAIL $message"
  exit 1
}

if {![file exists $::env(PIN_DB)]} { fail "missing $::env(PIN_DB)" }
read_db $::env(PIN_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# EDGE AND OFFSET
# West and east pins count from the south-west and south-east corners upwards, north and south pins
# from the west end eastwards.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} { fail "[$bterm getName] has [llength $pins] pins" }
  set boxes [[lindex $pins 0] getBoxes]
  if {[llength $boxes] != 1} { fail "[$bterm getName] has [llength $boxes] shapes" }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set edge west; set along $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east; set along $y
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south; set along $x
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north; set along $x
  } else {
    fail "[$bterm getName] is not on an edge of the die"
  }
  lappend rows [list $edge $along [$bterm getName] [[$box getTechLayer] getName]]
}

set lines {}
foreach edge {north east south west} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name layer
    lappend lines [format "%s,%s,%s,%d,%.3f" $name $edge $layer $order [expr {$along / double($dbu)}]]
    incr order
  }
}

if {[info exists ::env(PIN_ORDER_OUT)]} {
  set file [open $::env(PIN_ORDER_OUT) w]
  puts $file "pin,edge,layer,order,offset_um"
  puts $file [join $lines \n]
  close $file
  puts "PIN ORDER [llength $lines] pins written to $::env(PIN_ORDER_OUT)"
}

if {[info exists ::env(PIN_ORDER_IN)]} {
  if {![file exists $::env(PIN_ORDER_IN)]} { fail "missing $::env(PIN_ORDER_IN)" }
  set expected {}
  set file [open $::env(PIN_ORDER_IN)]
  gets $file header
  if {$header ne "pin,edge,layer,order,offset_um"} { fail "$::env(PIN_ORDER_IN) has no pin order header" }
  while {[gets $file line] >= 0} {
    if {[llength [split $line ,]] != 5} { fail "unparsed line in $::env(PIN_ORDER_IN): $line" }
    dict set expected [lindex [split $line ,] 0] $line
  }
  close $file
  set found {}
  foreach line $lines { dict set found [lindex [split $line ,] 0] $line }
  set differ {}
  dict for {name line} $expected {
    if {![dict exists $found $name]} {
      lappend differ "$name is missing from the database"
    } elseif {[dict get $found $name] ne $line} {
      lappend differ "$name: [dict get $found $name] against $line"
    }
  }
  dict for {name line} $found {
    if {![dict exists $expected $name]} { lappend differ "$name is not in the pin order file" }
  }
  if {[llength $differ]} { fail "[llength $differ] pins differ, such as [lindex $differ 0]" }
  puts "PIN ORDER [dict size $found] pins match $::env(PIN_ORDER_IN)"
}
