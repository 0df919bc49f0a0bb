/^ *xbar_tile u_tile3 (/,/);$/d
