# PLANNED REPEATERS
# Each column's eject bus runs from its steering copy at the head of the spine past four slices. Left to
# repair, every bit got a chain of buffers about 53 um apart, all legalized into the spine's first row
# column (run top-r3, ej_flit_west[5]: ten buffers at x = 160.5 um). Each bit gets one repeater in each
# channel instead, spread over the channel near the spine, so that a bit's four slice pins hang from a
# chain of three repeaters and the spine keeps its rows for the inject merge.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set repeater_cell BUFx8_ASAP7_75t_R
set per_row 48                            ;# repeaters side by side in a channel
set repeater_pitch 1.08                   ;# um between them in x
set row_step 2.7                          ;# um between rows of repeaters in a channel

proc slice_pin {slice name} {
  set inst [[ord::get_db_block] findInst u_slice$slice]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} { return $iterm }
  }
  return ""
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# insert_buffer appends a number to the name it is given, so each name ends in an underscore and
# the buffer is found again by that prefix.
proc insert_repeater {loads x y name} {
  global repeater_cell
  insert_buffer -buffer_cell $repeater_cell -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
    -location [list $x $y] -buffer_name ${name}_ -net_name ${name}_out_
  set cells [get_cells ${name}_*]
  if {[llength $cells] != 1} { error "repeater $name: [llength $cells] cells match" }
  return [get_full_name $cells]
}

set inserted 0
set skipped 0
foreach {column slices} {west {0 1 2 3} east {4 5 6 7}} {
  set first [$block findInst u_slice[lindex $slices 0]]
  set slice_box [$first getBBox]
  # The spine side of this column's slices
  set edge [expr {$column eq "west" ? [$slice_box xMax] : [$slice_box xMin]}]
  set step [expr {$column eq "west" ? -1 : 1}]
  for {set bit 0} {$bit < 144} {incr bit} {
    set pins {}
    foreach slice $slices { lappend pins [slice_pin $slice "ej_flit\[$bit\]"] }
    set net [[lindex $pins 0] getNet]
    set same 1
    foreach pin $pins { if {[$pin getNet] ne $net} { set same 0 } }
    if {!$same || [llength [$net getITerms]] != 5} { incr skipped; continue }

    # From the southern end up: the repeater in the channel below slice k takes slice k+1's pin and
    # the next repeater.
    set downstream {}
    for {set k 2} {$k >= 0} {incr k -1} {
      set below [[[$block findInst u_slice[lindex $slices $k]] getBBox] yMin]
      set loads [list [sta_pin [lindex $pins [expr {$k + 1}]]]]
      if {$downstream ne ""} { lappend loads $downstream }
      set x [expr {$edge + $step * (2.0 * $dbu + ($bit % $per_row) * $repeater_pitch * $dbu)}]
      set y [expr {$below - (2.0 + ($bit / $per_row) * $row_step) * $dbu}]
      set repeater [insert_repeater $loads [expr {$x / $dbu}] [expr {$y / $dbu}] ej_repeater_${column}_${k}_$bit]
      set downstream [get_pins $repeater/A]
      incr inserted
    }
  }
}
puts "planned eject repeaters: $inserted inserted, $skipped bits skipped"

# SOUTH MERGE OUTPUT
# The south merge register's outputs climb about 310 um to the inject register in the north band.
# Each bit gets a repeater in the west channel between rows 0 and 1, beyond the eject repeaters and
# over the slices' inner part (run top-t5 had them over the outer part, where only M7 is free, and
# overflowed there).
set inserted 0
foreach inst [$block getInsts] {
  if {![regexp {^u_merge\.south_flit\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> bit]} continue
  set net ""
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set net [$iterm getNet] } }
  if {$net eq "" || $net eq "NULL"} { incr skipped; continue }
  foreach k {0} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} { lappend loads [sta_pin $iterm] }
    }
    if {![llength $loads]} break
    set below [[[$block findInst u_slice$k] getBBox] yMin]
    set edge [[[$block findInst u_slice$k] getBBox] xMax]
    set x [expr {$edge - (58.0 + ($bit % 36) * 0.9) * $dbu}]
    set y [expr {$below - (2.0 + ($bit / 36) * 2.2) * $dbu}]
    set repeater [insert_repeater $loads [expr {$x / $dbu}] [expr {$y / $dbu}] inject_repeater_${k}_$bit]
    set net [[[$block findInst $repeater] findITerm Y] getNet]
    incr inserted
  }
}
puts "planned inject repeaters: $inserted inserted"
