include = ["signoff/xbar_top.limits.toml", "signoff/xbar_top.bumps.toml", "signoff/xbar_top.common.toml",
  "signoff/xbar_top.tile.toml", "signoff/xbar_top_eco.removed.toml"]
name = "xbar_top-eco"
design = "designs/xbar_top_eco.json"
patience = 4

[files]
synth = "build/xbar_top_eco/1_synth.v"
odb = "build/xbar_top_eco/6_final.odb"
gds = "build/xbar_top_eco/6_final.gds"

# the routed top of the base release, which the ECO changes in place
[frozen]
start = "build/xbar_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# size of the change, from the patch (run record "Counters that clear on read")
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600

# mutants of the changed counter logic, planted in the patched copy
[[fault]]
patch = "tests/cases/eco_counter_read_keeps_count.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_counter_write_keeps_count.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_counter_clear_drops_increment.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_counter_clear_without_execute.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_counter_clear_wrong_index.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_counter_saturation_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_counter_opcode_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_counter_clear_counts_twice.patch"
fails = "bench"
