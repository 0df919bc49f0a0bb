source flow/lib/common.tcl
source flow/$block/back_end.tcl
source flow/lib/layout.tcl

read_libraries $corners
read_db $build_dir/5_1_detail.odb
set ::clock_tree_built 1
read_constraints func
set_layer_parasitics
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_dont_use $dont_use_cells
# Repair keeps off the clock flavor unless the level's settings allow it.
if {![info exists repair_on_clock_flavors] || !$repair_on_clock_flavors} {
  set_dont_use [lmap flavor $clock_flavors {format "*_ASAP7_75t_%s" $flavor}]
}
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_1_detail.spef
}
report_corners 5_detail

# timing on the routed wires
# The global-route estimate read port hold up to 11 ps better than
# extraction, so the misses are repaired here on the extracted parasitics.
# Only new and resized cells may move. Rerouting just the nets that they
# touched stopped on a pin without access point (DRT-1231) on an untouched
# flop, so every signal wire is routed again along the kept guides.
set before [net_terminals]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters $inst [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
set margin_args [expr {[info exists repair_setup_margin] ? [list -setup_margin $repair_setup_margin] : {}}]
repair_timing -setup -repair_tns 100 -max_passes 20 {*}$margin_args
repair_timing -hold -hold_margin $routed_hold_margin

set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $masters $inst] && [dict get $masters $inst] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set after [net_terminals]
set touched 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    incr touched
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets touched by repair $touched"
global_route -end_incremental -congestion_report_file $build_dir/reports/5_hold.congestion.rpt -verbose

set drc_report $build_dir/reports/5_route.drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1

# fill
filler_placement $filler_cells
check_placement -verbose
global_connect

check_antennas -report_file $build_dir/reports/5_route.antenna.txt
if {[check_routes $drc_report]} {
  write_db $build_dir/5_route.failed.odb
  error "detailed route is not clean"
}
estimate_parasitics -global_routing
report_stage 5_route
save_stage 5_route
