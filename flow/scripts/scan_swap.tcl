source $::env(FLOW_DIR)/scripts/setup.tcl
load_stage pdn

# SCAN FLOPS
# Every plain flop becomes the kit's mux-D scan flop of the same drive and threshold voltage, with its
# scan enable on the scan_en port. Scan inputs stay open until the flops are placed and stitched.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_([LR])$} $master -> drive vt]} continue
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan flops: $swapped"

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$left} { error "$left flops have no scan twin" }

save_stage scan
