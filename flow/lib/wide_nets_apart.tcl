# wide nets held apart from the routed nets
# The detailed router takes the wires of a net that it does not route again
# at the default width, and held as special wiring of their own nets the
# wide nets of the rebuilt tree stopped the router with a double free
# (dbITerm::setAccessPoint). Each wide net that is not routed again
# therefore lends its wire, shape for shape, to a special net without pins
# while the changed nets are routed, as in the top's last repair round
# (flow/xbar_top/tree_eco.tcl). A held via's metal on M4 and M5 is kept out
# with the 0.04 um of the corner spacing around it where that room holds no
# wire of a net that keeps its route, because the router does not keep that
# spacing against held wiring.
proc hold_wide_nets_apart {changed} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    if {[dict exists $changed [$net getName]]} continue
    lappend nets $net
  }

  # A trunk buffer has pins on two held nets, so every mark against change
  # is taken off before any pin is moved and put back after all are.
  set marks {}
  foreach net $nets {
    dict set marks $net [$net isDoNotTouch]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $marks $inst]} {
        dict set marks $inst [$inst isDoNotTouch]
      }
    }
  }
  dict for {object mark} $marks {
    $object setDoNotTouch 0
  }

  set keep_out_layers {M4 M5}
  set keep_out [ord::microns_to_dbu 0.04]
  set candidates {}
  set held {}
  set index 0
  foreach net $nets {
    set holder [odb::dbNet_create $block "held_wide_net_[incr index]"]
    if {$holder eq "NULL"} {
      error "no special net could be made to hold [$net getName]"
    }
    $holder setSpecial
    set special [odb::dbSWire_create $holder ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set shapes 0
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set point [odb::dbWirePathShape_point_get $path_shape]
          if {[$shape getTechVia] eq "NULL"} {
            error "[$net getName] has a via that is not a technology via"
          }
          odb::dbSBox_create $special [$shape getTechVia] [$point getX] [$point getY] NONE
          foreach box [[$shape getTechVia] getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni $keep_out_layers} continue
            lappend candidates [list $layer \
              [expr {[$point getX] + [$box xMin] - $keep_out}] [expr {[$point getY] + [$box yMin] - $keep_out}] \
              [expr {[$point getX] + [$box xMax] + $keep_out}] [expr {[$point getY] + [$box yMax] + $keep_out}]]
          }
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    if {!$shapes} {
      error "[$net getName] has a wire without shapes"
    }
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    set bterms [$net getBTerms]
    foreach bterm $bterms {
      $bterm disconnect
    }
    $net clearGuides
    set wire [$net getWire]
    $wire detach
    lappend held [list $net $holder $wire $iterms $bterms]
  }

  # Every wire left in the block now belongs to a net that keeps its route.
  set bin [ord::microns_to_dbu 2.0]
  set bins {}
  set index 0
  foreach candidate $candidates {
    lassign $candidate layer x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend bins "[$layer getName] $bx $by" $index
      }
    }
    incr index
  }
  set occupied {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        foreach layer $layers {
          if {$layer ni $keep_out_layers} continue
          for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
              if {![dict exists $bins "$layer $bx $by"]} continue
              foreach index [dict get $bins "$layer $bx $by"] {
                lassign [lindex $candidates $index] candidate_layer cx0 cy0 cx1 cy1
                if {[$candidate_layer getName] eq $layer && $x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0} {
                  dict set occupied $index 1
                }
              }
            }
          }
        }
      }
    }
  }
  set keep_outs {}
  set index 0
  foreach candidate $candidates {
    if {![dict exists $occupied $index]} {
      lassign $candidate layer x0 y0 x1 y1
      lappend keep_outs [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    }
    incr index
  }
  puts "wide nets held apart as special wiring without pins [llength $held], their vias kept out by\
    [llength $keep_outs] blockages of [llength $candidates], the others' room holding wires of other nets"
  return [list $held $keep_outs $marks]
}

proc release_wide_nets_apart {state guides} {
  lassign $state held keep_outs marks
  foreach obstruction $keep_outs {
    odb::dbObstruction_destroy $obstruction
  }
  foreach entry $held {
    lassign $entry net holder wire iterms bterms
    odb::dbNet_destroy $holder
    if {[$net getWire] ne "NULL"} {
      error "the router gave the held net [$net getName] a wire"
    }
    foreach iterm $iterms {
      $iterm connect $net
    }
    foreach bterm $bterms {
      $bterm connect $net
    }
    $wire attach $net
    restore_net_guides $net [dict get $guides [$net getName]]
  }
  dict for {object mark} $marks {
    $object setDoNotTouch $mark
  }
}
