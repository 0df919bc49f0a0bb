read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set out [open $::env(CROSSINGS) w]

# a box of the top in the tile's own coordinates
proc to_tile {inst x0 y0 x1 y1} {
  set transform [$inst getTransform]
  lassign [$transform getOffset] x y
  set sign [dict get {R0 {1 1} MX {1 -1} MY {-1 1} R180 {-1 -1}} [$transform getOrient]]
  lassign $sign sx sy
  set xs [list [expr {$sx * ($x0 - $x)}] [expr {$sx * ($x1 - $x)}]]
  set ys [list [expr {$sy * ($y0 - $y)}] [expr {$sy * ($y1 - $y)}]]
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# M6 to M7 cuts of each net over each tile's pins
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst getTransform] getOrient] ni {R0 MX MY R180}} {
    error "[$inst getName] is placed [[$inst getTransform] getOrient]"
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] eq "M6"} {
            lappend pins [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
          }
        }
      }
    }
    set count 0
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} continue
        lassign [to_tile $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
        foreach pin $pins {
          lassign $pin px0 py0 px1 py1
          set x0 [expr {max($px0, $bx0)}]
          set y0 [expr {max($py0, $by0)}]
          set x1 [expr {min($px1, $bx1)}]
          set y1 [expr {min($py1, $by1)}]
          if {$x0 < $x1 && $y0 < $y1} {
            puts $out "CROSSING [$inst getName] $name $x0 $y0 $x1 $y1"
            incr count
          }
        }
      }
    }
    puts "[$inst getName] $name: $count crossings"
  }
}
close $out
