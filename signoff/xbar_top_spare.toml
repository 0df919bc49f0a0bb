include = ["signoff/xbar_top.limits.toml", "signoff/xbar_top.bumps.toml", "signoff/xbar_top.common.toml",
  "signoff/xbar_top_spare.rebuilt.toml"]
name = "xbar_top-spare"
design = "designs/xbar_top_eco.json"
patience = 4

[files]
synth = "build/xbar_top_eco/1_synth.v"
odb = "build/xbar_top_spare/6_final.odb"
gds = "build/xbar_top_spare/6_final.gds"

# The spare tile keeps the base tile's pins and outline, so its abstract stands.
[[macro]]
name = "xbar_tile"
lef = "build/xbar_tile/xbar_tile.lef"
gds = "build/xbar_tile_spare/6_final.gds"
lib = { slow = "build/xbar_tile_spare/xbar_tile_SS.lib", typical = "build/xbar_tile_spare/xbar_tile_TT.lib", fast = "build/xbar_tile_spare/xbar_tile_FF.lib" }

# the released top of the counter change, into whose free sites the spares go
[frozen]
start = "build/xbar_top_eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["spare_flop_a_*", "spare_flop_b_*", "spare_clock_gate_*"]
reason = "spare flops and clock gates, whose clock and every input are tied low and whose outputs are open, so that they are neither clock sinks nor registers of the function"

# size of the change, from the spare plan: 23 clusters of 13 spares in eight groups,
# each group with a tie cell and a tie net of its own, and no net of the base routed again
[[goal]]
figure = "cells_added"
max = 483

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
max = 184

# a bank write dropped in the design fails the bench of this release
[[fault]]
patch = "tests/cases/bench_missing_bank_write.patch"
fails = "bench"

# cfg_in_ready low under a held response, in the design and the model, fails only the ready rule at the end of a run
[[fault]]
patch = "tests/cases/bench_ready_low_while_response_held.patch"
fails = "bench"
