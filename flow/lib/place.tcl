source flow/lib/common.tcl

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
}

# global placement
global_placement -timing_driven -skip_io -density $place_density
report_stage 3_global

# scan chains
set lengths [stitch_scan_chains {scan_in[%d]} {scan_out[%d]} $scan_chains $scan_chain_limit]
puts "scan chains $lengths"

# electrical and timing repair
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
# Buffer removal is skipped: on the spine nets it left single drivers with
# several tiles' loads and nanosecond slews that nothing repaired after it.
repair_timing -setup -repair_tns 100 -max_passes 20 -skip_buffer_removal
repair_design -max_wire_length $max_wire_length
global_connect

# legalization
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 3_place
save_stage 3_place
