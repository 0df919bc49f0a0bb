# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks scan_clk]
}

# scan_mode high selects scan_clk at the clock mux, so clk reaches no register
set_case_analysis 1 [get_ports scan_mode]
# scan_enable high puts every scan flop on its scan input and holds the clock gates open
set_case_analysis 1 [get_ports scan_enable]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# scan chains
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]

# functional ports, held to the same budget so that no path is left untimed
set inputs [get_ports {rx_* cfg_in_valid cfg_in_data* cfg_out_ready}]
set outputs [get_ports {bank_* done_* cfg_in_ready cfg_out_valid cfg_out_data*}]
set_input_delay {*}$outside -min 0 $inputs
set_input_delay {*}$outside -max 2000 $inputs
set_output_delay {*}$outside -min 0 $outputs
set_output_delay {*}$outside -max 2000 $outputs

# reset
# rst_n is asynchronous to scan_clk and enters only the two-flop reset
# synchronizer, so its arrival is bounded and it has no hold requirement.
set_max_delay -ignore_clock_latency 2000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
