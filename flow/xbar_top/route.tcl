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
# Repair keeps off the clock flavor unless the level's setup allows it.
if {![info exists repair_on_clock_flavors] || !$repair_on_clock_flavors} {
  set_dont_use [lmap flavor $clock_flavors {format "*_ASAP7_75t_%s" $flavor}]
}
unset_dont_use $hold_cells

# control bus on the upper layers
# The global router keeps a layer range of its own only for clock nets that
# drive no register or block pin, so the control bus's spine nets are marked
# as clock nets while it runs and as signal nets again after it. Only the
# heads' nets drive no tile pin and take the range. The scan nets are left
# free: on M6 they filled the spine's tracks, and the trunk's wide wires then
# left their guides for M4.
set spine_nets {}
if {$spine_on_clock_layers} {
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spine_ctl_* [$net getName]] && [$net getSigType] eq "SIGNAL"} {
      lappend spine_nets $net
    }
  }
}
foreach net $spine_nets {
  $net setSigType CLOCK
}

# trunk without its wide rule
# The global router counts a wide rule at about 300 on a spine edge of 18
# tracks, so it drops the rule (GRT-0273), and the detailed router then
# left the trunk's one-track guides for M4 wherever M6 was full. The trunk
# is routed globally without its rule, and half of M6 over the spine is kept
# back from the global router, so that the detailed router finds the tracks
# that the rule takes beside the guides.
set ruled_nets {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend ruled_nets $net $rule
    $net setNonDefaultRule NULL
  }
}
# The spine's band is kept back to the east edge, because the scan_clk feed
# runs along it from the pin there: kept back only as far as tile 7's east
# edge, in run top-7, its first segment left the band through the top region.
set spine_east [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
set_global_routing_region_adjustment [list 0 0 $spine_east $spine] -layer M6 -adjustment $trunk_reserve
puts "trunk nets without their rule [expr {[llength $ruled_nets] / 2}], M6 kept back over the spine to x $spine_east"

# global route
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
set_global_routing_layer_adjustment $route_upper_layers $route_upper_adjustment
# The router drops a net's wide rule where it meets congestion, and the
# detailed router then leaves the trunk's guides, so a dropped rule stops the
# run here.
tee -variable route_log [list global_route -congestion_report_file $build_dir/reports/5_global.congestion.rpt \
  -verbose -allow_congestion]
set dropped [regexp -all -inline -line {^.*GRT-0273.*$} $route_log]
if {[llength $dropped]} {
  puts stderr [join $dropped \n]
  error "the global router dropped the wide rule of [llength $dropped] nets"
}
foreach net $spine_nets {
  $net setSigType SIGNAL
}

estimate_parasitics -global_routing
report_corners 5_global

# repair on the global routes
global_route -start_incremental
repair_design -max_wire_length $max_wire_length -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 20 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
set_dont_use $large_hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
unset_dont_use $large_hold_cells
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

foreach {net rule} $ruled_nets {
  $net setNonDefaultRule $rule
}

# trunk guides on M6
# The global router lays a trunk net whose pins share one row of gcells on
# M4, below the clock layers that it is given. In run top-8 every such
# segment of the spine was routed on M4, at 1.7 times the resistance of M6,
# and only segments with a bend reached M6. Such a net's guides become a via
# stack at each pin and one M6 span between them.
set tech [ord::get_db_tech]
set stack [lmap name {M1 M2 M3 M4 M5 M6} {$tech findLayer $name}]
set span_layer [$tech findLayer M6]
set lifted 0
foreach {net rule} $ruled_nets {
  set pin_boxes [dict create]
  foreach guide [$net getGuides] {
    if {[$guide isConnectedToTerm]} {
      set box [$guide getBox]
      dict set pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
  }
  set rows [lsort -unique [lmap box [dict keys $pin_boxes] {lindex $box 1}]]
  if {[llength $rows] != 1 || [dict size $pin_boxes] < 2} continue
  $net clearGuides
  foreach box [dict keys $pin_boxes] {
    for {set level 0} {$level < 5} {incr level} {
      set rect [odb::Rect]
      $rect init {*}$box
      set guide [odb::dbGuide_create $net [lindex $stack $level] [lindex $stack [expr {$level + 1}]] $rect 0]
      $guide setIsConnectedToTerm [expr {$level == 0}]
    }
  }
  set xs [lmap box [dict keys $pin_boxes] {lindex $box 0}]
  set ends [lmap box [dict keys $pin_boxes] {lindex $box 2}]
  set box [lindex [dict keys $pin_boxes] 0]
  set rect [odb::Rect]
  $rect init [tcl::mathfunc::min {*}$xs] [lindex $box 1] [tcl::mathfunc::max {*}$ends] [lindex $box 3]
  odb::dbGuide_create $net $span_layer $span_layer $rect 0
  incr lifted
}
puts "trunk nets given M6 guides $lifted"

source flow/xbar_top/clock_report.tcl
report_clock_insertion 5_global
report_stage 5_global
report_corners 5_repair
save_stage 5_global
