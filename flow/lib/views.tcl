source flow/lib/common.tcl
source flow/lib/timing_model.tcl
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)

# One corner only, and no port drivers: with several corners loaded every
# view gets the slow clock to output, and a driver adds its delay to every arc.
set ::view_without_drivers 1

# The placed tile's views serve the top's floorplan and placement. The routed
# tile's views serve its clock tree, routing and sign-off.
if {$stage eq "place"} {
  read_kit
  read_db $build_dir/3_place.odb
  read_constraints func
  set_layer_parasitics
  estimate_parasitics -placement
  set lef $build_dir/$design.lef
  set liberty $build_dir/${design}_place_$corner.lib
} else {
  source flow/$block/back_end.tcl
  source flow/lib/layout.tcl
  read_libraries [list $corner]
  read_db $build_dir/6_final.odb
  set ::clock_tree_built 1
  read_constraints func
  read_spef $build_dir/6_final.spef
  set lef $build_dir/${design}_final.lef.txt
  set liberty $build_dir/${design}_$corner.lib
  dict for {scene seconds} [lindex [::clock_arrival::measure clk] 2] {
    puts [format "mean clock arrival at %s %.1f ps" $scene [sta::time_sta_ui $seconds]]
  }
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $lef.tmp
  file rename -force $lef.tmp $lef
}
set cell_name [expr {[info exists module] ? $module : $design}]
write_timing_model -library_name ${design}_$corner -cell_name $cell_name $liberty.tmp
# The placed tile's views feed only the top's placement, which works on
# estimated wires, and keep the figures as written.
if {$stage eq "final"} {
  add_derates_to_checks $liberty.tmp $corner
}
file rename -force $liberty.tmp $liberty
