proc read_spare_libraries {} {
  read_top_libraries
}

# the global-route stage's reserves, as in every ECO of the top
proc spare_route_adjustments {} {
  global route_signal_layers route_adjustment route_upper_layers route_upper_adjustment
  global spine trunk_reserve trunk_y row_height
  set die_east [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
  set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
  set_global_routing_layer_adjustment $route_upper_layers $route_upper_adjustment
  set_global_routing_region_adjustment [list 0 0 $die_east $spine] -layer M6 -adjustment $trunk_reserve
  set_global_routing_region_adjustment [list 0 $trunk_y $die_east [expr {$trunk_y + $row_height}]] -layer M6 \
    -adjustment 1.0
}

# clusters
# Fifteen clusters on a 3 x 5 grid over the top region, the east column in
# the strip of the configuration and cell-done logic, and one in the spine
# under each tile at the mean place of its control pins, where a fix to the
# distribution of ctl_write, ctl_read and ctl_phase would land.
proc spare_clusters {} {
  global spine
  set block [ord::get_db_block]
  set clusters {}
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      dict lappend boxes [$region getName] $box
    }
  }
  set west {}
  set east {}
  set south {}
  set north {}
  foreach name {top_region east_region} {
    foreach box [dict get $boxes $name] {
      lappend west [ord::dbu_to_microns [$box xMin]]
      lappend east [ord::dbu_to_microns [$box xMax]]
      lappend south [ord::dbu_to_microns [$box yMin]]
      lappend north [ord::dbu_to_microns [$box yMax]]
    }
  }
  set x0 [tcl::mathfunc::min {*}$west]
  set y0 [tcl::mathfunc::min {*}$south]
  set y1 [tcl::mathfunc::max {*}$north]
  set strip [lindex [dict get $boxes east_region] 0]
  set strip_x [expr {([ord::dbu_to_microns [$strip xMin]] + [ord::dbu_to_microns [$strip xMax]]) / 2}]
  set columns [list [expr {$x0 + ($strip_x - $x0) / 6}] [expr {$x0 + ($strip_x - $x0) * 0.6}] $strip_x]
  set index 0
  for {set row 0} {$row < 5} {incr row} {
    foreach x $columns {
      lappend clusters [format "east%02d" $index] $x [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / 5}]
      incr index
    }
  }

  for {set tile 0} {$tile < 8} {incr tile} {
    set inst [$block findInst u_tile$tile]
    if {$inst eq "NULL"} {
      error "no tile u_tile$tile"
    }
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {![string match {ctl_*} [[$iterm getMTerm] getName]]} continue
      set box [$iterm getBBox]
      set sum [expr {$sum + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      incr count
    }
    if {!$count} {
      error "u_tile$tile has no control pins"
    }
    lappend clusters spine$tile [expr {$sum / $count}] [expr {$spine / 2}]
  }
  return $clusters
}

# Scan enable nets of the flops next to a cluster are routed anew. With their
# old wires kept, detailed routing stopped on DRT-1231 at the scan enable pin
# of a flop beside the spares, one pin a pass. Both modes hold scan enable
# constant, so its new wires cost no timing.
proc spare_rerouted_nets {names} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 5.0]
  set boxes [dict create]
  foreach name $names {
    set cluster [lindex [split $name _] end]
    set box [[$block findInst $name] getBBox]
    set bounds [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    if {[dict exists $boxes $cluster]} {
      lassign [dict get $boxes $cluster] x0 y0 x1 y1
      set bounds [list [expr {min($x0, [lindex $bounds 0])}] [expr {min($y0, [lindex $bounds 1])}] \
        [expr {max($x1, [lindex $bounds 2])}] [expr {max($y1, [lindex $bounds 3])}]]
    }
    dict set boxes $cluster $bounds
  }
  set nets [dict create]
  foreach inst [$block getInsts] {
    set enable [$inst findITerm SE]
    if {$enable eq "NULL" || [string match spare_* [$inst getName]]} continue
    set net [$enable getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    lassign [$inst getLocation] x y
    dict for {cluster bounds} $boxes {
      lassign $bounds x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        dict set nets [$net getName] $net
        break
      }
    }
  }
  return [dict values $nets]
}
