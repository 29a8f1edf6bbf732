source $::env(FLOW_DIR)/scripts/util.tcl

# BAND REGIONS
# Left to itself, the placer pulls the eject staging FIFO and the steering register to the centroid of
# the eight slices, so that the router buses run half the spine's length beside the two flit buses.
# They stand in the north band instead, and the ring node and reset synchronizers in the south band.
# No two regions share a box (two regions over one box made global placement diverge).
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
    if {[$inst getGroup] ne "NULL"} continue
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

# The north band holds the router port. The inject output register and the router credit inputs
# stand in its west part under the inject pins, and the eject input register, staging FIFOs, head
# registers and slice credit counters in its east part under the eject pins. Each column's steering
# copy stands at the head of the spine beside its column, where its bus turns down to the slice pins.
# An instance joins the first region whose patterns it matches.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set steer_width [expr {round(40.0 * $dbu)}]
band_region steer_west [expr {$centre - $steer_width}] $slices_top $centre [$core yMax] \
  {ej_*_west* u_eject.*west*}
band_region steer_east $centre $slices_top [expr {$centre + $steer_width}] [$core yMax] \
  {ej_*_east* u_eject.*east*}
band_region north_west [$core xMin] $slices_top [expr {$centre - $steer_width}] [$core yMax] \
  {rt_inj_* u_merge.rt_inj_* u_merge.router_credit* u_reset.rst_north*}
band_region north_east [expr {$centre + $steer_width}] $slices_top [$core xMax] [$core yMax] \
  {u_eject.* rt_ej_credit*}
band_region south_band [$core xMin] [$core yMin] [$core xMax] $slices_bottom \
  {u_ring_node.* u_reset.u_* u_reset.ring_rst* ring_out_* ring_rst* mesh_rst_ring*}
