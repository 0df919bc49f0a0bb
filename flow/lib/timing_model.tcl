# write_timing_model leaves the timing derates out, so an input's setup and
# hold constraints hold the block's own clock tree and input paths at
# nominal delay. In run top-13 flat timing read hold into tile 3 6.4 ps
# worse than the top did against the tile's views. Each check is raised by
# what the derates take from its slack, less what they move the input
# delay's reference pin.
proc input_slacks {} {
  set slacks {}
  foreach port [all_inputs -no_clocks] {
    set values [lmap property {slack_min_rise slack_min_fall slack_max_rise slack_max_fall} {
      get_property $port $property
    }]
    dict set slacks [get_full_name $port] $values
  }
  return $slacks
}

proc reference_arrival {pin side} {
  set arrivals [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
  if {[dict size $arrivals] != 1} {
    error "reference pin [get_full_name $pin] has [dict size $arrivals] $side arrivals"
  }
  return [sta::time_sta_ui [lindex [dict values $arrivals] 0]]
}

proc add_derates_to_checks {liberty corner} {
  set references [array names ::clock_arrival::chosen]
  if {[llength $references] != 1} {
    error "the constraints chose [llength $references] reference pins, not one"
  }
  set reference $::clock_arrival::chosen([lindex $references 0])

  set derated [input_slacks]
  set early [reference_arrival $reference min]
  set late [reference_arrival $reference max]
  unset_timing_derate
  set nominal [input_slacks]
  set early_shift [expr {$early - [reference_arrival $reference min]}]
  set late_shift [expr {$late - [reference_arrival $reference max]}]
  puts [format "derates move the reference pin %.1f ps early and %.1f ps late" $early_shift $late_shift]

  set raise {}
  dict for {port values} $derated {
    set changes {}
    foreach with $values without [dict get $nominal $port] shift [list $early_shift $early_shift $late_shift $late_shift] sign {1 1 -1 -1} {
      if {abs($with) > 1e20 || abs($without) > 1e20} {
        lappend changes ""
      } else {
        lappend changes [expr {$without - $with + $sign * $shift}]
      }
    }
    dict set raise $port $changes
  }

  set file [open $liberty]
  set lines [split [read $file] \n]
  close $file
  if {![regexp {time_unit\s*: "1ps"} [join $lines \n]]} {
    error "$liberty is not in ps"
  }
  set pin ""
  set type ""
  set edge ""
  set patched 0
  set largest {hold 0.0 setup 0.0}
  set output {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
      if {$type ni {hold_rising setup_rising}} {
        error "$pin has a $type check, which is not corrected"
      }
      if {$template ne "scalar"} {
        error "$pin has a $type check on the table $template, not a scalar"
      }
    } elseif {$edge ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);)$} $line -> head value tail]} {
      if {![dict exists $raise $pin]} {
        error "$pin has a $type check but no timed input path"
      }
      set check [expr {$type eq "hold_rising" ? "hold" : "setup"}]
      set index [expr {($check eq "hold" ? 0 : 2) + ($edge eq "fall")}]
      set amount [lindex [dict get $raise $pin] $index]
      if {$amount eq ""} {
        error "$pin has a $type check on a $edge input but no such path"
      }
      set line [format "%s%.5f%s" $head [expr {$value + $amount}] $tail]
      dict set largest $check [expr {max([dict get $largest $check], $amount)}]
      incr patched
      set edge ""
    }
    lappend output $line
  }
  if {!$patched} {
    error "$liberty holds no input check"
  }
  puts [format "%d input checks raised, at most %.1f ps for hold and %.1f ps for setup at %s" \
    $patched [dict get $largest hold] [dict get $largest setup] $corner]
  set file [open $liberty w]
  puts -nonewline $file [join $output \n]
  close $file
}
