include = ["signoff/xbar_top.limits.toml", "signoff/xbar_top.bumps.toml", "signoff/xbar_top.common.toml",
  "signoff/xbar_top_metal.rebuilt.toml"]
name = "xbar_top-metal"
design = "designs/xbar_top_metal.json"
patience = 4

[files]
synth = "build/xbar_top_metal/1_synth.v"
odb = "build/xbar_top_metal/6_final.odb"
gds = "build/xbar_top_metal/6_final.gds"

# the spare tile of release 1.3.1, unchanged
[[macro]]
name = "xbar_tile"
lef = "build/xbar_tile/xbar_tile.lef"
gds = "build/xbar_tile_spare/6_final.gds"
lib = { slow = "build/xbar_tile_spare/xbar_tile_SS.lib", typical = "build/xbar_tile_spare/xbar_tile_TT.lib", fast = "build/xbar_tile_spare/xbar_tile_FF.lib" }

# the spare top of release 1.3.1, whose metal alone the change may alter
[frozen]
start = "build/xbar_top_spare/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

# size of the change, from the patch: two AO22 spares, one in the input
# logic of cfg_in_ready and one in that of bit 4 of the response register.
# Their two output nets are new, five nets of the function gain a spare input
# or give up the pin where a spare joins, and the two tie nets of the spares'
# groups lose the inputs that join the function. Every other net is held as
# special wiring while these are routed, so the router is expected to move
# none.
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
max = 0

[[goal]]
figure = "nets_rerouted"
max = 9

# faults of the changed lines, planted in the patched copy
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
