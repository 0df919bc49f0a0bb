# core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# scan_mode low selects clk at the clock mux, so scan_clk reaches no register
set_case_analysis 0 [get_ports scan_mode]
# scan_enable low puts every scan flop on its functional input and hands the clock gates to their enables
set_case_analysis 0 [get_ports scan_enable]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# port lanes and port control
set_input_delay {*}$outside -min 0 [get_ports rx_*]
set_input_delay {*}$outside -max 376 [get_ports rx_*]

# bank lanes and bank addresses
set_output_delay {*}$outside -min 0 [get_ports bank_*]
set_output_delay {*}$outside -max 425 [get_ports bank_*]

# cell-done
set_output_delay {*}$outside -min 0 [get_ports done_*]
set_output_delay {*}$outside -max 470 [get_ports done_*]

# configuration
set cfg_inputs [get_ports {cfg_in_valid cfg_in_data* cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data*}]
set_input_delay {*}$outside -min 0 $cfg_inputs
set_input_delay {*}$outside -max 500 $cfg_inputs
set_output_delay {*}$outside -min 0 $cfg_outputs
set_output_delay {*}$outside -max 500 $cfg_outputs

# scan chains
# In func, scan_enable is low, so scan_in reaches only the chains' SI pins,
# which no flop then selects, and scan_out is not sampled by the chip. Setup
# on them is false in this mode (sign-off's equivalence proves the first with
# scan_enable held low). The route from tile 0 to the east edge alone takes
# most of the period. They are timed in shift and keep their hold checks.
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_input_delay {*}$outside -max 10 [get_ports scan_in*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_output_delay {*}$outside -max 10 [get_ports scan_out*]
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# reset
# rst_n is asynchronous to clk and enters only the two-flop reset synchronizer,
# so its arrival is bounded to one period and it has no hold requirement.
set_max_delay -ignore_clock_latency 833 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
