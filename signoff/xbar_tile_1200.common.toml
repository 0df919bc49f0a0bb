[[mode]]
name = "func"
sdc = ["constraints/xbar_tile_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_tile_1200.shift.sdc"]

# budgets derived from the top's in the specification, section 1.2 GHz speed grade
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["ctl_write*", "ctl_read*", "ctl_phase*"]
modes = ["func"]
input_ns = [0.050, 0.650]

[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = "bank_data*"
modes = ["func"]
output_ns = [0.0, 0.465]

[[timing.port]]
name = ["ctl_write*", "ctl_read*", "ctl_phase*"]
modes = ["shift"]
input_ns = [0.050, 2.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after placement"

[power]
workload = "test=workload"
