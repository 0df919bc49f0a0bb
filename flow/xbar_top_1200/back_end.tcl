source flow/xbar_top/back_end.tcl
