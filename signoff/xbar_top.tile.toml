[[macro]]
name = "xbar_tile"
lef = "build/xbar_tile/xbar_tile.lef"
gds = "build/xbar_tile/6_final.gds"
lib = { slow = "build/xbar_tile/xbar_tile_SS.lib", typical = "build/xbar_tile/xbar_tile_TT.lib", fast = "build/xbar_tile/xbar_tile_FF.lib" }
