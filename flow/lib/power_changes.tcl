# Changes of the power recovery: a buffer taken out, or a cell given a
# smaller drive or a higher threshold. Each change is tried on the timing
# graph and kept only where the slack and slew of the pins around it stay
# within the level's limits.

# base figures of every cell pin
proc pin_figures {} {
  set figures {}
  foreach inst [get_cells *] {
    if {[get_property $inst is_hierarchical]} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
      dict set figures [get_full_name $pin] [pin_now $pin]
    }
  }
  return $figures
}

# setup slack, hold slack and slew of a pin, in ps; a pin without a path
# gets an empty slack
proc pin_now {pin} {
  set figures {}
  foreach property {slack_max slack_min slew_max} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      set value ""
    }
    lappend figures $value
  }
  return $figures
}

# flat slacks of a level's pins, from the files of scripts/flat_pin_slacks.sh
proc read_flat_slacks {file prefix} {
  set slacks {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} continue
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "$file: unread line: $line"
    }
    lassign $line name slack
    if {$prefix eq "tile:"} {
      if {![string match "tile:*" $name]} continue
      set name [string range $name 5 end]
    } elseif {[string match "tile:*" $name]} {
      continue
    }
    dict set slacks $name $slack
  }
  close $handle
  if {![dict size $slacks]} {
    error "$file holds no pin of the level"
  }
  return $slacks
}

# whether a pin keeps its limits; reasons go to the caller's variable
proc pin_keeps {pin reason_variable} {
  upvar 1 $reason_variable reason
  global base_figures flat_setup flat_hold power_setup_keep power_hold_keep power_flat_setup_keep \
    power_flat_hold_keep power_slew_keep
  set name [get_full_name $pin]
  lassign [pin_now $pin] setup hold slew
  if {![dict exists $base_figures $name]} {
    set reason "$name has no base figures"
    return 0
  }
  lassign [dict get $base_figures $name] base_setup base_hold base_slew
  if {$setup ne ""} {
    set floor [expr {$base_setup eq "" ? $power_setup_keep : min($base_setup, $power_setup_keep)}]
    if {$setup < $floor - 0.05} {
      set reason [format "%s setup %.1f under %.1f" $name $setup $floor]
      return 0
    }
    if {$base_setup ne "" && [dict exists $flat_setup $name]} {
      set flat [dict get $flat_setup $name]
      set floor [expr {min($flat, $power_flat_setup_keep)}]
      if {$setup - $base_setup + $flat < $floor - 0.05} {
        set reason [format "%s flat setup %.1f under %.1f" $name [expr {$setup - $base_setup + $flat}] $floor]
        return 0
      }
    }
  }
  if {$hold ne ""} {
    set floor [expr {$base_hold eq "" ? $power_hold_keep : min($base_hold, $power_hold_keep)}]
    if {$hold < $floor - 0.05} {
      set reason [format "%s hold %.1f under %.1f" $name $hold $floor]
      return 0
    }
    if {$base_hold ne "" && [dict exists $flat_hold $name]} {
      set flat [dict get $flat_hold $name]
      set floor [expr {min($flat, $power_flat_hold_keep)}]
      if {$hold - $base_hold + $flat < $floor - 0.05} {
        set reason [format "%s flat hold %.1f under %.1f" $name [expr {$hold - $base_hold + $flat}] $floor]
        return 0
      }
    }
  }
  if {$slew ne "" && $slew > max($base_slew eq "" ? 0 : $base_slew, $power_slew_keep)} {
    set reason [format "%s slew %.1f over %.1f" $name $slew $power_slew_keep]
    return 0
  }
  return 1
}

# pins whose figures a change moves: the outputs of the cell, and the
# drivers of its input nets, or the loads where a port drives the net
proc pins_around {inst} {
  set pins [get_pins -quiet -of_objects $inst -filter "direction == output"]
  foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $input]
    if {![llength $net]} continue
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers]} {
      lappend pins {*}$drivers
    } else {
      lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
    }
  }
  return [lsort -unique $pins]
}

# the timing graph's net or cell of a database object, whose name may hold
# brackets that are bus bits or part of an escaped name
proc sta_net {net} {
  set name [$net getName]
  set found [get_nets -quiet $name]
  if {![llength $found]} {
    set found [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $found] != 1} {
    error "no single net $name in the timing graph"
  }
  return $found
}

proc sta_cell {inst} {
  set name [$inst getName]
  set found [get_cells -quiet $name]
  if {![llength $found]} {
    set found [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $found] != 1} {
    error "no single cell $name in the timing graph"
  }
  return $found
}

proc change_keeps {pins reason_variable} {
  upvar 1 $reason_variable reason
  if {![llength $pins]} {
    set reason "no pin to judge"
    return 0
  }
  foreach pin $pins {
    if {![pin_keeps $pin reason]} {
      return 0
    }
  }
  return 1
}

# masters with the same function and at most the same width, smallest first,
# in the flavors that repair may use
proc smaller_masters {master_name} {
  global power_flavors power_same_pins
  if {![regexp {^(.+?)x(p?\d+(?:p\d+)?f?)_ASAP7_75t_(R|L|SL)$} $master_name -> family size flavor]} {
    return {}
  }
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set families [list $family]
  if {[regexp {^HB(\d)$} $family -> stages]} {
    set families {}
    for {set count 1} {$count <= $stages} {incr count} {
      lappend families HB$count
    }
  }
  set found {}
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      set name [$other getName]
      if {$name eq $master_name} continue
      if {![regexp {^(.+?)x(p?\d+(?:p\d+)?f?)_ASAP7_75t_(R|L|SL)$} $name -> other_family other_size other_flavor]} continue
      if {$other_family ni $families || $other_flavor ni $power_flavors} continue
      if {[$other getWidth] > $width} continue
      if {[llength [get_lib_cells -quiet */$name]] == 0} continue
      if {[power_dont_use $name]} continue
      # a higher threshold or a smaller cell, never a lower threshold
      if {[lsearch $power_flavors $other_flavor] > [lsearch $power_flavors $flavor] &&
          [lsearch $power_flavors $flavor] >= 0} continue
      if {$other_family eq $family && $other_flavor eq $flavor && [$other getWidth] == $width} continue
      if {$power_same_pins && ![same_pins $master_name $name]} continue
      lappend found [list [$other getWidth] [lsearch $power_flavors $other_flavor] $name]
    }
  }
  return [lmap entry [lsort -index 1 -integer [lsort -index 0 -integer $found]] {lindex $entry 2}]
}

proc power_dont_use {name} {
  global dont_use_cells
  if {[string match HB*xp67_* $name]} {
    return 0
  }
  foreach pattern $dont_use_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# whether a cell may change at all: no clock net, register, clock gate,
# spare, tie, block or physical cell
proc power_candidate {inst} {
  if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    return 0
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(clkbuf|clkload|clock_|delaybuf|spare_)} $name]} {
    return 0
  }
  if {[regexp {^(SDF|DFF|DLL|DHL|ICG|TAP|FILL|TIE|DECAP)} $master]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} {
      return 0
    }
    if {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$outputs > 0}]
}

# a buffer that may be taken out: one input, one output, and no port on its
# output net
proc removable_buffer {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB)} $master] || [regexp {^(input|output)} [$inst getName]]} {
    return 0
  }
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  return [expr {[llength [[$output getNet] getBTerms]] == 0}]
}

# the buffer's loads go onto its input net; returns what undo needs
proc take_out {inst} {
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  set in_net [$input getNet]
  set out_net [$output getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {$iterm eq $output} continue
    lappend loads $iterm
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  $input disconnect
  $output disconnect
  return [list $in_net $out_net $loads]
}

proc put_back {inst undo} {
  lassign $undo in_net out_net loads
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out_net
  }
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out_net
}

# a new master, kept or undone
proc try_resize {inst master reason_variable} {
  upvar 1 $reason_variable reason
  set sta_inst [sta_cell $inst]
  set old [[$inst getMaster] getName]
  replace_cell $sta_inst $master
  if {[change_keeps [pins_around $sta_inst] reason]} {
    return 1
  }
  replace_cell $sta_inst $old
  return 0
}

# A buffer taken out of the timing graph takes the extracted parasitics of
# its nets with it, so taking-out is judged without an edit: by the hold
# slack at each endpoint of the buffer's fan-out less the buffer's own delay
# at FF and a margin for the load that its driver takes over. Each endpoint's
# budget is shared by every buffer taken out in front of it, and a flat
# budget, from the flat slack at the buffer's output, by every buffer that
# shares an endpoint with it.
proc buffer_delay {inst} {
  set sta_inst [sta_cell $inst]
  set edge [get_timing_edges -from [get_pins -of_objects $sta_inst -filter "direction == input"] \
    -to [get_pins -of_objects $sta_inst -filter "direction == output"]]
  if {[llength $edge] != 1} {
    error "[$inst getName] has [llength $edge] timing arcs"
  }
  return [expr {max([get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
}

proc hold_endpoints {inst} {
  set output [get_pins -of_objects [sta_cell $inst] -filter "direction == output"]
  set ends {}
  foreach pin [get_fanout -from $output -endpoints_only -flat] {
    lappend ends [get_full_name $pin]
  }
  return $ends
}

# whether a buffer may go, with the budgets in the caller's variables
proc take_out_keeps {inst reason_variable} {
  upvar 1 $reason_variable reason
  global end_budgets taken_ends power_hold_keep power_flat_hold_keep power_remove_margin flat_hold
  set name [$inst getName]
  set delay [expr {[buffer_delay $inst] + $power_remove_margin}]
  set ends [hold_endpoints $inst]
  if {![llength $ends]} {
    set reason "$name reaches no endpoint"
    return 0
  }
  set timed 0
  foreach end $ends {
    if {![dict exists $end_budgets $end]} {
      set slack [get_property [get_pins -quiet $end] slack_min]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        dict set end_budgets $end ""
      } else {
        dict set end_budgets $end [list $slack [expr {min($slack, $power_hold_keep)}]]
      }
    }
    set budget [dict get $end_budgets $end]
    if {$budget eq ""} continue
    incr timed
    lassign $budget slack floor
    if {$slack - $delay < $floor} {
      set reason [format "%s: %s hold %.1f less %.1f under %.1f" $name $end $slack $delay $floor]
      return 0
    }
  }
  if {!$timed} {
    set reason "$name reaches no timed endpoint"
    return 0
  }
  set output [get_full_name [get_pins -of_objects [sta_cell $inst] -filter "direction == output"]]
  if {[dict exists $flat_hold $output]} {
    set flat [dict get $flat_hold $output]
    set spent 0
    foreach end $ends {
      if {[dict exists $taken_ends $end]} {
        set spent [expr {max($spent, [dict get $taken_ends $end])}]
      }
    }
    if {$flat - $spent - $delay < min($flat, $power_flat_hold_keep)} {
      set reason [format "%s flat hold %.1f less %.1f and %.1f under %.1f" $name $flat $spent $delay \
        $power_flat_hold_keep]
      return 0
    }
  }

  # the budgets that the buffer spends
  foreach end $ends {
    set budget [dict get $end_budgets $end]
    if {$budget ne ""} {
      dict set end_budgets $end [list [expr {[lindex $budget 0] - $delay}] [lindex $budget 1]]
    }
    set spent [expr {[dict exists $taken_ends $end] ? [dict get $taken_ends $end] : 0}]
    dict set taken_ends $end [expr {$spent + $delay}]
  }
  return 1
}

# hold buffers of the repair that may be taken out
proc hold_buffer {inst} {
  return [expr {[removable_buffer $inst] && ([string match hold* [$inst getName]] ||
    [string match HB* [[$inst getMaster] getName]])}]
}

# A new master with the same pins in the same places needs no new wire.
proc same_pins {old new} {
  set old_master [[ord::get_db] findMaster $old]
  set new_master [[ord::get_db] findMaster $new]
  if {[$old_master getWidth] != [$new_master getWidth]} {
    return 0
  }
  foreach mterm [$old_master getMTerms] {
    set other [$new_master findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set other_boxes {}
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend other_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $boxes] ne [lsort $other_boxes]} {
      return 0
    }
  }
  return 1
}

proc write_changes {file changes} {
  set handle [open $file.tmp w]
  foreach change $changes {
    puts $handle $change
  }
  close $handle
  file rename -force $file.tmp $file
}

proc read_changes {file} {
  set changes {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 3 || [lindex $line 0] ni {remove resize}} {
      error "$file: unread line: $line"
    }
    lappend changes $line
  }
  close $handle
  return $changes
}

proc find_power_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}
