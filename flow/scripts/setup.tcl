set level    $::env(LEVEL)
set out      $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir   $platform/lib/NLDM
set_thread_count $::env(THREADS)
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

proc read_libraries {{corners {ss tt ff}}} {
  global platform libdir

  # CORNERS
  # Each corner reads its own cell libraries. The kit's macros have one typical view, which every corner reads.
  # SLVT cells are read for repair only: synthesis maps to LVT and RVT, and the share of SLVT stays under the
  # specification's cap of 32%.
  define_corners {*}$corners
  foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
      read_liberty -corner $corner $libdir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $libdir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner $libdir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $libdir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $libdir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro $::env(MACROS) {
      if {[info exists ::env(MACRO_LIB_DIR)] && [file exists $::env(MACRO_LIB_DIR)/${macro}_$corner.lib]} {
        read_liberty -corner $corner $::env(MACRO_LIB_DIR)/${macro}_$corner.lib
      } else {
        read_liberty -corner $corner $libdir/$macro.lib
      }
    }
  }

  # PHYSICAL VIEWS
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro $::env(MACROS) {
    if {[info exists ::env(MACRO_LIB_DIR)] && [file exists $::env(MACRO_LIB_DIR)/$macro.lef]} {
      read_lef $::env(MACRO_LIB_DIR)/$macro.lef
    } else {
      read_lef $platform/lef/$macro.lef
    }
  }
}

# Clock nets may be kept off the thin lower layers (CLOCK_LAYERS), where the tree's long branches are
# slower than the M5 wires that the tree builder assumes.
proc flow_routing_layers {} {
  set clock_layers M2-$::env(SIGNAL_LAYER)
  if {[info exists ::env(CLOCK_LAYERS)] && $::env(CLOCK_LAYERS) ne ""} { set clock_layers $::env(CLOCK_LAYERS) }
  set_routing_layers -signal M2-$::env(SIGNAL_LAYER) -clock $clock_layers
}

proc read_constraints {} {
  foreach file $::env(SDC_FILES) { read_sdc $file }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

# Repair sees scan_en and test_mode free and unclocked, so that it buffers the scan enable's fanout,
# which a constant would hide. Reports and sign-off hold them by case analysis, mode by mode.
proc free_test_inputs {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

proc load_stage {stage} {
  global out
  read_libraries
  read_db $out/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  global out
  write_db $out/$stage.odb.tmp
  file rename -force $out/$stage.odb.tmp $out/$stage.odb
}

# Cells that synthesis keeps out stay out of repair too. Clock gates may change size and threshold
# voltage, since their enable checks come a gated subtree early.
proc keep_out_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* *DFFASRHQN* DFFLQN* DHL* DLL*}
}

# Repair puts long-wire buffers along straight lines, which at the top run over the slices, where
# there are no rows. DPL_MAX_DISPLACEMENT lets legalization take them to the spine, channels and bands.
proc legalize {} {
  if {[info exists ::env(DPL_MAX_DISPLACEMENT)]} {
    detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
  } else {
    detailed_placement
  }
}
