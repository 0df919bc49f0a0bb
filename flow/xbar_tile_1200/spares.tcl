source flow/xbar_tile/spares.tcl
