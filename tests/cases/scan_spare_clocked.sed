/^ *SDFH[^ ]* spare_flop_a_core00 /,/;/ s/\.CLK([^)]*)/.CLK(clk)/
