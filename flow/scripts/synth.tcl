yosys -import
package require json

set level    $::env(LEVEL)
set out      $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir   $platform/lib/NLDM

# DESIGN SOURCES
set handle [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $handle]]
close $handle
set top   [dict get $design top]
set files [dict get $design files]
set include_args {}
if {[dict exists $design inc]} {
  foreach dir [dict get $design inc] { lappend include_args -I$dir }
}

# LIBRARIES
# LVT first, so that flops and ties come from LVT. SLVT stays out of synthesis.
set libs {}
foreach vt {L R} {
  set tag [dict get {L LVT R RVT} $vt]
  lappend libs $libdir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz \
               $libdir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz \
               $libdir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz \
               $libdir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz \
               $libdir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
set flop_lib $libdir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs {}
foreach name $::env(MACROS) {
  if {[info exists ::env(MACRO_LIB_DIR)] && [file exists $::env(MACRO_LIB_DIR)/${name}_ss.lib]} {
    lappend macro_libs $::env(MACRO_LIB_DIR)/${name}_ss.lib
  } else {
    lappend macro_libs $libdir/$name.lib
  }
}

# DFFHQx4 has no scan twin, and scan flops and gates are placed by the flow, not by mapping.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *DFFASRHQN*}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }
set lib_args {}
foreach lib $libs { lappend lib_args -liberty $lib }

foreach lib [concat $libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# The top elaborates the slice's SRAM wrappers too, though the slice itself is a black box there.
foreach name $::env(KIT_MACROS) {
  if {$name ni $::env(MACROS)} { read_liberty -overwrite -setattr liberty_cell -lib $libdir/$name.lib }
}

# ELABORATION
set blackbox_args {}
foreach name $::env(BLACKBOXES) { lappend blackbox_args --blackboxed-module $name }
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$include_args {*}$blackbox_args {*}$files
setattr -unset init
hierarchy -check -top $top

# GENERIC SYNTHESIS
# No adder map: the kit's full-adder cells make slow ripple chains at this clock.
synth -top $top -flatten -noabc -run :coarse
yosys proc
yosys flatten

# Registers declared with keep, such as one reset register for each region and each slice, load
# equal data. They are split into single bits and marked, or opt_merge and opt_dff fold them into
# one flop that drives the whole block.
setattr -set keep 1 w:* a:keep %i %ci1:+\$dff\[Q\]
simplemap c:* a:keep %i
synth -top $top -flatten -noabc -run coarse:fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -noabc -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge
yosys rename -wire {t:$_*DFF*}

# MAPPING
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(FLOW_DIR)/scripts/abc.script -D $::env(CLOCK_PERIOD_PS) \
  {*}$lib_args {*}$dont_use_args -constr $out/abc.constr

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS AND NETLIST
tee -o $out/synth_check.txt check
set stat_args $lib_args
foreach lib $macro_libs { lappend stat_args -liberty $lib }
tee -o $out/synth_stat.txt stat {*}$stat_args
tee -q -o $out/synth_stat.json stat -json {*}$stat_args

# CELL COUNTS
# The report carries the Liberty reader's messages ahead of the JSON.
set handle [open $out/synth_stat.json]
set text [read $handle]
close $handle
set stat [json::json2dict [string range $text [string first "\n\{" $text] end]]
set counts [dict create cells 0 flops 0 clock_gates 0 buffers 0 lvt 0 rvt 0 macros 0]
dict for {cell count} [dict get $stat modules \\$top num_cells_by_type] {
  if {[string match fake* $cell] || $cell in $::env(MACROS)} { dict incr counts macros $count; continue }
  dict incr counts cells $count
  if {[string match DFF* $cell]} { dict incr counts flops $count }
  if {[string match ICG* $cell]} { dict incr counts clock_gates $count }
  if {[regexp {^(BUF|INV|HB)} $cell]} { dict incr counts buffers $count }
  if {[string match *_L $cell]} { dict incr counts lvt $count }
  if {[string match *_R $cell]} { dict incr counts rvt $count }
}
dict set counts area_um2 [dict get $stat modules \\$top area]
set handle [open $out/synth_counts.txt w]
dict for {key value} $counts { puts $handle "$key $value" }
close $handle
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
