source flow/xbar_top/spares.tcl
