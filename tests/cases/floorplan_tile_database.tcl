# deliberately damaged database: one flop's VDD pin left open, rx_data[0] moved to the west edge,
# and the constraints replaced by a file that names a missing port and leaves the outputs free
set victim [lindex [scan_flops] 0]
[$victim findITerm VDD] disconnect
place_pin -pin_name {rx_data[0]} -layer M4 -location "0 10.0" -pin_size "0.024 0.192" -force_to_die_boundary
set sdc_file tests/cases/xbar_tile_unmatched.sdc
