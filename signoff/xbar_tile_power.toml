include = ["signoff/xbar_tile.limits.toml", "signoff/xbar_tile.sources.toml", "signoff/xbar_tile.common.toml",
  "signoff/xbar_tile_power.rebuilt.toml", "signoff/xbar_tile_power.removed.toml"]
name = "xbar_tile-power"
design = "designs/xbar_tile.json"

[files]
synth = "build/xbar_tile/1_synth.v"
odb = "build/xbar_tile_power/6_final.odb"
gds = "build/xbar_tile_power/6_final.gds"

# the spare tile of release 1.3.1, whose cells the recovery only takes out,
# downsizes or moves to a higher threshold
[frozen]
start = "build/xbar_tile_spare/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]

# size and aim of the change, from the plan of build/xbar_tile_power/changes.txt
# on the spare tile: 3,319 cells move to a higher threshold with the same
# pins, so no wire and no fill changes, and no hold buffer can go. The plan
# gives 13.644 mW at the workload, and with the same wires the goal leaves
# only its rounding.
[[goal]]
figure = "power_mw"
max = 13.65

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 3319

[[goal]]
figure = "nets_rerouted"
max = 0
