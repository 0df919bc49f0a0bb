/^u_rotator\.read_lanes\[100\]\$_DFF_P_\t/ s/\t[^\t]*\t[^\t]*$//
