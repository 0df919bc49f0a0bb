include = ["signoff/xbar_tile.limits.toml", "signoff/xbar_tile.sources.toml", "signoff/xbar_tile.common.toml",
  "signoff/xbar_tile_spare.rebuilt.toml"]
name = "xbar_tile-spare"
design = "designs/xbar_tile.json"

[files]
synth = "build/xbar_tile/1_synth.v"
odb = "build/xbar_tile_spare/6_final.odb"
gds = "build/xbar_tile_spare/6_final.gds"

# the released tile, into whose free sites the spares go
[frozen]
start = "build/xbar_tile/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["spare_flop_a_*", "spare_flop_b_*", "spare_clock_gate_*"]
reason = "spare flops and clock gates, whose clock and every input are tied low and whose outputs are open, so that they are neither clock sinks nor registers of the function"

# size of the change, from the spare plan: 13 clusters of 13 spares in eight groups,
# each group with a tie cell and a tie net of its own, and no net of the base routed again
[[goal]]
figure = "cells_added"
max = 273

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 104
