source $::env(FLOW_DIR)/scripts/util.tcl

# BAND REGIONS
# Left to itself, the placer pulls the eject staging FIFO and the steering register to the centroid of
# the eight slices, so that the router buses run half the spine's length beside the two flit buses.
# They stand in the north band instead, and the ring node and reset synchronizers in the south band,
# each as one inclusive region (two regions over one box made global placement diverge).
set block [ord::get_db_block]
set core [$block getCoreArea]
set slices_bottom [$core yMax]
set slices_top [$core yMin]
foreach inst [instances_of ni_slice] {
  set box [$inst getBBox]
  set slices_bottom [expr {min($slices_bottom, [$box yMin])}]
  set slices_top [expr {max($slices_top, [$box yMax])}]
}

proc band_region {name x1 y1 x2 y2 patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "region $name: $count instances"
}

band_region north_band [$core xMin] $slices_top [$core xMax] [$core yMax] \
  {u_eject.* ej_flit\[* ej_valid\[* ej_vc* rt_inj_* rt_ej_credit* router_credit* u_reset.rst_north*}
band_region south_band [$core xMin] [$core yMin] [$core xMax] $slices_bottom \
  {u_ring_node.* u_reset.u_* u_reset.ring_rst* ring_out_* ring_rst* mesh_rst_ring*}
