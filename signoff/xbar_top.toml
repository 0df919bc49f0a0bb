include = ["signoff/xbar_top.limits.toml", "signoff/xbar_top.bumps.toml", "signoff/xbar_top.common.toml",
  "signoff/xbar_top.tile.toml"]
design = "designs/xbar_top.json"
patience = 4

[files]
synth = "build/xbar_top/1_synth.v"
odb = "build/xbar_top/6_final.odb"
gds = "build/xbar_top/6_final.gds"
