[[mode]]
name = "func"
sdc = ["constraints/xbar_top_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_top_1200.shift.sdc"]

# functional pins in shift mode, where nothing is captured from them
[[timing.port]]
name = ["rx_*", "cfg_*", "bank_*", "done_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized by two flops before it reaches any other register"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "reset is not used during scan shift, which loads every flop through its scan input"

[power]
workload = "test=workload"

# reserved fields of the configuration words, in the interface's request and response tables
[[allow]]
what = "unread_input"
names = ["cfg_in_data[24]", "cfg_in_data[25]", "cfg_in_data[26]", "cfg_in_data[27]", "cfg_in_data[28]", "cfg_in_data[29]"]
reason = "bits 29 to 24 of a request are reserved and ignored"

[[allow]]
what = "constant_output"
names = ["cfg_out_data[24]", "cfg_out_data[25]", "cfg_out_data[26]", "cfg_out_data[27]", "cfg_out_data[28]"]
reason = "bits 28 to 24 of a response are reserved and always zero"
