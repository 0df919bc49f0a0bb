source flow/lib/common.tcl
source flow/xbar_top/back_end.tcl
source flow/lib/layout.tcl

read_top_libraries
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_constraints func
set_layer_parasitics
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_dont_use $dont_use_cells
set_dont_use [lmap flavor $clock_flavors {format "*_ASAP7_75t_%s" $flavor}]

# timing on the extracted routes
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_route.spef
}
report_corners 5_extracted
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {!$eco_repair || ($setup >= 0 && $hold >= $eco_hold_floor)} {
  puts [format "no change: setup %.1f ps, hold %.1f ps, repair %s" $setup $hold [expr {$eco_repair ? "on" : "off"}]]
  save_stage 5_eco
  exit
}

# repair
# Only new and resized cells may move, and only the nets whose pins changed
# are routed again.
set before [net_terminals]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters $inst [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_timing -setup -repair_tns 100 -max_passes 20 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin

set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $masters $inst] && [dict get $masters $inst] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_regions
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
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  incr touched
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets touched by repair $touched"
global_route -end_incremental -congestion_report_file $build_dir/reports/5_eco.congestion.rpt -verbose

set drc_report $build_dir/reports/5_eco.drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1

# fill
filler_placement $filler_cells
check_placement -verbose
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

check_antennas -report_file $build_dir/reports/5_eco.antenna.txt
if {[check_routes $drc_report]} {
  write_db $build_dir/5_eco.failed.odb
  error "detailed route after the ECO is not clean"
}
estimate_parasitics -global_routing
report_stage 5_eco
save_stage 5_eco
