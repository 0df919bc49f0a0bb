include = ["signoff/xbar_tile_1200.limits.toml", "signoff/xbar_tile.sources.toml", "signoff/xbar_tile_1200.common.toml"]
design = "designs/xbar_tile_1200.json"

[files]
synth = "build/xbar_tile_1200/1_synth.v"
odb = "build/xbar_tile_1200_spare/6_final.odb"
gds = "build/xbar_tile_1200_spare/6_final.gds"

# the tile of release 1.6, whose ports, pins, pin order and outline the grade
# keeps, so that one floorplan serves both grades
[frozen]
start = "build/xbar_tile_clock/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# the tile's share of the block's aim of 135.0 mW, with 21.4 mW left to the
# top's own cells (specification, section 1.2 GHz speed grade)
[[goal]]
figure = "power_mw"
max = 14.2
