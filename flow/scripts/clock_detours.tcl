# DETOURED CLOCK NETS
# The global router routes the tree's leaf nets in the signal range, and in crowded places it gave
# a few of them guides far longer than their box: 95 clock nets more than 60 um over it in run
# slice-r8, the worst 290 um, whose registers then had up to 295.4 ps of clock slew at TT against
# 60 ps. The guide length counts each guide box's long side. The global-route stage reports them
# to judge the tree before the detailed route. Routing them again in an incremental global route,
# in the same session once every net had its route, left every guide as it was (run slice-r9: 852
# nets over 30 um before and after), so the cure lies in the tree and placement.
proc clock_detours {limit} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] < 2} continue
    set box [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    set length 0.0
    foreach guide [$net getGuides] {
      set b [$guide getBox]
      set length [expr {$length + max([$b dx], [$b dy]) / 1000.0}]
    }
    if {$length > $box + $limit} { lappend found [list $net [expr {$length - $box}]] }
  }
  return [lsort -real -decreasing -index 1 $found]
}

proc report_clock_detours {when limit} {
  set found [clock_detours $limit]
  puts "clock detours $when: [llength $found] clock nets with guides more than $limit um over their box"
  foreach pair [lrange $found 0 9] {
    puts [format "  %7.1f um over  %s" [lindex $pair 1] [[lindex $pair 0] getName]]
  }
  return $found
}
