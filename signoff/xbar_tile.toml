include = ["signoff/xbar_tile.limits.toml", "signoff/xbar_tile.sources.toml", "signoff/xbar_tile.common.toml"]
design = "designs/xbar_tile.json"

[files]
synth = "build/xbar_tile/1_synth.v"
odb = "build/xbar_tile/6_final.odb"
gds = "build/xbar_tile/6_final.gds"
