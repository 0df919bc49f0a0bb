set design xbar_tile
set rtl_list rtl/files.f
set rtl_parameters {}
set black_boxes {}
set flatten 1

# synthesis
set clock_period 941
set flavors {R L}
set corner SS

# floorplan
set utilization 0.52
set side_step 2.16

# pins
set pin_layer M5
set lane_columns 32

# routing
set signal_layers M1-M6
set clock_layers M4-M6

# supply grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 1.25
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 10.8
set m6_strap_offset 3.2

# scan
set scan_chains 4
set scan_exclude {}
set scan_chain_limit 1200

# placement
set buffer_ports 0
set max_wire_length 200
set place_density 0.62
set thread_count 6
