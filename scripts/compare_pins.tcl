proc fail {message} {
  puts "COMPARE PINS FAIL $message"
  exit 1
}

proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

# Pins and macros of one database as a dictionary: pin/NAME or macro/NAME to a description.
proc describe {path} {
  if {![file exists $path]} { fail "missing $path" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  if {[$db getChip] eq "NULL"} { fail "$path holds no design" }
  set block [[$db getChip] getBlock]
  if {[[$db getTech] getDbUnitsPerMicron] != 1000} { fail "$path is not in units of 1 nm" }
  set items {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes "[[$box getTechLayer] getName] ([um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]])"
      }
    }
    if {![llength $shapes]} { lappend shapes unplaced }
    dict set items pin/[$bterm getName] [join [lsort $shapes] ", "]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getOrigin] x y
    dict set items macro/[$inst getName] "[[$inst getMaster] getName] at ([um $x] [um $y]) [$inst getOrient]"
  }
  set die [$block getDieArea]
  dict set items outline "([um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]])"
  return [list [$block getName] $items]
}

lassign [describe $::env(PINS_BASE)] base_name base
lassign [describe $::env(PINS_OTHER)] other_name other
if {$base_name ne $other_name} { fail "the databases hold $base_name and $other_name" }

# DIFFERENCES
set differ {}
dict for {key value} $base {
  if {![dict exists $other $key]} {
    lappend differ "$key is missing from $::env(PINS_OTHER)"
  } elseif {[dict get $other $key] ne $value} {
    lappend differ "$key: [dict get $other $key] against $value"
  }
}
dict for {key value} $other {
  if {![dict exists $base $key]} { lappend differ "$key is not in $::env(PINS_BASE)" }
}

set pins [llength [dict keys $base pin/*]]
set macros [llength [dict keys $base macro/*]]
if {$pins == 0} { fail "$::env(PINS_BASE) has no pins" }
foreach line [lrange $differ 0 19] { puts "differs: $line" }
if {[llength $differ]} {
  fail "$base_name: [llength $differ] differ, such as [lindex $differ 0]"
}
puts "COMPARE PINS $base_name: $pins pins, $macros macros and the outline are the same"
