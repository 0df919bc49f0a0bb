/^ *SDFH[^ ]* \\u_lane_input\.aligned_data\[100\]\$_DFF_P_ /,/;/ s/\.SI([^)]*)/.SI(1'b0)/
