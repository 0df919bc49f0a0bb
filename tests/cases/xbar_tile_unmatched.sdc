# deliberately incomplete constraints: rx_lane matches no port, and no output has a delay
create_clock -name clk -period 941 [get_ports clk]
set_input_delay -clock clk -max 420 [get_ports rx_lane*]
