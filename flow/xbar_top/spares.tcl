proc read_spare_libraries {} {
  read_top_libraries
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
