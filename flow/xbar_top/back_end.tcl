# Settings of the stages after placement. They stay out of setup.tcl, which
# every stage hashes, so that a change here leaves synthesis and placement.

# corners
set corners {SS FF}

# tile views
# TILE_VIEWS and TILE_STAGE name other views of the tile and the stage whose
# clock report goes with them, for a top run ahead of the routed tile.
set tile_views [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/xbar_tile"}]
set tile_stage [expr {[info exists ::env(TILE_STAGE)] ? $::env(TILE_STAGE) : "6_final"}]
set tile_liberties [dict create SS $tile_views/xbar_tile_SS.lib FF $tile_views/xbar_tile_FF.lib]

# The tile's own tree from its clk pin to its registers, at each corner.
# The top's registers are balanced against the tile's.
set tile_tree_report build/xbar_tile/reports/$tile_stage.corners.txt

# port buffers added after placement
set port_buffer_cell BUFx4_ASAP7_75t_R
# An input's port buffer farther than this from its pin goes back to it.
set port_buffer_reach 10.0

# scan enable distribution
set enable_buffer BUFx12f_ASAP7_75t_R
set spine_enable_y 2.16
# cell and largest group of each level of the top's tree, from the pins up
set enable_tree_levels {BUFx4_ASAP7_75t_R 24 BUFx8_ASAP7_75t_R 8 BUFx12f_ASAP7_75t_R 8}

# clock trunk
set clock_flavors {SL}
# The trunk buffer is kept out of the tree builder's list, which skips a
# net that one of its own buffers drives (CTS-0105).
set trunk_buffer BUFx16f_ASAP7_75t_SL
set clock_mux_cell AO22x2_ASAP7_75t_SL
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# The trunk's buffers, the tiles' drivers among them, stand in one row,
# which lies wholly in the first row of 0.57 um gcells south of the grid's
# two M6 rails in the spine (y = 5.10 to 5.77 um), so that the global-route
# stage can give each segment an M6 span in that row of gcells. On the
# rails' row, in run top-9, most of the trunk was routed on M4.
set trunk_y 4.59
set trunk_width 0.16
set trunk_spacing 0.072

set trunk_wire_length 250
# buffers from each clock pin to the mux, at most 90 um apart. Segments of
# 100 um and more took 46 to 62 ps each at SS, against 37 to 44 ps for 82 um.
set feed_spacing 90
set top_branch_stages 4

# repair
# Setup is first repaired with 20 ps to spare, because the hold buffers and
# their legalization took 11 ps from the control bus into tile 0, and then
# once more for what is left.
set setup_margin 20
# The ECO on the routed database runs only where extraction shows a setup
# miss or hold under this floor.
set eco_hold_floor 6
set eco_repair 1
# Hold is repaired to 8 ps. The margin dates from views that left out the
# tile's derates, when hold at a tile's pins read 4 to 6 ps worse in flat
# timing than at the top, and is kept for the routes that the ECO changes.
set hold_margin 8
# Hold repair leaves this much setup slack on the paths that it delays. Run
# top-7 let it delay the configuration inputs to +0.4 ps at SS in sign-off,
# whose port budgets count from the top's own registers, and flat timing,
# which counts them from all registers of the block (18 ps later on
# average), read -17.9 ps there, while the same path had 53 ps of hold to
# spare at FF.
set hold_setup_margin 20
# Repair of slew and capacitance aims this many percent under the limits.
# In run top-7, nets that the global-route estimate put under the 320 ps
# limit came out at up to 353 ps once extracted.
set repair_slew_margin 20
set repair_cap_margin 20
# The kit's delay cells are barred with the other xp cells. Hold repair at
# the top's port inputs took about ten buffers an input without them.
set hold_cells [lmap flavor {R L} {format "HB*xp67_ASAP7_75t_%s" $flavor}]
# Hold repair picks one delay cell, HB4xp67, which takes up to 115 ps at SS
# for about 40 ps at FF, so a path with less setup slack than that is left
# short. In run top-8 that left cfg_in_valid into u_config.request at -5.7 ps
# of hold at FF with 114 ps of setup to spare at SS. A second pass, with the
# larger cells barred, gives what is left the smallest delay cell.
set large_hold_cells {}
foreach size {2 3 4} {
  foreach flavor {R L} {
    lappend large_hold_cells HB${size}xp67_ASAP7_75t_$flavor
  }
}

# routing
# M1 holds the cells' pins and rails, so signal wires start on M2. M8 and
# M9 carry only power.
set route_signal_layers M2-M7
set route_clock_layers M6-M7
set route_adjustment 0.25
# M6 and M7 carry the spine's long straight wires and the clock trunk, and
# pins and vias take little of them. With the stock reserve the spine nets,
# which are held to M6 and M7, overflowed M6 (36,229 at global route).
set route_upper_layers M6-M7
set route_upper_adjustment 0.05
# share of M6 over the spine kept back from the global router for the
# trunk's wide rule
set trunk_reserve 0.5
set spine_on_clock_layers 1

# fill
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

proc read_top_libraries {} {
  global corners tile_liberties
  read_libraries $corners
  foreach corner $corners {
    read_liberty -corner $corner [dict get $tile_liberties $corner]
  }
}

# Cells that the flow adds join no region. Each one that lies in a region's
# box joins that region, so that legalization keeps it there.
proc join_regions {} {
  set block [ord::get_db_block]
  set regions [$block getRegions]
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
    foreach region $regions {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $region addInst $inst
          foreach group [$region getGroups] {
            $group addInst $inst
          }
        }
      }
    }
  }
}
