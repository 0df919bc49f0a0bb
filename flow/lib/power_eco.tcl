source flow/lib/common.tcl
source flow/$block/back_end.tcl
source flow/lib/layout.tcl
source flow/lib/spare_sites.tcl
source flow/lib/power_changes.tcl
source flow/$block/power.tcl

# The changes that both modes kept are made on the final database in
# BASE_DIR. A resized cell keeps its origin and orientation, a buffer taken
# out leaves its sites to new fill, and no other cell moves.
set base_dir $::env(BASE_DIR)
set changes [read_changes $::env(POWER_CHANGES)]

if {$block eq "xbar_top"} {
  read_top_libraries
} else {
  read_libraries $corners
}
read_db $base_dir/6_final.odb
set ::clock_tree_built 1
read_constraints func
set_layer_parasitics
foreach corner $corners {
  read_spef -corner $corner $base_dir/6_final.spef
}
report_corners 5_power_base
set block_db [ord::get_db_block]

# snapshots of the base, fill included
set before [net_terminals]
set wires_before [net_wire_prints]
set places {}
foreach inst [$block_db getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# changes
set removed {}
set removed_boxes {}
set resized {}
set swapped {}
set rewired {}
foreach change $changes {
  lassign $change kind name master
  set inst [find_power_inst $name]
  set old [[$inst getMaster] getName]
  if {$kind eq "remove"} {
    if {$old ne $master} {
      error "$name is a $old, not a $master"
    }
    lassign [take_out $inst] in_net out_net loads
    dict set rewired [$in_net getName] 1
    if {[$out_net getITermCount] || [$out_net getBTermCount]} {
      error "[$out_net getName] keeps pins once $name is out"
    }
    set box [$inst getBBox]
    dict set removed_boxes $name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      ord::dbu_to_microns $value
    }]
    odb::dbNet_destroy $out_net
    odb::dbInst_destroy $inst
    lappend removed $name
    continue
  }
  set sta_inst [sta_cell $inst]
  replace_cell $sta_inst $master
  if {[$inst getLocation] ne [lrange [dict get $places $name] 0 1]} {
    error "$name moved when it became a $master"
  }
  if {[same_pins $old $master]} {
    lappend swapped $name
    continue
  }
  lappend resized $name
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    dict set rewired [[$iterm getNet] getName] 1
  }
}
puts "taken out [llength $removed], resized [llength $resized], threshold only [llength $swapped]"

# freed sites
set fill_before [llength [$block_db getInsts]]
filler_placement $filler_cells
set filled [expr {[llength [$block_db getInsts]] - $fill_before}]
check_placement -verbose
puts "fill cells added $filled"

# the nets whose pins changed, and only they, lose their wires
# A cell that changed its threshold alone leaves its nets as they were.
proc without_masters {pins} {
  return [lmap pin $pins {lreplace $pin 2 2}]
}

set rerouted [lsort [dict keys $rewired]]
set after [net_terminals]
foreach net [$block_db getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {$name in $rerouted || ![dict exists $before $name]} continue
  if {[without_masters [dict get $before $name]] ne [without_masters [dict get $after $name]]} {
    error "the pins of $name changed, but no change names it"
  }
}
foreach name $rerouted {
  set net [$block_db findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets to route [llength $rerouted]"

# A resized cell whose new pins the router cannot reach without touching a
# held wire goes back to its old master, and its fill cells make way. Its
# nets keep no wire and are routed again with the rest, and the nets that
# routed clean keep their new wires, since no old wire comes back.
proc route_failures {report names} {
  if {![file exists $report] || ![file exists $report.open]} {
    return {}
  }
  set failed {}
  foreach name [split [string trim [exec cat $report.open]] "\n"] {
    if {$name in $names} {
      dict set failed $name 1
    }
  }
  foreach {line sources} [regexp -all -inline -line {^\s*srcs: (.*)$} [exec cat $report]] {
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && $name in $names} {
        dict set failed $name 1
      }
    }
  }
  return [dict keys $failed]
}

proc give_up {nets} {
  global resized places given_up
  set block [ord::get_db_block]
  set back {}
  foreach name $nets {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {$inst_name in $resized} {
        dict set back $inst_name 1
      }
    }
  }
  if {![dict size $back]} {
    error "no resized cell stands on the failed nets $nets"
  }

  # new fill cells inside the old footprints
  set fills {}
  foreach inst [$block getInsts] {
    if {![dict exists $places [$inst getName]] && [string match FILLER* [[$inst getMaster] getName]]} {
      lappend fills $inst
    }
  }
  set cleared 0
  set touched {}
  foreach name [dict keys $back] {
    set inst [$block findInst $name]
    lassign [dict get $places $name] x y orient master
    set old [[ord::get_db] findMaster $master]
    set x1 [expr {$x + [$old getWidth]}]
    set y1 [expr {$y + [$old getHeight]}]
    set kept {}
    foreach fill $fills {
      set box [$fill getBBox]
      if {[$box xMin] < $x1 && [$box xMax] > $x && [$box yMin] < $y1 && [$box yMax] > $y} {
        odb::dbInst_destroy $fill
      } else {
        lappend kept $fill
      }
    }
    set fills $kept
    replace_cell [sta_cell $inst] $master
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      error "$name moved when it went back to $master"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
      dict set touched [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    set resized [lsearch -all -inline -not -exact $resized $name]
    lappend given_up $name
  }
  puts "cells back to their old masters [dict size $back], wires taken off again $cleared"
  return [dict keys $touched]
}

# changed nets routed in a session of their own
# As for the spares and the metal change of earlier releases, the session
# reads the DEF and holds every other net as special wiring, so that no
# wire of the base moves. The router checks no corner spacing against
# special wiring, so the copied wires are checked in another session against
# the base's wires, over the whole die. Only a marker that names a rerouted
# net or a changed cell counts, and its box becomes a keep-out on its layer
# in the next round. Nets that routed clean keep their wires from round to
# round.
set given_up {}
set placed_def $build_dir/5_power.placed.def
set routed_def $build_dir/5_power.routed.def
set nets_file $build_dir/5_power.nets.txt
set keepout_file $build_dir/5_power.keepouts.txt
set route_report $build_dir/reports/5_power.route.drc.rpt
set check_report $build_dir/reports/5_power.check.drc.rpt
set handle [open $nets_file w]
puts $handle [join $rerouted "\n"]
close $handle
close [open $keepout_file w]
for {set round 1} {1} {incr round} {
  set ours [concat $rerouted $resized]
  set to_route {}
  foreach name $rerouted {
    if {[[$block_db findNet $name] getWire] eq "NULL"} {
      lappend to_route $name
    }
  }
  if {[llength $to_route]} {
    set handle [open $nets_file w]
    puts $handle [join $to_route "\n"]
    close $handle
    file delete $routed_def $route_report $route_report.open $check_report
    write_def $placed_def
    set route_log $build_dir/5_power.route_$round.log
    set status [catch {exec env POWER_DEF=$placed_def POWER_ROUTED_DEF=$routed_def POWER_NETS=$nets_file \
      POWER_KEEPOUTS=$keepout_file POWER_DRC_REPORT=$route_report POWER_LAYERS=$route_signal_layers \
      openroad -no_init -exit -threads $thread_count flow/lib/power_route.tcl > $route_log 2>@1} message]
    if {$status} {
      set failed [route_failures $route_report $to_route]
      if {![file exists $routed_def] || ![llength $failed] || $round == $power_route_rounds} {
        puts [exec tail -20 $route_log]
        error "routing the changed nets failed in round $round: $message"
      }
      puts "round $round: the router left [llength $failed] changed nets with violations: [lrange $failed 0 9]"
      set touched [give_up $failed]

      # the nets that routed clean keep their new wires
      set clean {}
      foreach name $to_route {
        if {$name ni $failed && $name ni $touched && [[$block_db findNet $name] getWire] eq "NULL"} {
          lappend clean $name
        }
      }
      copy_routes [read_def_routes $routed_def $clean]
      puts "round $round: nets kept from the route [llength $clean]"
      continue
    }
    puts [exec grep -E {held as special|keep-outs} $route_log]
    copy_routes [read_def_routes $routed_def $to_route]
  }

  set copied $build_dir/5_power.copied.def
  write_def $copied
  check_def_session $copied $check_report $build_dir/5_power.check_$round.log
  file delete $copied
  file copy -force $check_report $build_dir/reports/5_power.check_$round.drc.rpt

  set text [exec cat $check_report]
  set markers [regexp -all -inline -line {^\s*violation type:} $text]
  set entries [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text]
  if {[llength $entries] / 8 != [llength $markers]} {
    error "read [expr {[llength $entries] / 8}] of [llength $markers] markers in $check_report"
  }
  set found {}
  set named_nets {}
  foreach {match type sources x0 y0 x1 y1 layer} $entries {
    set named 0
    foreach source $sources {
      if {[regexp {^(?:net|inst):(.*)$} $source -> name] && $name in $ours} {
        set named 1
        if {$name in $rerouted} {
          dict set named_nets $name 1
        }
      }
    }
    if {$named} {
      lappend found [list $type $sources $layer $x0 $y0 $x1 $y1]
    }
  }
  puts "round $round: markers [llength $markers], of the change [llength $found]"
  foreach marker [lrange $found 0 19] {
    puts "  $marker"
  }
  if {![llength $found]} break
  if {$round == $power_route_rounds} {
    error "the changed nets still break [llength $found] design rules after $round rounds"
  }

  # keep-outs of the next round, a wire pitch around each marker, for the
  # nets that the markers name, which are routed again
  set handle [open $keepout_file a]
  foreach marker $found {
    lassign $marker type sources layer x0 y0 x1 y1
    puts $handle [list $layer [expr {$x0 - 0.1}] [expr {$y0 - 0.1}] [expr {$x1 + 0.1}] [expr {$y1 + 0.1}]]
  }
  close $handle
  if {![dict size $named_nets]} {
    error "markers of round $round name changed cells but no rerouted net"
  }
  foreach name [dict keys $named_nets] {
    set net [$block_db findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "changed nets routed [llength $rerouted] in $round rounds"

# nothing moved, and no other wire changed
set moved 0
set added 0
set resized_count 0
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
      error "$name is new and not a fill cell"
    }
    incr added
    continue
  }
  lassign [dict get $places $name] x y orient master
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized_count
  }
}
set removed_count [expr {[dict size $places] - ([llength [$block_db getInsts]] - $added)}]
if {$moved || $removed_count != [llength $removed] || $resized_count != [llength $resized] + [llength $swapped]} {
  error "the change moved $moved cells, removed $removed_count and resized $resized_count"
}
set others {}
dict for {name print} [net_wire_prints] {
  if {$name in $rerouted} continue
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $print} {
    lappend others $name
  }
}
if {[llength $others]} {
  error "[llength $others] nets outside the change have new wires, such as [lindex $others 0]"
}

set kept_touch {}
foreach inst [$block_db getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept_touch $inst
  }
}
global_connect
foreach inst $kept_touch {
  $inst setDoNotTouch 1
}
check_antennas -report_file $build_dir/reports/5_power.antenna.txt
if {[check_routes $route_report]} {
  write_db $build_dir/5_power.failed.odb
  error "the routed change is not clean"
}
save_stage 5_power

# figures of the change
set handle [open $build_dir/reports/5_power.eco.txt w]
puts $handle "cells_added $added"
puts $handle "cells_removed $removed_count"
puts $handle "cells_moved $moved"
puts $handle "cells_resized $resized_count"
puts $handle "nets_rerouted [llength $rerouted]"
foreach name $removed {
  puts $handle "removed $name [dict get $removed_boxes $name]"
}
foreach change $changes {
  lassign $change kind name master
  if {$kind eq "resize" && $name ni $given_up} {
    puts $handle "resized $name [lindex [dict get $places $name] 3] $master"
  }
}
foreach name $given_up {
  puts $handle "given_up $name"
}
close $handle

# timing on the new routes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_power.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_power.spef
}
report_corners 5_power
puts "violating endpoints: setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
report_stage 5_power
