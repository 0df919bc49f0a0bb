source flow/lib/common.tcl
source flow/xbar_top/back_end.tcl
source flow/lib/layout.tcl

read_top_libraries
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints func
set_layer_parasitics
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_dont_use $dont_use_cells
set_dont_use [lmap flavor $clock_flavors {format "*_ASAP7_75t_%s" $flavor}]

# scan outputs
# In mode func the chains from the far tiles miss the scan_out budget through
# their nine fixed spine repeaters, so those repeaters take the SLVT twin of
# their cell, which has the same footprint and pins.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match spine_scan_out_* [$inst getName]]} continue
  if {![regexp {^(\w+)_ASAP7_75t_[RL]$} [$master getName] -> cell]} continue
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
  $inst setDoNotTouch 1
  incr swapped
}
puts "scan output repeaters on SLVT $swapped"

# spine nets on the upper layers
# The global router keeps a layer range of its own only for clock nets that
# drive no register, so the spine nets are marked as clock nets while it runs
# and as signal nets again after it. Their guides keep the range.
set spine_nets {}
if {$spine_on_clock_layers} {
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spine_* [$net getName]] && [$net getSigType] eq "SIGNAL"} {
      lappend spine_nets $net
    }
  }
}
foreach net $spine_nets {
  $net setSigType CLOCK
}

# global route
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
set_global_routing_layer_adjustment $route_upper_layers $route_upper_adjustment
global_route -congestion_report_file $build_dir/reports/5_global.congestion.rpt -verbose -allow_congestion
foreach net $spine_nets {
  $net setSigType SIGNAL
}
estimate_parasitics -global_routing
report_corners 5_global

# repair on the global routes
global_route -start_incremental
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 20 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
join_regions
detailed_placement
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_passes 20 -skip_buffer_removal
join_regions
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/5_repair.congestion.rpt -verbose \
  -allow_congestion
estimate_parasitics -global_routing

source flow/xbar_top/clock_report.tcl
report_clock_insertion 5_global
report_stage 5_global
report_corners 5_repair
save_stage 5_global
