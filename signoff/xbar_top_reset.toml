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

# size of the change, from the patch and its runs (record "Reset repair of
# release 1.6.1"): 1,514 new cells for 933 registers, 1,669 cells of the old
# cones removed, 76 buffers that the patch stage's electrical repair put on
# the patched nets (run top-reset-9) and 29 setup and hold buffers of the
# first repair round (run top-reset-9), with 21 to spare; the cells that the
# two repair rounds resized, most of them threshold swaps on the phase and
# start-control paths (37 and 3 in run top-reset-9), with 8 to spare; no
# cell of the base moved; and the changed nets, the scan enable nets of the
# flops beside new cells, the nets of listed pins and those of the repair
# rounds routed again (3,809, 137 and 9 in run top-reset-9), and the nets
# whose wires the detailed router moved while it routed them, which
# sign-off counts as well (6,598 nets in run top-reset-9, against a goal of
# 4,400 that counted only the first), with room for about 400 more. The tree is not touched,
# so the clock reference keeps release 1.6's goal, and the power keeps the
# aim of 121.8 mW.
[[goal]]
figure = "cells_added"
max = 1640

[[goal]]
figure = "cells_removed"
max = 1700

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 48

[[goal]]
figure = "nets_rerouted"
max = 7000

[[goal]]
figure = "power_mw"
max = 121.8

[[goal]]
figure = "clock_arrival_clk_func_SS_ns"
min = 0.445
max = 0.455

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
