# The tree starts at the clock mux in the middle of the row. clk from the
# southwest corner and scan_clk from the east edge each reach it over about
# 350 um, and from the mux a balanced trunk runs along the spine on M6 with a
# wide rule and repeaters about every 200 um, with equal branches to every
# tile's clk pin and to the top region. The tiles' own trees start at their
# clk pins, so the trunk is balanced against the latency of the tile views.
error "the top's clock tree is not part of the flow yet: it follows the tile views with built trees"
