proc read_spare_libraries {} {
  global corners
  read_libraries $corners
}

# clusters
# Thirteen points of a 5 x 5 checkerboard over the core, so that no place in
# the tile lies more than about 15 um from a cluster. The staging's write
# enables and the rotator's control spread over the whole core with the lanes.
proc spare_clusters {} {
  set core [[ord::get_db_block] getCoreArea]
  set x0 [ord::dbu_to_microns [$core xMin]]
  set y0 [ord::dbu_to_microns [$core yMin]]
  set width [ord::dbu_to_microns [$core dx]]
  set height [ord::dbu_to_microns [$core dy]]
  set clusters {}
  set index 0
  for {set row 0} {$row < 5} {incr row} {
    for {set column 0} {$column < 5} {incr column} {
      if {($row + $column) % 2} continue
      lappend clusters [format "core%02d" $index] \
        [expr {$x0 + ($column + 0.5) * $width / 5}] [expr {$y0 + ($row + 0.5) * $height / 5}]
      incr index
    }
  }
  return $clusters
}

# No repair stage follows in the tile, so the flow's own timing must hold.
proc spare_timing_check {} {
  set setup [sta::endpoint_violation_count max]
  set hold [sta::endpoint_violation_count min]
  if {$setup || $hold} {
    error "spare insertion leaves $setup setup and $hold hold misses"
  }
}
