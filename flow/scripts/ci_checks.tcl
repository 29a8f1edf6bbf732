source $::env(FLOW_DIR)/scripts/setup.tcl
set failures 0
proc fail {check detail} {
  global failures
  puts "CHECK FAIL $check: $detail"
  incr failures
}

read_libraries
read_db $::env(CHECK_DB)

# CONSTRAINTS THAT MATCH NOTHING
# Every object query in the SDC must find something, so each query is wrapped while the SDC is read.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$query ::strict_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::strict_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      ::fail sdc "QUERY [lindex $args end] matches nothing"
    }
    return $found
  }]
}
foreach file $::env(SDC_FILES) {
  if {[catch {read_sdc $file} message]} { fail sdc "$file: $message" }
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$query {}
  rename ::strict_$query ::$query
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# UNCONSTRAINED ENDPOINTS
# An endpoint that only a set_max_delay bounds, such as a reset synchronizer's first stage, counts as
# constrained, as it does for sign-off.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set text [string trim [sta::redirect_string_end]]
set unconstrained {}
set other {}
set section ""
foreach line [split $text "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)$} $line -> section]} {
    if {![string match *unconstrained* $section]} { lappend other $line }
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  if {![string match *unconstrained* $section]} { lappend other $line; continue }
  set pins [get_pins -quiet $name]
  if {![llength $pins]} { set pins [get_ports -quiet $name] }
  if {[llength $pins] && [llength [find_timing_paths -to $pins -path_delay max]]} continue
  lappend unconstrained $name
}
if {[llength $unconstrained]} {
  fail constrained "[llength $unconstrained] endpoints are unconstrained: [lrange $unconstrained 0 9]"
}
foreach line [lrange $other 0 20] { fail constrained $line }

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} { fail macros "$name is not placed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { fail macros "$name is off the manufacturing grid" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail macros "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} { fail placement $message }

# SUPPLY PINS
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open] <= 20} { fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
  }
}
if {$open > 20} { fail supply "[expr {$open - 20}] more supply pins are not connected" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { fail supply "$net: $message" }
}

if {$failures} {
  puts "CHECKS FAILED: $failures"
  exit 1
}
puts "CHECKS PASSED"
