# xbar_top_1200: the top of the 1.2 GHz speed grade, eight xbar_tile_1200
# placements and the shared top logic, with the function of the 1.0625 GHz grade
kind = "block"
kit = "asap7"
cells = 25000                  # twice the estimate of 12,500 for the top's own logic

[limits]
ir_drop_pct = 1.6              # top share of 2.4% at 1.0x workload power (3% at 1.25x)

[routing]
top_layer = "M7"

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833              # 1.2 GHz speed grade
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0               # scan shift, 100 MHz, as in the 1.0625 GHz grade
uncertainty_ns = [0.010, 0.030]

# The port budgets are those of the 1.0625 GHz grade, since each is what the
# floorplan leaves to a neighbour (launch and route, route and the buffer
# macro's setup), which the faster clock does not shorten.
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = "bank_*"
modes = ["func"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "done_*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_bank_write_pct"
min = 100.0

[[goal]]
figure = "die_area_um2"
max = 64094.15                 # the outline of the 1.0625 GHz grade, 732.672 x 87.480 um, so that both grades fit the same floorplan
