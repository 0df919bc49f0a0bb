source flow/lib/common.tcl

# The placement estimate uses the kit's mixed-layer signal RC. Nets that the
# setup assigns to one layer (net_layers) are estimated again with that
# layer's RC from the same table, and the timer is then told that delays
# changed, which the single-net estimate does not do itself. Repair gives a
# net that it changes the mixed-layer RC again, so this is repeated before
# every report.
proc estimate_placement_parasitics {} {
  global net_layers
  estimate_parasitics -placement
  if {![info exists net_layers]} return
  foreach {pattern layer} $net_layers {
    set_wire_rc -signal -layer $layer
    foreach net [get_nets -quiet $pattern] {
      est::estimate_parasitic_net $net
    }
  }
  set_layer_parasitics
  sta::delays_invalid
}

# Cells that the flow adds join no region. Each one that lies in a region's
# box joins that region, so that legalization keeps it there. A port buffer
# sits on its pin at the die edge and counts at the nearest point of the core.
proc join_regions {} {
  set block [ord::get_db_block]
  set regions [$block getRegions]
  if {![llength $regions]} return
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
    foreach region $regions {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $region addInst $inst
          foreach group [$region getGroups] {
            $group addInst $inst
          }
        }
      }
    }
  }
}

read_kit
if {[info exists extra_views]} {
  foreach {lef liberty} $extra_views {
    read_lef $lef
    read_liberty $liberty
  }
}
read_db $build_dir/2_floorplan.odb
read_constraints func
set_layer_parasitics
set_dont_use $dont_use_cells

# port buffers
if {$buffer_ports} {
  buffer_ports -inputs -outputs
  join_regions
}

# global placement
global_placement -timing_driven -skip_io -density $place_density
estimate_placement_parasitics
report_stage 3_global

# scan chains
set lengths [stitch_scan_chains {scan_in[%d]} {scan_out[%d]} $scan_chains $scan_chain_limit]
puts "scan chains $lengths"

# electrical and timing repair
estimate_placement_parasitics
repair_design -max_wire_length $max_wire_length
# Buffer removal is skipped: on the spine nets it left single drivers with
# several tiles' loads and nanosecond slews that nothing repaired after it.
set margin_args [expr {[info exists place_setup_margin] ? [list -setup_margin $place_setup_margin] : {}}]
repair_timing -setup -repair_tns 100 -max_passes 20 -skip_buffer_removal {*}$margin_args
repair_design -max_wire_length $max_wire_length
global_connect

# legalization
join_regions
detailed_placement
check_placement -verbose
estimate_placement_parasitics

report_stage 3_place
save_stage 3_place
