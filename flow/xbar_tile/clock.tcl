source flow/lib/common.tcl

read_kit
read_db $build_dir/3_place.odb
read_constraints func
set_layer_parasitics
set_dont_use $dont_use_cells

# The platform estimates clock wires at 51 ohm/um, while the tree runs on
# M5 at 19, so the tree is sized against M5.
set_wire_rc -clock -layer M5

# tree
# Low-Vt buffers keep the tile's share of the insertion budget (200 ps with
# the clock gates), and the gated leaves are balanced against the ungated ones.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]
repair_clock_nets

# Port budgets now count from the mean arrival at the registers, so the
# constraints are read again with the tree built.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# repair and legalization
repair_timing -setup -repair_tns 100 -max_passes 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_min_period
report_clock_skew > $build_dir/reports/4_cts.skew.txt
report_clock_latency > $build_dir/reports/4_cts.latency.txt
report_stage 4_cts
save_stage 4_cts
