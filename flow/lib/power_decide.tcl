source flow/lib/common.tcl
source flow/$block/back_end.tcl
source flow/lib/layout.tcl
source flow/lib/power_changes.tcl
source flow/$block/power.tcl

# The changes are chosen on the final database in BASE_DIR in mode func,
# and then each is tried again in mode shift, which drops those that shift
# timing does not allow. POWER_CHANGES names the changes of the first pass
# when the mode is shift.
set base_dir $::env(BASE_DIR)
set mode $::env(POWER_MODE)
set flat_dir $::env(POWER_FLAT)
set output_file $::env(POWER_OUTPUT)

if {$block eq "xbar_top"} {
  read_top_libraries
} else {
  read_libraries $corners
}
read_db $base_dir/6_final.odb
set ::clock_tree_built 1
read_constraints $mode
set_layer_parasitics
foreach corner $corners {
  read_spef -corner $corner $base_dir/6_final.spef
}
report_corners 5_power_$mode
set base_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set base_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# limits
# Each pin keeps its base figure or the level's floor, whichever is lower,
# alone and in flat timing, where the base's flat slack at the pin plus the
# change at the level stands for the new flat slack.
set prefix [expr {$block eq "xbar_tile" ? "tile:" : ""}]
set flat_setup [read_flat_slacks $flat_dir/SS_$mode.pins $prefix]
set flat_hold [read_flat_slacks $flat_dir/FF_$mode.pins $prefix]
set base_figures [pin_figures]
puts "pins with base figures [dict size $base_figures], flat setup [dict size $flat_setup], flat hold [dict size $flat_hold]"

set block_db [ord::get_db_block]
set kept {}
set refused {}
set end_budgets {}
set taken_ends {}
if {$mode eq "func"} {
  # smaller drives and higher thresholds, the largest cells first
  set candidates {}
  set smaller {}
  set buffers {}
  foreach inst [$block_db getInsts] {
    if {![power_candidate $inst]} continue
    set master [[$inst getMaster] getName]
    if {[hold_buffer $inst]} {
      lappend buffers [list [$inst getName] $master]
    }
    if {![dict exists $smaller $master]} {
      dict set smaller $master [smaller_masters $master]
    }
    set options [dict get $smaller $master]
    if {![llength $options]} continue
    lappend candidates [list [expr {-[[$inst getMaster] getWidth]}] [$inst getName] $options]
  }
  set candidates [lsort -index 0 -integer [lsort -index 1 $candidates]]
  puts "cells with a smaller master [llength $candidates], hold buffers [llength $buffers]"

  set tried 0
  foreach candidate $candidates {
    lassign $candidate width name options
    set inst [find_power_inst $name]
    set done 0
    foreach option [lrange $options 0 [expr {$power_trials - 1}]] {
      incr tried
      if {[try_resize $inst $option reason]} {
        dict set kept $name [list resize $name $option]
        set done 1
        break
      }
    }
    if {!$done} {
      lappend refused [list $name $reason]
    }
  }
  puts "resize trials $tried, cells resized [dict size $kept]"

  # hold buffers taken out, the longest delays first, on the resized design
  set ordered {}
  foreach entry $buffers {
    lassign $entry name master
    lappend ordered [list [buffer_delay [find_power_inst $name]] $name $master]
  }
  set taken 0
  foreach entry [lsort -real -decreasing -index 0 $ordered] {
    lassign $entry delay name master
    if {[take_out_keeps [find_power_inst $name] reason]} {
      dict set kept $name [list remove $name $master]
      incr taken
    } else {
      lappend refused [list $name $reason]
    }
  }
  puts "hold buffers taken out $taken of [llength $buffers]"
  set kept [dict values $kept]
} else {
  # each change of the first pass tried again in this mode
  set changes [read_changes $::env(POWER_CHANGES)]
  set removals {}
  foreach change $changes {
    lassign $change kind name master
    set inst [find_power_inst $name]
    if {$kind eq "remove"} {
      if {[[$inst getMaster] getName] ne $master} {
        error "$name is a [[$inst getMaster] getName], not a $master"
      }
      lappend removals $change
    } elseif {[try_resize $inst $master reason]} {
      lappend kept $change
    } else {
      lappend refused [list $name $reason]
    }
  }
  foreach change $removals {
    lassign $change kind name master
    if {[take_out_keeps [find_power_inst $name] reason]} {
      lappend kept $change
    } else {
      lappend refused [list $name $reason]
    }
  }
  puts "changes of mode func [llength $changes], kept in mode $mode [llength $kept]"
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "worst setup %.2f ps (base %.2f), hold %.2f ps (base %.2f)" $setup $base_setup $hold $base_hold]
if {$setup < $base_setup - 0.05 || $hold < $base_hold - 0.05} {
  write_changes $build_dir/5_power_$mode.failed.txt $kept
  report_checks -path_delay max -format full_clock_expanded -digits 1 > $build_dir/reports/5_power_$mode.failed.txt
  report_checks -path_delay min -format full_clock_expanded -digits 1 >> $build_dir/reports/5_power_$mode.failed.txt
  error "the kept changes lower the worst slack"
}

write_changes $output_file $kept
set handle [open $build_dir/reports/5_power_$mode.refused.txt w]
foreach entry $refused {
  puts $handle [join $entry "\t"]
}
close $handle
set counts {}
foreach change $kept {
  lassign $change kind name master
  set key [expr {$kind eq "remove" ? "remove $master" : "resize [[[find_power_inst $name] getMaster] getName]"}]
  dict incr counts $key
}
puts "kept by kind: $counts"
