include = ["signoff/xbar_top_1200.limits.toml", "signoff/xbar_top.bumps.toml", "signoff/xbar_top_1200.common.toml"]
design = "designs/xbar_top_1200.json"
patience = 4

[files]
synth = "build/xbar_top_1200/1_synth.v"
odb = "build/xbar_top_1200_spare/6_final.odb"
gds = "build/xbar_top_1200_spare/6_final.gds"

# the grade's tile
[[macro]]
name = "xbar_tile"
lef = "build/xbar_tile_1200/xbar_tile_1200.lef"
gds = "build/xbar_tile_1200_spare/6_final.gds"
lib = { slow = "build/xbar_tile_1200_spare/xbar_tile_1200_SS.lib", typical = "build/xbar_tile_1200_spare/xbar_tile_1200_TT.lib", fast = "build/xbar_tile_1200_spare/xbar_tile_1200_FF.lib" }

# the top of release 1.6, whose ports, pins, pin order and outline the grade
# keeps, so that one floorplan serves both grades
[frozen]
start = "build/xbar_top_clock/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# aims of the grade (specification, section 1.2 GHz speed grade): the block's
# power at the workload, and the clock reference of the 1.0625 GHz grade at
# SS and FF, so that the chip's clock plan serves both grades
[[goal]]
figure = "power_mw"
max = 135.0

[[goal]]
figure = "clock_arrival_clk_func_SS_ns"
min = 0.445
max = 0.455

[[goal]]
figure = "clock_arrival_clk_func_FF_ns"
min = 0.3082
max = 0.3182
