source flow/xbar_top/setup.tcl

# level of the 1.2 GHz grade, built from the top's module
set design xbar_top_1200
set module xbar_top

# synthesis
set clock_period 833

# tile views
set tile_lef build/xbar_tile_1200/xbar_tile_1200.lef
set tile_liberty build/xbar_tile_1200/xbar_tile_1200_place_SS.lib
set extra_views [list $tile_lef $tile_liberty]

# floorplan
# The top region and its east strip are as wide as in the 1.0625 GHz grade,
# so that the outline and every pin stay where they are.
set fixed_top_width 61.776
set fixed_east_width 6.480
# Each tile's reset runs along the spine through a head and one repeater
# under every tile, as the control bus does, since repair's own buffering
# took 657 ps to tile 1 in release 1.6. The heads and the tile clusters each
# take one more row for the eight new chains.
set reset_on_spine 1
set spine_head_rows 21
set spine_repeater_rows 9

# repair
# Repair may take SLVT cells, which the configuration inputs' paths need at
# this period. The 1.0625 GHz grade keeps repair off them.
set repair_on_clock_flavors 1
