rtl/xbar_pkg.sv
rtl/xbar_clock_gate.sv
rtl/xbar_clock_mux.sv
rtl/xbar_reset_sync.sv
rtl/xbar_rotator.sv
rtl/xbar_lane_input.sv
rtl/xbar_tile_control.sv
rtl/xbar_staging.sv
rtl/xbar_tile.sv
rtl/xbar_front_end.sv
rtl/xbar_port_control.sv
rtl/xbar_start_control.sv
rtl/xbar_address_diagonal.sv
rtl/xbar_cell_done.sv
rtl/xbar_config.sv
rtl/xbar_top.sv
