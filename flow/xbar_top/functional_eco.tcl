source flow/lib/common.tcl
source flow/xbar_top/back_end.tcl
source flow/lib/layout.tcl
source flow/lib/eco_route.tcl
package require json

# The patch is made on the final database of the base release, in BASE_DIR.
set base_dir $::env(BASE_DIR)

read_top_libraries
read_db $base_dir/6_final.odb
set ::clock_tree_built 1
read_constraints func
set_layer_parasitics
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# timing of the base on its own extraction
foreach corner $corners {
  read_spef -corner $corner $base_dir/6_final.spef
}
report_corners 5_patch_base

set block [ord::get_db_block]
set handle [open $build_dir/patch.json]
set patch [json::json2dict [read $handle]]
close $handle

# snapshots of the base
remove_fillers
set before [net_terminals]
set guides [saved_guides]
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# The incremental router follows the edits from here on, as in the repair ECO.
set die_east [ord::dbu_to_microns [[$block getDieArea] xMax]]
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
set_global_routing_layer_adjustment $route_upper_layers $route_upper_adjustment
set_global_routing_region_adjustment [list 0 0 $die_east $spine] -layer M6 -adjustment $trunk_reserve
set_global_routing_region_adjustment [list 0 $trunk_y $die_east [expr {$trunk_y + $row_height}]] -layer M6 \
  -adjustment 1.0
global_route -start_incremental
if {![grt::have_routes]} {
  error "the base database holds no global route guides"
}

# Names in the database carry a backslash before each bus bracket.
proc find_inst {name} {
  return [[ord::get_db_block] findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
}

# net of a source in the patch: a new net, or of the proved equal nets of
# the base the one whose driver lies nearest to the register that the cone
# feeds
proc patch_net {source near} {
  set block [ord::get_db_block]
  if {[dict exists $source net]} {
    set net [$block findNet [dict get $source net]]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [dict get $source net]]
    }
    return $net
  }
  set target [find_inst $near]
  if {$target eq "NULL"} {
    error "no register $near"
  }
  lassign [$target getLocation] target_x target_y
  set best ""
  foreach candidate [dict get $source candidates] {
    set inst [find_inst [dict get $candidate instance]]
    if {$inst eq "NULL"} {
      error "no instance [dict get $candidate instance]"
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set net [[$inst findITerm [dict get $candidate pin]] getNet]
    }
  }
  if {$best eq "" || $net eq "NULL"} {
    error "no net for a join near $near"
  }
  return $net
}

# new cells
set added {}
foreach cell [dict get $patch cells] {
  set master [[ord::get_db] findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  dict for {pin source} [dict get $cell pins] {
    [$inst findITerm $pin] connect [patch_net $source [dict get $cell near]]
  }
  lappend added $inst
}

# changed registers
set old_nets {}
foreach register [dict get $patch changed_registers] {
  set inst [find_inst [dict get $register instance]]
  if {$inst eq "NULL"} {
    error "no register [dict get $register instance]"
  }
  set iterm [$inst findITerm [dict get $register pin]]
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [patch_net [dict get $register source] [dict get $register instance]]
}
puts "cells added [llength $added], registers rewired [llength [dict get $patch changed_registers]]"

# dead gates
# Each cell of the old cones that now drives nothing goes, and so in turn do
# the cells that fed only it. Registers, blocks and fixed cells stay.
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

set removed {}
set candidates {}
foreach name [lsort -unique $old_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend candidates [[$iterm getInst] getName]
    }
  }
}
while {[llength $candidates]} {
  set name [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$inst isFixed] || [$inst isDoNotTouch]} continue
  set used 0
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      incr used [net_loads $net]
      lappend outputs [$net getName]
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [$net getName]
    }
  }
  if {$used} continue
  lappend removed $name
  odb::dbInst_destroy $inst
  foreach net_name [concat $outputs $old_nets] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach net_name [lsort -unique $inputs] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend candidates [[$iterm getInst] getName]
      }
    }
  }
}
puts "cells removed [llength $removed]"

# placement of the new cells
# Each new cell goes to the mean place of the drivers of its inputs and the
# loads of its output, repeated so that chains of new cells settle between
# their ends, and is then legalized with every other cell locked. A net with
# many loads, such as the reset, counts only by its driver.
set new_insts [dict create]
foreach inst $added {
  dict set new_insts [$inst getName] 1
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set neighbours {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        if {[$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend neighbours [$other getInst]
        }
      }
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach neighbour $neighbours {
      if {$round == 0 && [dict exists $new_insts [$neighbour getName]]} continue
      lassign [$neighbour getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count} {
      $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    }
  }
}
foreach inst $added {
  $inst setPlacementStatus PLACED
}
join_regions
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_insts [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# cells of the base that moved or changed master
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} continue
  lassign [dict get $places $name] x y master
  if {[list {*}[$inst getLocation]] ne [list $x $y]} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}

# routes of the changed nets
set changed [release_changed_nets $before]
puts "nets routed again [dict size $changed]"
global_route -end_incremental -congestion_report_file $build_dir/reports/5_patch.congestion.rpt -verbose
puts "nets with their own guides [restore_unchanged_guides $guides $changed]"
# ECO_WIDE_NETS_APART=1 lends the wide nets' wires to special nets without pins,
# for a base whose rebuilt tree stops the router when its own nets are held.
set wide_nets_apart [expr {[info exists ::env(ECO_WIDE_NETS_APART)] && $::env(ECO_WIDE_NETS_APART)}]
if {$wide_nets_apart} {
  source flow/lib/wide_nets_apart.tcl
  set held [hold_wide_nets_apart $changed]
} else {
  set held [hold_wide_nets $changed]
  puts "wide nets held as special wiring [expr {[llength $held] / 2}]"
}
set drc_report $build_dir/reports/5_patch.drc.rpt
detailed_route_changed $drc_report
if {$wide_nets_apart} {
  release_wide_nets_apart $held $guides
} else {
  release_wide_nets $held $guides
}

fill_and_connect $filler_cells
check_antennas -report_file $build_dir/reports/5_patch.antenna.txt
if {[check_routes $drc_report]} {
  write_db $build_dir/5_patch.failed.odb
  error "detailed route after the patch is not clean"
}
save_stage 5_patch

# patch figures
set handle [open $build_dir/reports/5_patch.eco.txt w]
puts $handle "cells_added [llength $added]"
puts $handle "cells_removed [llength $removed]"
puts $handle "cells_moved $moved"
puts $handle "cells_resized $resized"
puts $handle "nets_rerouted [dict size $changed]"
puts $handle "registers_changed [llength [dict get $patch changed_registers]]"
foreach name [lsort $removed] {
  puts $handle "removed $name"
}
close $handle

# timing on the new routes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_patch.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_patch.spef
}
report_corners 5_patch
puts "violating endpoints: setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
report_stage 5_patch
