source flow/lib/common.tcl
source flow/$block/back_end.tcl
source flow/lib/layout.tcl

read_libraries $corners
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints func
set_layer_parasitics
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_dont_use $dont_use_cells
# Repair keeps off the clock flavor unless the level's settings allow it.
if {![info exists repair_on_clock_flavors] || !$repair_on_clock_flavors} {
  set_dont_use [lmap flavor $clock_flavors {format "*_ASAP7_75t_%s" $flavor}]
}

# global route
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/reports/5_global.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 5_global

# repair on the global routes
global_route -start_incremental
repair_design -max_wire_length $max_wire_length
set margin_args [expr {[info exists repair_setup_margin] ? [list -setup_margin $repair_setup_margin] : {}}]
repair_timing -setup -repair_tns 100 -max_passes 20 {*}$margin_args
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_repair.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 5_repair

# fill
# The fillers go in before detailed routing, so the router sees their rails.
filler_placement $filler_cells
check_placement -verbose
global_connect

# detailed route
set drc_report $build_dir/reports/5_detail.drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
check_antennas -report_file $build_dir/reports/5_detail.antenna.txt
if {[check_routes $drc_report]} {
  write_db $build_dir/5_1_detail.failed.odb
  error "detailed route is not clean"
}
report_stage 5_detail
save_stage 5_1_detail

# parasitics for the hold pass
# The database is saved first, because extraction drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_1_detail.spef
