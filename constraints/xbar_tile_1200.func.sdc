# core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# scan enable is low in functional mode, which also holds the clock gates' test enables off
set_case_analysis 0 [get_ports scan_enable]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
# Views for the top are written without drivers, because write_timing_model
# would count the clock driver into every arc.
if {![info exists ::view_without_drivers] || !$::view_without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# port lanes
set_input_delay {*}$outside -min 0 [get_ports rx_data*]
set_input_delay {*}$outside -max 420 [get_ports rx_data*]

# control bus from the top region
# The top's spine repeaters deliver the bus at least 50 ps after the mean
# clock arrival at FF, so the tile needs no hold delay at these pins.
set control [get_ports {ctl_write* ctl_read* ctl_phase*}]
set_input_delay {*}$outside -min 50 $control
set_input_delay {*}$outside -max 650 $control

# reset
set_input_delay {*}$outside -min 0 [get_ports rst]
set_input_delay {*}$outside -max 600 [get_ports rst]

# scan ports
# In func, scan_enable is low, so scan_in reaches only the chains' SI pins,
# which no flop then selects, and scan_out is not sampled by the chip. Setup
# on them is false in this mode (sign-off's equivalence proves the first with
# scan_enable held low); they are timed in shift, and keep their hold checks.
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_input_delay {*}$outside -max 600 [get_ports scan_in*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# bank lanes
set_output_delay {*}$outside -min 0 [get_ports bank_data*]
set_output_delay {*}$outside -max 465 [get_ports bank_data*]
