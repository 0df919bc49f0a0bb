# scan clock, carried on the tile's clk pin
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# scan enable is high through the shift, and also holds every clock gate open
set_case_analysis 1 [get_ports scan_enable]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
if {![info exists ::view_without_drivers] || !$::view_without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_input_delay {*}$outside -max 2500 [get_ports scan_in*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_output_delay {*}$outside -max 2500 [get_ports scan_out*]

# functional ports
# The control bus keeps the 50 ps minimum of mode func, since the same spine
# repeaters deliver it in shift.
set inputs [get_ports {rx_data* rst}]
set_input_delay {*}$outside -min 0 $inputs
set_input_delay {*}$outside -max 2500 $inputs
set control [get_ports {ctl_write* ctl_read* ctl_phase*}]
set_input_delay {*}$outside -min 50 $control
set_input_delay {*}$outside -max 2500 $control
set_output_delay {*}$outside -min 0 [get_ports bank_data*]
set_output_delay {*}$outside -max 2500 [get_ports bank_data*]
