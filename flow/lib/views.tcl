source flow/lib/common.tcl
set corner $::env(VIEW_CORNER)

# One corner only, and no port drivers: with several corners loaded every
# view gets the slow clock to output, and a driver adds its delay to every arc.
set ::view_without_drivers 1
read_kit
read_db $build_dir/3_place.odb
read_constraints func
set_layer_parasitics
estimate_parasitics -placement

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef.tmp
  file rename -force $build_dir/$design.lef.tmp $build_dir/$design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib.tmp
file rename -force $build_dir/${design}_$corner.lib.tmp $build_dir/${design}_$corner.lib
