source flow/lib/common.tcl
source flow/xbar_top/back_end.tcl
source flow/lib/layout.tcl

read_top_libraries
read_db $build_dir/5_eco.odb
set ::clock_tree_built 1
read_constraints func
set_layer_parasitics
global_connect

# database, layout and netlist
# They are written ahead of extraction, which drops the router's patches.
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells [physical_only_masters] $build_dir/6_final.v

# parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
write_sdc $build_dir/6_final.sdc

source flow/xbar_top/clock_report.tcl
report_clock_insertion 6_final
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $build_dir/reports/6_final.hold.txt
report_stage 6_final
report_corners 6_final
