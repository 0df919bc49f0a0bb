# cfg_out_ready arrives 500 ps after the clock reference and passes eight
# gates to the response register, whose outputs keep over 150 ps of their
# own 500 ps budget (run top-1200-4). A BUFx2 on their leaf clocks them about
# 30 ps later, inside the 41 ps that sign-off allows registers on port paths.
set late_inputs {cfg_out_ready}
set late_registers {u_config.cfg_out_data* u_config.cfg_out_valid*}
set late_register_buffer BUFx2_ASAP7_75t_L
