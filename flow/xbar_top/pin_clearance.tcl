# clearance at the tile pins
# The tiles' north and south pins are on M5 at the tile edge, and a top M5
# strap that ends 0.5 um beyond the edge right over a pin leaves the router
# no way out of it: detailed routing stalled at about 480 M5 end-of-line,
# spacing and short markers. Each such strap end is cut back by the
# clearance, with the vias and via pads under the removed part, and the rails there are
# fed by the neighbouring straps.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set reach [ord::microns_to_dbu 1.0]
set margin [ord::microns_to_dbu 0.1]
set clearance [ord::microns_to_dbu 1.2]

set cuts 0
foreach tile [$block getInsts] {
  if {![[$tile getMaster] isBlock]} continue
  set outline [$tile getBBox]
  set pins {}
  foreach iterm [$tile getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    if {[$box yMax] >= [$outline yMax] || [$box yMin] <= [$outline yMin]} {
      lappend pins [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
    }
  }
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      set removed {}
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m5} continue
        if {[$box xMin] < [$outline xMin] || [$box xMax] > [$outline xMax]} continue
        set north [expr {[$box yMin] >= [$outline yMax] && [$box yMin] - [$outline yMax] < $reach}]
        set south [expr {[$box yMax] <= [$outline yMin] && [$outline yMin] - [$box yMax] < $reach}]
        if {!$north && !$south} continue
        set blocking 0
        foreach pin $pins {
          if {[$box xMin] < [lindex $pin 1] && [$box xMax] > [lindex $pin 0]} {
            set blocking 1
            break
          }
        }
        if {!$blocking} continue
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]] x0 y0 x1 y1 shape
        odb::dbSBox_destroy $box
        if {$north} {
          lappend removed [list $x0 $y0 $x1 [expr {$y0 + $clearance}]]
          odb::dbSBox_create $wire $m5 $x0 [expr {$y0 + $clearance}] $x1 $y1 $shape
        } else {
          lappend removed [list $x0 [expr {$y1 - $clearance}] $x1 $y1]
          odb::dbSBox_create $wire $m5 $x0 $y0 $x1 [expr {$y1 - $clearance}] $shape
        }
        incr cuts
      }
      foreach area $removed {
        lassign $area x0 y0 x1 y1
        foreach other [[$block findNet $name] getSWires] {
          foreach box [$other getWires] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
              odb::dbSBox_destroy $box
            }
          }
        }
      }
    }
  }
}
puts "strap ends cut back at tile pins: $cuts"
