source flow/xbar_tile/setup.tcl

# level of the 1.2 GHz grade, built from the tile's module
set design xbar_tile_1200
set module xbar_tile

# synthesis
set clock_period 833

# floorplan
# The outline is that of the 1.0625 GHz grade, so that both grades share the
# top's floorplan.
set die_side 73.44

# The strobe and phase registers and their gates stand in a box 8 um high
# above the control pins and 8 um to each side, so that the control bus's
# last 150 ps are not spent in wire across the tile.
set control_box 8.0
