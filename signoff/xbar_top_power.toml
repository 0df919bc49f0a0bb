include = ["signoff/xbar_top.limits.toml", "signoff/xbar_top.bumps.toml", "signoff/xbar_top.common.toml",
  "signoff/xbar_top_power.rebuilt.toml", "signoff/xbar_top_power.removed.toml"]
name = "xbar_top-power"
design = "designs/xbar_top_metal.json"
patience = 4

[files]
synth = "build/xbar_top_metal/1_synth.v"
odb = "build/xbar_top_power/6_final.odb"
gds = "build/xbar_top_power/6_final.gds"

# the tile of release 1.5
[[macro]]
name = "xbar_tile"
lef = "build/xbar_tile/xbar_tile.lef"
gds = "build/xbar_tile_power/6_final.gds"
lib = { slow = "build/xbar_tile_power/xbar_tile_SS.lib", typical = "build/xbar_tile_power/xbar_tile_TT.lib", fast = "build/xbar_tile_power/xbar_tile_FF.lib" }

# the top of release 1.4, whose cells the recovery only takes out, downsizes
# or moves to a higher threshold
[frozen]
start = "build/xbar_top_metal/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]

# size and aim of the change, from the plan of build/xbar_top_power/changes.txt
# on the top of release 1.4 with the tile of release 1.5: 2,423 cells move to
# a higher threshold with the same pins, and 61 hold buffers are taken out,
# whose loads join their input nets, so those 61 nets are routed again, the
# buffers' 61 output nets go, and the 418 freed sites take at most one fill
# cell each. The aim of the block
# is 5% under release 1.4's 128.2 mW; the plan gives 18.27 mW for the top's
# own cells and 13.64 mW for each tile, 127.4 mW in all.
[[goal]]
figure = "power_mw"
max = 121.8

[[goal]]
figure = "cells_added"
max = 418

[[goal]]
figure = "cells_removed"
max = 61

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 2423

[[goal]]
figure = "nets_rerouted"
max = 122

# faults of release 1.4's changed lines, planted in the patched copy
[[fault]]
patch = "tests/cases/metal_ready_gate_on_rst.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/metal_ready_gate_too_early.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/metal_revision_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/metal_revision_wrong_bits.patch"
fails = "bench"
