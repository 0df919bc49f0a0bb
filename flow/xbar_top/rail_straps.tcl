# rail straps at a width of the kit
# The floorplan lays 0.048 um M4 straps over the rails beside the tiles
# (pin_clearance.tcl). The kit forbids an M4 width that is an even multiple
# of 0.024 um, and where a grid stack's M4 pad reaches past a strap's end at
# a tile edge, the merged shape bends. Each strap is drawn again at 0.024 um,
# the height of the stacks' M4 pads on its rail, out to the far end of any
# pad that crosses its own end.
source flow/lib/common.tcl

read_db $build_dir/5_swaps.odb
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set strap_width [ord::microns_to_dbu 0.048]
set new_half [ord::microns_to_dbu 0.012]

set redrawn 0
set extended 0
foreach name {VDD VSS} {
  set pads {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} continue
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] ne $m4} continue
        lappend pads [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
          [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
      }
    }
  }

  foreach wire [[$block findNet $name] getSWires] {
    set straps {}
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m4} continue
      if {[$box yMax] - [$box yMin] != $strap_width} continue
      lappend straps $box
    }
    foreach box $straps {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]] x0 y0 x1 y1 shape
      set y [expr {($y0 + $y1) / 2}]
      set low [expr {$y - $new_half}]
      set high [expr {$y + $new_half}]
      set left $x0
      set right $x1
      foreach pad $pads {
        lassign $pad px0 py0 px1 py1
        if {$py1 <= $y0 || $py0 >= $y1} continue
        if {$py0 != $low || $py1 != $high} {
          error "$name pad at [ord::dbu_to_microns $px0] [ord::dbu_to_microns $py0] is not of the strap's new height"
        }
        if {$px0 < $x0 && $px1 >= $x0} {
          set left [expr {min($left, $px0)}]
        }
        if {$px1 > $x1 && $px0 <= $x1} {
          set right [expr {max($right, $px1)}]
        }
      }
      if {$left != $x0 || $right != $x1} {
        incr extended
      }
      odb::dbSBox_destroy $box
      odb::dbSBox_create $wire $m4 $left $low $right $high $shape
      incr redrawn
    }
  }
}
if {!$redrawn} {
  error "no M4 rail strap of [ord::dbu_to_microns $strap_width] um found"
}
puts "rail straps redrawn at 0.024 um: $redrawn, extended over a pad: $extended"
save_stage 5_eco
