proc report_stage {stage} {
  global build_dir design
  set prefix $build_dir/reports/$stage

  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set violators [sta::endpoint_violation_count max]
  set area [rsz::design_area]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core [expr {[[ord::get_db_core] area] / double($dbu * $dbu) * 1e-12}]
  set handle [open $prefix.summary.txt w]
  puts $handle [format "design %s stage %s" $design $stage]
  puts $handle [format "wns_ps %.1f" [expr {min(0.0, [sta::time_sta_ui $wns])}]]
  puts $handle [format "worst_slack_ps %.1f" [sta::time_sta_ui $wns]]
  puts $handle [format "tns_ps %.1f" [sta::time_sta_ui $tns]]
  puts $handle [format "violating_endpoints %d" $violators]
  puts $handle [format "cell_area_um2 %.1f" [expr {$area * 1e12}]]
  puts $handle [format "core_area_um2 %.1f" [expr {$core * 1e12}]]
  puts $handle [format "utilization_pct %.1f" [expr {100.0 * $area / $core}]]
  set rows 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set macros [expr {$macros + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
    }
  }
  puts $handle [format "row_utilization_pct %.1f" [expr {100.0 * ($area * 1e12 - $macros) / $rows}]]
  puts $handle [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
  close $handle
  puts [exec cat $prefix.summary.txt]

  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $prefix.paths.txt
  report_checks -path_delay max -group_path_count 200 -format end > $prefix.endpoints.txt
  report_design_area > $prefix.area.txt
  report_cell_usage -verbose -file $prefix.cells.txt
  report_path_depths $prefix.depths.txt 40

  global path_reports
  if {[info exists path_reports]} {
    set handle [open $prefix.boundary.txt w]
    foreach {name patterns} $path_reports {
      set pins [get_pins $patterns]
      set worst [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
      puts $handle [format "%-16s worst slack %.1f ps from %s to %s" $name [sta::time_sta_ui [$worst slack]] \
        [get_full_name [[[$worst path] start_path] pin]] [get_full_name [$worst pin]]]
    }
    close $handle
    puts [exec cat $prefix.boundary.txt]
    foreach {name patterns} $path_reports {
      report_checks -to [get_pins $patterns] -path_delay max -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 >> $prefix.boundary.txt
    }
  }
}

# start, end, slack and the number of cells on each of the worst paths, all
# of them and those other than buffers and inverters, so that a miss can be
# traced back to its RTL
proc report_path_depths {file count} {
  set handle [open $file w]
  puts $handle [format "%-9s %-6s %-6s %-60s %s" slack_ps cells logic startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
    set path [$path_end path]
    set start [[$path start_path] pin]
    set end [$path_end pin]
    set pins [lrange [$path pins] 0 [lsearch -exact [$path pins] $start]]
    set cells {}
    foreach pin $pins {
      if {[$pin is_top_level_port]} continue
      set inst [$pin instance]
      if {$inst in [list [$start instance] [$end instance]]} continue
      if {$inst ni $cells} {
        lappend cells $inst
      }
    }
    set logic 0
    foreach inst $cells {
      if {![regexp {^(BUF|INV|HB)} [get_name [$inst cell]]]} {
        incr logic
      }
    }
    puts $handle [format "%-9.1f %-6d %-6d %-60s %s" [sta::time_sta_ui [$path_end slack]] [llength $cells] $logic \
      [get_full_name $start] [get_full_name $end]]
  }
  close $handle
}
