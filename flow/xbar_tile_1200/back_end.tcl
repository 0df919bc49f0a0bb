source flow/xbar_tile/back_end.tcl

# clock tree
# The tree of release 1.6: LVT leaves of about 30 flops or 12 clock gates,
# which took the tile's clock cells from 3.78 to 2.20 mW.
set tree_flavor L
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 30
set clock_cluster_diameter 40
set clock_gate_cluster_size 12
set clock_gate_cluster_diameter 40
# delay buffer ahead of the control registers on their leaves
set control_skew_buffer BUFx4f_ASAP7_75t_L

# repair
# Setup is repaired with 10 ps to spare, so that the routes and the flat
# timing of the block keep the +3 ps margin of each level. Repair may take
# SLVT cells, which the control bus's input buffers and gates need at this
# period.
set repair_setup_margin 10
set repair_on_clock_flavors 1
# Hold on the extracted routes is repaired to 11 ps. Routed again after the
# repair at 7 ps, the lane inputs kept only 2.6 ps at FF (run tile-1200-6).
set routed_hold_margin 11
