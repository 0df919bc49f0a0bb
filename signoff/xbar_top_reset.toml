include = ["signoff/xbar_top.limits.toml", "signoff/xbar_top.bumps.toml", "signoff/xbar_top.common.toml",
  "signoff/xbar_top_reset.rebuilt.toml", "signoff/xbar_top_reset.removed.toml"]
name = "xbar_top-reset"
design = "designs/xbar_top_reset.json"
patience = 4

[files]
synth = "build/xbar_top_reset/1_synth.v"
odb = "build/xbar_top_reset/6_final.odb"
gds = "build/xbar_top_reset/6_final.gds"

# the tile of release 1.6, unchanged
[[macro]]
name = "xbar_tile"
lef = "build/xbar_tile/xbar_tile.lef"
gds = "build/xbar_tile_clock/6_final.gds"
lib = { slow = "build/xbar_tile_clock/xbar_tile_SS.lib", typical = "build/xbar_tile_clock/xbar_tile_TT.lib", fast = "build/xbar_tile_clock/xbar_tile_FF.lib" }

# the top of release 1.6, whose address diagonal alone changes
[frozen]
start = "build/xbar_top_clock/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# faults of the repaired lines, planted in the patched copy
[[fault]]
patch = "tests/cases/reset_drain_rotator_cleared.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/reset_drain_address_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/reset_drain_zero_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/reset_drain_zero_early.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/reset_drain_enable_kept.patch"
fails = "bench"

# faults of release 1.4's changed lines, written against the same copy
[[fault]]
patch = "tests/cases/reset_metal_ready_gate_on_rst.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/reset_metal_ready_gate_too_early.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/reset_metal_revision_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/reset_metal_revision_wrong_bits.patch"
fails = "bench"
