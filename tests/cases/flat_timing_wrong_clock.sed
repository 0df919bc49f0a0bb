s/\[get_clocks clk\]/[get_clocks core_clk]/
