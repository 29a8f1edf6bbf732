suppress_msg 1212 1111 1140

proc fail {message} {
  puts "FIGURES FAIL $message"
  exit 1
}

proc require {args} {
  foreach file $args {
    if {![file readable $file]} { fail "missing $file" }
  }
}

proc level_of {name} {
  if {[regexp {^(u_slice\d+)/} $name -> instance]} { return $instance }
  return top
}

# LIBRARIES
# One corner a session. The flop and clock-gate views come from the run-time copy without the gate's
# when condition, since with it OpenSTA passes no edge through a gate whose SE is held at 1.
proc read_libraries {corner} {
  set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tag [string toupper $corner]
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $libdir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_$date.lib.gz
    }
    lappend files $::env(FIGURES_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro $::env(FIGURES_MACROS) { lappend files $libdir/$macro.lib }
  require {*}$files
  foreach file $files { read_liberty $file }
}

# NETLISTS
# The slice netlist defines the ni_slice module, so the eight instances link to its cells and not to
# the slice's Liberty view. Every leaf must then have a timing view.
proc read_netlists {slice_netlist top_netlist} {
  require $slice_netlist $top_netlist
  read_verilog $slice_netlist
  read_verilog $top_netlist
  if {![link_design -no_black_boxes ni_top]} { fail "ni_top did not link" }

  for {set slice 0} {$slice < 8} {incr slice} {
    set instance [get_cells -quiet u_slice$slice]
    if {$instance eq ""} { fail "ni_top has no instance u_slice$slice" }
    if {[get_property $instance ref_name] ne "ni_slice" || ![get_property $instance is_hierarchical]} {
      fail "u_slice$slice is not linked to the ni_slice netlist"
    }
  }

  set unlinked 0
  foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} continue
    if {[get_property $instance liberty_cell] in {"" NULL}} {
      if {[incr unlinked] <= 5} { puts "no timing view for [get_full_name $instance] ([get_property $instance ref_name])" }
    }
  }
  if {$unlinked} { fail "$unlinked leaf instances have no timing view" }
}

# PARASITICS
# The slice's parasitics are read once for each instance, under its path. At every level at least
# FIGURES_MIN_ANNOTATED percent of the nets must be annotated. Drivers with no load, such as the
# tree's dummy loads, have nothing to annotate and are not counted.
proc has_load {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} { fail "the annotation report names $name, which is no pin or port" }
    set pin [sta::get_port_pin_error port $port]
  }
  set loads 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    if {[[$iterator next] is_load]} { incr loads }
  }
  $iterator finish
  return [expr {$loads > 0}]
}

# Sign-off writes a divider other than / where a flat layout has slashes in its names. Each file is
# read with its own divider, as sign-off reads it.
proc read_spef_file {file args} {
  set handle [open $file]
  set divider ""
  while {[gets $handle line] >= 0 && ![string match {\*D_NET*} $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $handle
  if {$divider eq ""} { fail "$file has no DIVIDER line" }
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

proc read_parasitics {slice_spef top_spef} {
  require $slice_spef $top_spef
  read_spef_file $top_spef
  for {set slice 0} {$slice < 8} {incr slice} {
    read_spef_file $slice_spef -path u_slice$slice
  }

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set listed {}
  set section ""
  set counted {}
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      set section $kind
      dict set counted $kind $count
    } elseif {[regexp {^ (\S+)$} $line -> pin] && $section ne ""} {
      dict lappend listed [level_of $pin] $pin
    } elseif {[regexp {^  \S+$} $line] && $section eq "partially unannotated"} {
      continue
    } elseif {$line ne ""} {
      fail "unparsed line in the annotation report: $line"
    }
  }
  if {[dict size $counted] != 2} { fail "the annotation report has no driver counts" }
  set total 0
  dict for {level pins} $listed { incr total [llength $pins] }
  if {$total != [dict get $counted unannotated] + [dict get $counted "partially unannotated"]} {
    fail "the annotation report lists $total drivers but counts [dict get $counted unannotated] and [dict get $counted {partially unannotated}]"
  }

  set rows [list [format "%-9s %8s %8s %8s %10s" level nets short annotated% "no load"]]
  set low {}
  foreach level {top u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7} {
    set nets [llength [get_nets [expr {$level eq "top" ? "*" : "$level/*"}]]]
    set allowed [expr {$nets * (100.0 - $::env(FIGURES_MIN_ANNOTATED)) / 100.0}]
    set short 0
    set unloaded 0
    set pins [expr {[dict exists $listed $level] ? [dict get $listed $level] : {}}]
    foreach pin $pins {
      if {![has_load $pin]} {
        incr unloaded
      } elseif {[incr short] > $allowed} {
        # Far too few annotated: the rest are counted as short without a look.
        set short [expr {[llength $pins] - $unloaded}]
        break
      }
    }
    set annotated [expr {$nets ? max(0.0, 100.0 * ($nets - $short) / $nets) : 0.0}]
    lappend rows [format "%-9s %8d %8d %8.2f %10d" $level $nets $short $annotated $unloaded]
    if {$annotated < $::env(FIGURES_MIN_ANNOTATED)} { lappend low [format "%s %.2f%%" $level $annotated] }
  }
  if {[llength $low]} { fail "too few nets annotated (under $::env(FIGURES_MIN_ANNOTATED)%): [join $low {, }]" }
  return $rows
}

# CONSTRAINTS
# The SDC comes before the parasitics, as in sign-off: once the SDC has asked for a clock arrival, the
# timer keeps each net's reduced model, which a later set_load does not reach until parasitics are read.
proc read_constraints {mode corner sdc_files} {
  require {*}$sdc_files
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) [string toupper $corner]
  set ::env(SIGNOFF_ROLE) [dict get {ss slow tt typical ff fast} $corner]
  foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} { set ::$name $::env($name) }
  set ::clock_tree_built [expr {$::env(FIGURES_CLOCKS) eq "propagated"}]
  foreach file $sdc_files { read_sdc $file }
  if {$::clock_tree_built} {
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

proc load_flat_design {mode corner} {
  if {$::env(FIGURES_CLOCKS) ni {propagated ideal}} { fail "FIGURES_CLOCKS is $::env(FIGURES_CLOCKS), not propagated or ideal" }
  set slice $::env(FIGURES_SLICE_OUT)
  set top $::env(FIGURES_TOP_OUT)
  set sdc_files $::env(FIGURES_SDC)
  # The sign-off command names its parasitics by corner in capitals (SS.spef).
  set spef [string toupper $corner].spef
  require $slice/layout/final.v $top/layout/final.v $slice/parasitics/$spef $top/parasitics/$spef {*}$sdc_files
  read_libraries $corner
  read_netlists $slice/layout/final.v $top/layout/final.v
  read_constraints $mode $corner $sdc_files
  return [read_parasitics $slice/parasitics/$spef $top/parasitics/$spef]
}
