# Clock insertion at each tile's clk pin and at the top's registers, at each
# corner. A tile's registers are taken as its pin's arrival plus its own
# tree from the routed tile's report, so that the skew counts the registers
# of both levels together.
proc tile_tree {} {
  global tile_tree_report
  set trees {}
  set handle [open $tile_tree_report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\S+ (\S+) .* clock_min_ps (\S+) clock_mean_ps (\S+) clock_max_ps (\S+)} $line -> corner low mean high]} {
      dict set trees $corner [list $low $mean $high]
    }
  }
  close $handle
  return $trees
}

proc report_clock_insertion {stage {clock clk}} {
  global build_dir corners
  set trees [tile_tree]
  set arrivals {}
  dict for {pin by_corner} [dict get [::clock_arrival::latencies [list xbar_tile]] $clock] {
    dict for {corner time} $by_corner {
      dict lappend arrivals $corner [sta::time_sta_ui $time]
    }
  }
  set tiles [lsort -dictionary [lmap pin [get_pins u_tile*/clk] {get_full_name $pin}]]
  set handle [open $build_dir/reports/$stage.insertion.txt w]
  foreach corner $corners {
    if {![dict exists $trees $corner]} {
      error "$corner is not in the tile's clock report"
    }
    lassign [dict get $trees $corner] tree_low tree_mean tree_high
    set pins {}
    foreach name $tiles {
      set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
      lappend pins [sta::time_sta_ui [dict get $times $clock $corner]]
    }
    set top [dict get $arrivals $corner]
    set top_low [tcl::mathfunc::min {*}$top]
    set top_high [tcl::mathfunc::max {*}$top]
    set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
    set tile_low [expr {[tcl::mathfunc::min {*}$pins] + $tree_low}]
    set tile_high [expr {[tcl::mathfunc::max {*}$pins] + $tree_high}]
    set low [expr {min($top_low, $tile_low)}]
    set high [expr {max($top_high, $tile_high)}]
    puts $handle [format "%s %s tile_pins_ps %s tile_pin_spread_ps %.1f tile_tree_ps %.1f-%.1f" $stage $corner \
      [join [lmap time $pins {format %.1f $time}] ,] [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}] \
      $tree_low $tree_high]
    puts $handle [format "%s %s tile_registers_ps %.1f-%.1f top_registers_ps %.1f-%.1f mean %.1f insertion_ps %.1f skew_ps %.1f" \
      $stage $corner $tile_low $tile_high $top_low $top_high $top_mean $high [expr {$high - $low}]]
  }
  close $handle
  puts [exec cat $build_dir/reports/$stage.insertion.txt]
}
