# xbar_tile_1200: the tile of the 1.2 GHz speed grade, one byte lane of all
# 32 ports, staging and rotator, with the function of the 1.0625 GHz grade
kind = "block"
kit = "asap7"
cells = 43000                  # twice the estimate of 21,500, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 0.8              # tile share of 2.4% at 1.0x workload power (3% at 1.25x)

[routing]
top_layer = "M6"
top_supply_layer = "M6"        # the top's M7 straps run over the tiles

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833              # 1.2 GHz speed grade
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift, 100 MHz, as in the 1.0625 GHz grade
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "die_area_um2"
max = 5393.44                  # the outline of the 1.0625 GHz grade, 73.44 um square, so that both grades fit the same floorplan
