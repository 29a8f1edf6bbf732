set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out $::env(DEV_OUT)
suppress_message STA 1212

# LIBRARIES
define_corners ss tt ff
foreach corner {ss tt ff} {
  set tag [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $libdir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $libdir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64} {
    read_liberty -corner $corner $libdir/$macro.lib
  }
  if {[info exists ::env(BLOCK_LIB_DIR)]} { read_liberty -corner $corner $::env(BLOCK_LIB_DIR)/ni_slice_$corner.lib }
}

read_db $::env(DEV_DB)
set block [ord::get_db_block]
foreach file $::env(DEV_SDC) { read_sdc $file }
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# CLOCK TREE
# A stock tree, left unlegalized, only so that the figure scripts have latency and skew to measure.
# Like the estimated parasitics below, it stands for no routed result.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable -repair_clock_nets -no_insertion_delay
set_propagated_clock [all_clocks]

# NETLIST
# Taps and fill have no signal pin and no timing view, so they stay out, as in the sign-off export.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] { incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}] }
    if {!$signals} { lappend physical [$master getName] }
  }
}
file mkdir $out/layout $out/parasitics
write_verilog -remove_cells $physical $out/layout/final.v

# PARASITICS
# The estimate writes one file a corner, named after the corner.
estimate_parasitics -placement -spef_file $out/parasitics/estimate.spef
foreach corner {ss tt ff} {
  file rename -force $out/parasitics/estimate_$corner.spef $out/parasitics/[string toupper $corner].spef
}
puts "views of [$block getName] written to $out"
