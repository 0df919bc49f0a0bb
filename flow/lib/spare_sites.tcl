proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

# length and opcode count of every signal net's wire, by net name
proc net_wire_prints {} {
  set prints {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]
    dict set prints [$net getName] [list [$wire length] [$wire count]]
  }
  return $prints
}

# rows and their taken sites, as one string of 0 and 1 a row
proc free_site_map {} {
  set block [ord::get_db_block]
  set rows {}
  set taken {}
  set by_y {}
  set index 0
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    lappend rows [list $x $y [$row getSpacing] [$row getSiteCount] [$row getOrient] [$site getHeight]]
    lappend taken [string repeat 0 [$row getSiteCount]]
    dict lappend by_y $y $index
    incr index
  }
  set height [lindex $rows 0 5]
  set base_y [tcl::mathfunc::min {*}[dict keys $by_y]]

  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  set spans {}
  foreach box $boxes {
    lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # The sites on either side of a region's edge are taken, so that no group
  # straddles it and each new cell lies wholly inside or outside the region.
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      foreach x [list [$box xMin] [$box xMax]] {
        lappend spans [list [expr {$x - 1}] [$box yMin] [expr {$x + 1}] [$box yMax]]
      }
    }
  }

  foreach span $spans {
    lassign $span x0 y0 x1 y1
    set y [expr {$y0 - (($y0 - $base_y) % $height)}]
    for {} {$y < $y1} {incr y $height} {
      if {![dict exists $by_y $y]} continue
      foreach index [dict get $by_y $y] {
        lassign [lindex $rows $index] row_x row_y step count
        set first [expr {max(0, ($x0 - $row_x) / $step)}]
        set last [expr {min($count - 1, ($x1 - $row_x + $step - 1) / $step - 1)}]
        if {$last < $first} continue
        set line [lindex $taken $index]
        lset taken $index [string replace $line $first $last [string repeat 1 [expr {$last - $first + 1}]]]
      }
    }
  }
  return [dict create rows $rows taken $taken]
}

# x intervals of each horizontal track of a layer, in 5 um buckets, where a
# wire on the track would come closer than the layer's spacing to a shape of
# a signal net, or of a supply net too
proc blocked_tracks {layer_name with_supply} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer $layer_name]
  set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set grid [$block findTrackGrid $layer]
  set track_ys [lsort -integer -unique [$grid getGridY]]
  set shapes {}

  # signal wires and their vias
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
            error "[$net getName] has a via that is not a technology via"
          }
          set point [odb::dbWirePathShape_point_get $path_shape]
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] ne $layer} continue
            lappend shapes [list [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
              [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]]
          }
        } elseif {[$shape getTechLayer] eq $layer} {
          lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }

  # supply wiring
  foreach net [$block getNets] {
    if {!$with_supply || ![$net isSpecial]} continue
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[$via getBottomLayer] ne $layer && [$via getTopLayer] ne $layer} continue
        } elseif {[$box getTechLayer] ne $layer} {
          continue
        }
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set blocked {}
  set spacing [$layer getSpacing]
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    set x0 [expr {$x0 - $spacing}]
    set x1 [expr {$x1 + $spacing}]
    foreach track $track_ys {
      if {$track + $reach <= $y0} continue
      if {$track - $reach >= $y1} break
      for {set bucket [expr {$x0 / 5000}]} {$bucket <= $x1 / 5000} {incr bucket} {
        dict lappend blocked $track,$bucket [list $x0 $x1]
      }
    }
  }
  return [dict create tracks $track_ys blocked $blocked]
}

# tracks, as offsets in a row of the given orientation, on which a via can
# land on every input pin of the cells and on the tie cell's output, so that
# one straight wire can join them all
proc common_tracks {masters orient height offsets} {
  global tie_master
  set half [expr {[[[[ord::get_db] getTech] findLayer M1] getWidth] / 2}]
  set common $offsets
  foreach master $masters {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] ne "INPUT" && [$master getName] ne $tie_master} continue
      set crossed {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "M1"} continue
          set y0 [$box yMin]
          set y1 [$box yMax]
          if {$orient eq "MX"} {
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
          }
          foreach offset $offsets {
            if {$y0 <= $offset - $half && $y1 >= $offset + $half} {
              lappend crossed $offset
            }
          }
        }
      }
      set kept {}
      foreach offset $common {
        if {$offset in $crossed} {
          lappend kept $offset
        }
      }
      set common $kept
    }
  }
  return $common
}

# M2 shapes of a group's cells, pins and obstructions, from the group's
# first site and the row's bottom edge
proc group_metal2 {masters orient height step} {
  set shapes {}
  set offset 0
  foreach master $masters {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M2"} continue
      set y0 [$box yMin]
      set y1 [$box yMax]
      if {$orient eq "MX"} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      lappend shapes [list [expr {$offset + [$box xMin]}] $y0 [expr {$offset + [$box xMax]}] $y1]
    }
    incr offset [expr {[$master getWidth] + $step}]
  }
  return $shapes
}

# whether the M2 shapes of new cells keep their spacing to the base, where
# every wire and via of the base lies on a track
proc metal2_clear {tracks shapes x y} {
  set half [expr {[[[[ord::get_db] getTech] findLayer M2] getWidth] / 2}]
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    foreach track [dict get $tracks tracks] {
      if {$track + $half <= $y + $y0} continue
      if {$track - $half >= $y + $y1} break
      if {![track_free $tracks $track [expr {$x + $x0}] [expr {$x + $x1}]]} {
        return 0
      }
    }
  }
  return 1
}

proc track_free {tracks track x0 x1} {
  set blocked [dict get $tracks blocked]
  for {set bucket [expr {$x0 / 5000}]} {$bucket <= $x1 / 5000} {incr bucket} {
    if {![dict exists $blocked $track,$bucket]} continue
    foreach interval [dict get $blocked $track,$bucket] {
      if {[lindex $interval 0] < $x1 && [lindex $interval 1] > $x0} {
        return 0
      }
    }
  }
  return 1
}

# tracks of a row band that are free over x0 to x1
proc free_tracks {tracks y0 y1 x0 x1} {
  set free 0
  set blocked [dict get $tracks blocked]
  foreach track [dict get $tracks tracks] {
    if {$track <= $y0} continue
    if {$track >= $y1} break
    set clear 1
    for {set bucket [expr {$x0 / 5000}]} {$clear && $bucket <= $x1 / 5000} {incr bucket} {
      if {![dict exists $blocked $track,$bucket]} continue
      foreach interval [dict get $blocked $track,$bucket] {
        if {[lindex $interval 0] < $x1 && [lindex $interval 1] > $x0} {
          set clear 0
          break
        }
      }
    }
    incr free $clear
  }
  return $free
}

# sites of a group's cells, one free site between cells
proc group_sites {masters step} {
  set count -1
  foreach master $masters {
    incr count [expr {[$master getWidth] / $step + 1}]
  }
  return $count
}

# Nearest place to (x, y) for a row of cells whose sites, and one site on
# either side, are free, with no M1 wire of the base, at least
# spare_free_tracks M2 tracks free over it, among them one that crosses
# every pin to be tied, and no base wire near the M2 pins and obstructions
# of the flops and clock gates. Returns row, first site, free tracks, distance in um
# and that track, or nothing.
proc find_group_site {sites tracks metal1 masters x y} {
  global spare_free_tracks
  set rows [dict get $sites rows]
  set taken [dict get $sites taken]
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set common {}
  set metal2 {}
  foreach reach {2 4 8 16 32} {
    set reach [ord::microns_to_dbu $reach]
    set candidates {}
    set index -1
    foreach row $rows {
      incr index
      lassign $row row_x row_y step count orient height
      set dy [expr {$row_y + $height / 2 - $y}]
      if {abs($dy) > $reach} continue
      set width [group_sites $masters $step]
      set first [expr {max(1, ($x - $reach - $row_x) / $step)}]
      set last [expr {min($count - $width - 1, ($x + $reach - $row_x) / $step)}]
      for {set start $first} {$start <= $last} {incr start} {
        set dx [expr {$row_x + ($start + $width / 2.0) * $step - $x}]
        lappend candidates [list [expr {hypot($dx, $dy)}] $index $start $width]
      }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance index start width
      if {$distance > $reach} break
      if {[string first 1 [string range [lindex $taken $index] [expr {$start - 1}] [expr {$start + $width}]]] >= 0} continue
      lassign [lindex $rows $index] row_x row_y step count orient height
      set x0 [expr {$row_x + ($start - 1) * $step}]
      set x1 [expr {$row_x + ($start + $width + 1) * $step}]
      if {[free_tracks $metal1 $row_y [expr {$row_y + $height}] $x0 $x1] < [llength [tracks_between $metal1 $row_y [expr {$row_y + $height}]]]} continue
      set free [free_tracks $tracks $row_y [expr {$row_y + $height}] $x0 $x1]
      if {$free < $spare_free_tracks} continue
      if {![dict exists $common $orient]} {
        set offsets {}
        foreach track [tracks_between $tracks $row_y [expr {$row_y + $height}]] {
          lappend offsets [expr {$track - $row_y}]
        }
        dict set common $orient [common_tracks $masters $orient $height $offsets]
      }
      set joined {}
      foreach offset [dict get $common $orient] {
        if {[track_free $tracks [expr {$row_y + $offset}] $x0 $x1]} {
          lappend joined [expr {$row_y + $offset}]
        }
      }
      if {![llength $joined]} continue
      if {![dict exists $metal2 $orient]} {
        dict set metal2 $orient [group_metal2 $masters $orient $height $step]
      }
      if {![metal2_clear $tracks [dict get $metal2 $orient] [expr {$row_x + $start * $step}] $row_y]} continue
      return [list $index $start $free [ord::dbu_to_microns [expr {round($distance)}]] [lindex $joined 0]]
    }
  }
  return {}
}

proc tracks_between {tracks y0 y1} {
  set inside {}
  foreach track [dict get $tracks tracks] {
    if {$track > $y0 && $track < $y1} {
      lappend inside $track
    }
  }
  return $inside
}

proc take_sites {sites index start masters} {
  lassign [lindex [dict get $sites rows] $index] row_x row_y step
  set width [group_sites $masters $step]
  set taken [dict get $sites taken]
  set line [lindex $taken $index]
  lset taken $index [string replace $line $start [expr {$start + $width - 1}] [string repeat 1 $width]]
  dict set sites taken $taken
  return $sites
}

proc place_group {index start cells} {
  set row [lindex [[ord::get_db_block] getRows] $index]
  lassign [$row getOrigin] row_x row_y
  set step [$row getSpacing]
  set site $start
  foreach inst $cells {
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$row_x + $site * $step}] $row_y
    $inst setPlacementStatus PLACED
    incr site [expr {[[$inst getMaster] getWidth] / $step + 1}]
  }
}

# routing of the named nets in a DEF, as paths of points, vias and patches
proc read_def_routes {file names} {
  set wanted {}
  foreach name $names {
    dict set wanted $name 1
  }
  set routes {}
  set handle [open $file]
  set in_nets 0
  set entry ""
  while {[gets $handle line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^NETS \d+ ;} $line]} {
        set in_nets 1
      }
      continue
    }
    if {[string match "END NETS*" $line]} break
    if {$entry eq "" && [regexp {^\s*- (\S+)} $line -> name]} {
      if {![dict exists $wanted $name]} continue
      set entry $line
    } elseif {$entry ne ""} {
      append entry " " $line
    }
    if {$entry ne "" && [regexp {;\s*$} $entry]} {
      dict set routes $name [parse_def_route $name $entry]
      set entry ""
    }
  }
  close $handle
  foreach name $names {
    if {![dict exists $routes $name]} {
      error "$file holds no net $name"
    }
    if {![llength [dict get $routes $name]]} {
      error "$file holds no wire of $name"
    }
  }
  return $routes
}

proc parse_def_route {name entry} {
  set start [string first "+ ROUTED " $entry]
  if {$start < 0} {
    return {}
  }
  set tokens [regexp -all -inline {\S+} [string range $entry [expr {$start + 2}] end]]
  set paths {}
  set path {}
  set x ""
  set y ""
  for {set index 0} {$index < [llength $tokens]} {incr index} {
    set token [lindex $tokens $index]
    switch -regexp -- $token {
      {^(ROUTED|NEW)$} {
        if {[llength $path]} {
          lappend paths $path
        }
        incr index
        set path [list [lindex $tokens $index]]
      }
      {^\($} {
        set values [lrange $tokens [expr {$index + 1}] [expr {$index + 4}]]
        if {[lindex $values 0] ne "*"} {
          set x [lindex $values 0]
        }
        if {[lindex $values 1] ne "*"} {
          set y [lindex $values 1]
        }
        if {[lindex $values 2] eq ")"} {
          lappend path [list point $x $y]
          incr index 3
        } elseif {[string is integer -strict [lindex $values 2]] && [lindex $values 3] eq ")"} {
          lappend path [list point $x $y [lindex $values 2]]
          incr index 4
        } else {
          error "$name: unread point [lrange $tokens $index [expr {$index + 4}]]"
        }
      }
      {^RECT$} {
        set values [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
        if {[lindex $tokens [expr {$index + 1}]] ne "(" || [lindex $tokens [expr {$index + 6}]] ne ")"} {
          error "$name: unread patch [lrange $tokens $index [expr {$index + 6}]]"
        }
        lappend path [list rect {*}$values]
        incr index 6
      }
      {^;$} {
        break
      }
      {^\+$} {
        break
      }
      {^[A-Za-z]\w*$} {
        lappend path [list via $token]
      }
      default {
        error "$name: unread routing token $token"
      }
    }
  }
  if {[llength $path]} {
    lappend paths $path
  }
  return $paths
}

proc copy_routes {routes} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set encoder [odb::dbWireEncoder]
  dict for {name paths} $routes {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
      error "$name is not an unrouted net of the database"
    }
    $encoder begin [odb::dbWire_create $net]
    foreach path $paths {
      set layer [$tech findLayer [lindex $path 0]]
      if {$layer eq "NULL"} {
        error "$name: no layer [lindex $path 0]"
      }
      $encoder newPath $layer ROUTED
      foreach item [lrange $path 1 end] {
        switch [lindex $item 0] {
          point {
            if {[llength $item] == 4} {
              $encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3]
            } else {
              $encoder addPoint [lindex $item 1] [lindex $item 2]
            }
          }
          via {
            set via [$tech findVia [lindex $item 1]]
            if {$via eq "NULL"} {
              error "$name: [lindex $item 1] is not a technology via"
            }
            $encoder addTechVia $via
          }
          rect {
            $encoder addRect {*}[lrange $item 1 end]
          }
        }
      }
    }
    $encoder end
  }
}

# Every net but the named ones is held as special wiring, shape for shape,
# so that the detailed router routes the named nets alone and keeps every
# other wire. The named nets must have no wire yet.
proc hold_other_nets {names} {
  set routed {}
  foreach name $names {
    dict set routed $name 1
  }
  set held 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $routed [$net getName]]} {
      if {[$net getWire] ne "NULL"} {
        error "net [$net getName] is routed already"
      }
      continue
    }
    if {[$net getWire] ne "NULL"} {
      set special [odb::dbSWire_create $net ROUTED]
      $paths begin [$net getWire]
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          if {[$shape isVia]} {
            if {[$shape getTechVia] eq "NULL"} {
              error "[$net getName] has a via that is not a technology via"
            }
            set point [odb::dbWirePathShape_point_get $path_shape]
            odb::dbSBox_create $special [$shape getTechVia] [$point getX] [$point getY] NONE
          } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
          }
        }
      }
      odb::dbWire_destroy [$net getWire]
    }
    $net setSpecial
    incr held
  }
  return $held
}

# wires of the named nets from a routed DEF into the database, read back
# from the DEF that the database then writes and compared
proc copy_def_routes {routed_def names copied_def} {
  set routes [read_def_routes $routed_def $names]
  copy_routes $routes
  write_def $copied_def
  if {[read_def_routes $copied_def $names] ne $routes} {
    error "the wires of the routed nets in the database differ from $routed_def"
  }
}

# The router's checker keeps the design that it first read, so each check
# is a session of its own on a DEF.
proc check_def_session {def report log} {
  global thread_count
  file delete $report
  if {[catch {exec env SPARE_DEF=$def SPARE_CHECK_REPORT=$report \
        openroad -no_init -exit -threads $thread_count flow/lib/spare_check.tcl > $log 2>@1} message]} {
    puts [exec tail -20 $log]
    error "the design rule check of $def failed: $message"
  }
  if {![file exists $report]} {
    error "the design rule check of $def wrote no report"
  }
}

# the nets without wires routed on the given layers, in a session that holds
# every other net; the count of violations and open nets is returned
proc route_alone {layers drc_report} {
  set_routing_layers -signal $layers
  global_route -verbose
  file delete $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter 12 -verbose 1
  if {![file exists $drc_report]} {
    close [open $drc_report w]
  }
  return [check_routes $drc_report]
}
