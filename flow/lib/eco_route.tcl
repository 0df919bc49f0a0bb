# every net's global route guides, by net name
proc saved_guides {} {
  set guides {}
  foreach net [[ord::get_db_block] getNets] {
    set boxes {}
    foreach guide [$net getGuides] {
      lappend boxes [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isConnectedToTerm] \
        [$guide isCongested] [$guide isJumper]]
    }
    dict set guides [$net getName] $boxes
  }
  return $guides
}

proc restore_net_guides {net boxes} {
  $net clearGuides
  foreach box [lreverse $boxes] {
    lassign $box layer via_layer rect terminal congested jumper
    set guide [odb::dbGuide_create $net $layer $via_layer $rect $congested]
    $guide setIsConnectedToTerm $terminal
    $guide setIsJumper $jumper
  }
}

# nets whose pins, cells or places differ from a net_terminals snapshot,
# with their wires taken away
proc release_changed_nets {before} {
  set after [net_terminals]
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    dict set changed $name 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $changed
}

# The incremental router writes back every net's guides from the routes that
# it loaded, which turned the M2 half of a pin's via guide into a second M1
# guide on thousands of unchanged nets of the top. They get their saved
# guides back.
proc restore_unchanged_guides {guides changed} {
  set restored 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $changed $name] || ![dict exists $guides $name]} continue
    restore_net_guides $net [dict get $guides $name]
    incr restored
  }
  return $restored
}

# Wide nets that are not routed again are held as special wiring, shape for
# shape, so that the detailed router keeps their wires and sees their real
# widths. Their guides and wires are taken away meanwhile, because the router
# stops on a guide of a net that it does not route (DRT-0218) and drops the
# wires of special nets.
proc hold_wide_nets {changed} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    if {[dict exists $changed [$net getName]]} continue
    set special [odb::dbSWire_create $net ROUTED]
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
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    if {!$shapes} {
      error "[$net getName] has a wire without shapes"
    }
    $net setSpecial
    $net clearGuides
    set wire [$net getWire]
    $wire detach
    lappend held $net $wire
  }
  return $held
}

proc release_wide_nets {held guides} {
  foreach {net wire} $held {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "the router gave the held net [$net getName] a wire"
    }
    $wire attach $net
    restore_net_guides $net [dict get $guides [$net getName]]
  }
}

# A pin can lose its access points beside a changed cell, and detailed
# routing then stops with DRT-1231 on a net that was not changed. That net's
# wires are destroyed and the route is run again, at most five times.
proc detailed_route_changed {drc_report} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    file delete $drc_report
    if {![catch {tee -variable route_log [list detailed_route -output_drc $drc_report -verbose 1]} message]} break
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {$attempt == 5 || ![llength $pins]} {
      error $message
    }
    foreach {line pin} $pins {
      set inst [$block findInst [string map {\\ {}} [file dirname $pin]]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [file dirname $pin]]
      }
      if {$inst eq "NULL"} {
        error "DRT-1231 names $pin, which is not in the database"
      }
      set net [[$inst findITerm [file tail $pin]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "attempt $attempt: wires of [$net getName] destroyed for $pin"
    }
  }
}

# fill, and supply pins of every cell, dont_touch ones too
proc fill_and_connect {filler_cells} {
  filler_placement $filler_cells
  check_placement -verbose
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
}
