# make digests writes the built side, and make commit-digests the committed one
[[rebuilt]]
committed = "release/digests/xbar_top.sha256"
built = "build/digests/xbar_top.sha256"

[[rebuilt]]
committed = "release/digests/xbar_top_eco.sha256"
built = "build/digests/xbar_top_eco.sha256"

[[rebuilt]]
committed = "release/digests/xbar_top_spare.sha256"
built = "build/digests/xbar_top_spare.sha256"

[[rebuilt]]
committed = "release/digests/xbar_top_metal.sha256"
built = "build/digests/xbar_top_metal.sha256"

[[rebuilt]]
committed = "release/digests/xbar_tile_power.sha256"
built = "build/digests/xbar_tile_power.sha256"

[[rebuilt]]
committed = "release/digests/xbar_top_power.sha256"
built = "build/digests/xbar_top_power.sha256"

[[rebuilt]]
committed = "release/digests/xbar_tile_clock.sha256"
built = "build/digests/xbar_tile_clock.sha256"

[[rebuilt]]
committed = "release/digests/xbar_top_clock.sha256"
built = "build/digests/xbar_top_clock.sha256"

[[rebuilt]]
committed = "release/digests/xbar_top_reset.sha256"
built = "build/digests/xbar_top_reset.sha256"
