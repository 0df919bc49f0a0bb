proc read_libraries {corner_list} {
  global flavors clock_flavors
  suppress_message STA 1212
  define_corners {*}$corner_list
  foreach corner $corner_list {
    foreach library [liberty_files $corner [concat $flavors $clock_flavors]] {
      read_liberty -corner $corner $library
    }
  }
}

proc clock_arrivals {} {
  set arrivals {}
  set latencies [::clock_arrival::latencies]
  foreach clock [dict keys $latencies] {
    dict for {pin by_corner} [dict get $latencies $clock] {
      dict for {corner time} $by_corner {
        dict lappend arrivals $corner [sta::time_sta_ui $time]
      }
    }
  }
  return $arrivals
}

# slack and clock arrival at each corner, as one line a corner
proc report_corners {stage} {
  global build_dir corners
  set handle [open $build_dir/reports/$stage.corners.txt w]
  set arrivals [clock_arrivals]
  foreach scene $corners {
    set corner [sta::find_scene $scene]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
    set setup_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
    set hold_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]
    set line [format "%s %s setup_ps %.1f setup_tns_ps %.1f hold_ps %.1f hold_tns_ps %.1f" \
      $stage $scene $setup $setup_total $hold $hold_total]
    if {[dict exists $arrivals $scene]} {
      set times [dict get $arrivals $scene]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set earliest [tcl::mathfunc::min {*}$times]
      set latest [tcl::mathfunc::max {*}$times]
      append line [format " clock_min_ps %.1f clock_mean_ps %.1f clock_max_ps %.1f clock_skew_ps %.1f" \
        $earliest $mean $latest [expr {$latest - $earliest}]]
    }
    puts $handle $line
  }
  close $handle
  puts [exec cat $build_dir/reports/$stage.corners.txt]
}

proc physical_only_masters {} {
  set masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}

# the router's markers in its report, and signal nets with pins but no wire
proc check_routes {drc_report} {
  set violations 0
  if {[file exists $drc_report]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $drc_report]]]
  }
  set open 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr open
    }
  }
  puts "detailed route violations $violations, nets without wires $open"
  return [expr {$violations + $open}]
}

# each net's pins with their cells' masters and places, to find the nets
# that a repair touched
proc net_terminals {} {
  set terminals {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set terminals [$net getName] [lsort $pins]
  }
  return $terminals
}
