source flow/lib/common.tcl
source flow/$block/back_end.tcl
source flow/lib/layout.tcl
source flow/lib/eco_route.tcl
source flow/lib/spare_sites.tcl
source flow/$block/spares.tcl

# The spares go into the final database of the released level in BASE_DIR.
set base_dir $::env(BASE_DIR)

read_spare_libraries
read_db $base_dir/6_final.odb
set ::clock_tree_built 1
read_constraints func
set_layer_parasitics
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach corner $corners {
  read_spef -corner $corner $base_dir/6_final.spef
}
report_corners 5_spare_base

# snapshots of the base
set block [ord::get_db_block]
remove_fillers
set before [net_terminals]
set wires_before [net_wire_prints]
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# spare groups of a cluster
# Each group is one row of spare, tie cell and spare, so that a tie net spans
# a few sites and its wire stays on the group's own M2 track. The flops go
# one to a group, since a row of two flops found free M2 tracks only up to
# 16 um from the cluster's point in the middle of the tile. The logic gates
# and the sequential cells never share a tie cell, so that a fix on one kind
# frees its pins without touching the other.
set spare_groups {
  inv        {inv INVx2_ASAP7_75t_R inv_strong INVx8_ASAP7_75t_R}
  buf        {buf BUFx2_ASAP7_75t_R buf_strong BUFx12f_ASAP7_75t_R}
  nand2      {nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R}
  aoi22      {aoi22 AOI22x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R}
  xor2       {xor2 XOR2x2_ASAP7_75t_R mux2 AO22x1_ASAP7_75t_R}
  flop_a     {flop_a SDFHx1_ASAP7_75t_R}
  flop_b     {flop_b SDFHx1_ASAP7_75t_R}
  clock_gate {clock_gate ICGx2_ASAP7_75t_R}
}
set tie_master TIELOx1_ASAP7_75t_R

# free sites and free M2 tracks of the routed base
# A group goes where at least three of the six M2 tracks of its row are free
# over its cells, one of them a track that crosses every pin to be tied. With
# three free tracks alone the router shorted a tie wire to a base wire on the
# one track that reached a spare's pins, and with two free tracks it was left
# with shorts where a pin's access was crowded. The flops and the clock gate
# also have M2 pins and obstructions, which must keep clear of base wires.
set spare_free_tracks 3
set sites [free_site_map]
set tracks [blocked_tracks M2 1]
set metal1 [blocked_tracks M1 0]

proc site_group {key} {
  global sites tracks metal1 group_masters group_cells group_points site_log
  lassign [dict get $group_points $key] x y
  set masters [dict get $group_masters $key]
  set site [find_group_site $sites $tracks $metal1 $masters $x $y]
  if {$site eq ""} {
    error "no free site with free M2 tracks for spare group $key"
  }
  lassign $site row start free_tracks distance track
  set sites [take_sites $sites $row $start $masters]
  place_group $row $start [dict get $group_cells $key]
  puts $site_log [format "%s row %s site %d free_tracks %d distance_um %.2f tie_track_um %.3f" $key \
    [[lindex [[ord::get_db_block] getRows] $row] getName] $start $free_tracks $distance [ord::dbu_to_microns $track]]
}

# spares, tie cells and tie nets
set spares {}
set ties {}
set tie_nets {}
set group_masters {}
set group_cells {}
set group_points {}
set group_of {}
set site_log [open $build_dir/reports/5_spare.sites.txt w]
foreach {cluster x y} [spare_clusters] {
  foreach {group members} $spare_groups {
    set key ${group}_$cluster
    set masters {}
    foreach {function master} $members {
      lappend masters [find_master $master]
    }
    set masters [linsert $masters 1 [find_master $tie_master]]
    set names [linsert [dict keys $members] 1 tie]
    set cells {}
    foreach name $names master $masters {
      if {$name eq "tie"} {
        set inst [odb::dbInst_create $block $master spare_tie_$key]
        lappend ties $inst
      } else {
        set inst [odb::dbInst_create $block $master spare_${name}_$cluster]
        lappend spares $inst
      }
      lappend cells $inst
    }
    foreach inst $cells {
      dict set group_of [$inst getName] $key
    }
    dict set group_masters $key $masters
    dict set group_cells $key $cells
    dict set group_points $key [list $x $y]
    site_group $key

    set net [odb::dbNet_create $block spare_low_$key]
    [[lindex $cells 1] findITerm L] connect $net
    foreach inst $cells {
      if {[$inst getMaster] eq [find_master $tie_master]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
        $iterm connect $net
      }
    }
    lappend tie_nets [$net getName]
  }
}
if {[llength [info procs join_regions]]} {
  join_regions
}
puts "spares [llength $spares], tie cells [llength $ties], clusters [expr {[llength [spare_clusters]] / 3}]"
check_placement -verbose

# Repair in later stages must leave the spares and their ties alone.
foreach inst [concat $spares $ties] {
  $inst setDoNotTouch 1
}

# cells and nets of the base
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
if {$moved || $resized} {
  error "spare insertion moved $moved and resized $resized cells of the base"
}
set changed [release_changed_nets $before]
set others {}
foreach name [dict keys $changed] {
  if {$name ni $tie_nets} {
    lappend others $name
  }
}
if {[llength $others]} {
  error "spare insertion changed [llength $others] nets of the base, such as [lindex $others 0]"
}

# tie nets routed in a session of their own
# The detailed router moves the wires of neighbouring nets around new pins,
# and holding them as special wiring in a session read from the database
# crashed it. The session reads the placed DEF instead, holds every net of
# the base as special wiring, and routes the tie nets alone. The wires are
# then copied into this database from the DEF that it writes.
# The router checks no corner spacing against special wiring, so the copied
# wires are checked here against the base's own wires. A group whose tie
# net or cells are left with a violation moves to its next site, and every
# tie net is routed again, in at most four rounds unless the level's settings
# give spare_rounds.
set placed_def $build_dir/5_spare.placed.def
set routed_def $build_dir/5_spare.routed.def
set tie_report $build_dir/reports/5_spare.tie_route.drc.rpt
set check_report $build_dir/reports/5_spare.tie_check.drc.rpt
for {set round 1} {1} {incr round} {
  file delete $routed_def $tie_report $check_report
  write_def $placed_def
  set route_log $build_dir/5_spare.route_$round.log
  if {[catch {exec env SPARE_DEF=$placed_def SPARE_ROUTED_DEF=$routed_def \
        openroad -no_init -exit -threads $thread_count flow/lib/spare_route.tcl > $route_log 2>@1} message]} {
    if {![file exists $tie_report]} {
      puts [exec tail -20 $route_log]
      error "tie net routing failed: $message"
    }
    set report $tie_report
  } else {
    puts [exec grep -E {DRT-0199|held as special} $route_log]
    set copied $build_dir/5_spare.copied.def
    copy_def_routes $routed_def $tie_nets $copied
    check_def_session $copied $check_report $build_dir/5_spare.check_$round.log
    file delete $copied
    file copy -force $check_report $build_dir/reports/5_spare.tie_check_$round.drc.rpt
    set report $check_report
  }

  set failed {}
  foreach {match kind name} [regexp -all -inline {(net|inst):(spare_\S+)} [exec cat $report]] {
    if {$kind eq "net"} {
      set key [string range $name [string length spare_low_] end]
    } else {
      set key [dict get $group_of $name]
    }
    if {$key ni $failed} {
      lappend failed $key
    }
  }
  puts "round $round: spare groups with violations [llength $failed] $failed"
  if {![llength $failed]} break
  if {$round == [expr {[info exists spare_rounds] ? $spare_rounds : 4}]} {
    error "spare groups still with violations after $round rounds: $failed"
  }

  # next sites of the groups that failed
  foreach name $tie_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach key $failed {
    foreach inst [dict get $group_cells $key] {
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
      }
      if {[$inst getRegion] ne "NULL"} {
        [$inst getRegion] removeInst $inst
      }
    }
    site_group $key
  }
  flush $site_log
  if {[llength [info procs join_regions]]} {
    join_regions
  }
  check_placement -verbose
}
close $site_log
puts "tie nets routed [llength $tie_nets] in $round rounds"

# the base's wires are those of the released level
set rewired {}
dict for {name print} [net_wire_prints] {
  if {$name in $tie_nets} continue
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $print} {
    lappend rewired $name
  }
}
if {[llength $rewired]} {
  error "[llength $rewired] nets of the base have new wires, such as [lindex $rewired 0]"
}

fill_and_connect $filler_cells
check_antennas -report_file $build_dir/reports/5_spare.antenna.txt
set drc_report $build_dir/reports/5_spare.drc.rpt
file copy -force $build_dir/reports/5_spare.tie_route.drc.rpt $drc_report
if {[check_routes $drc_report]} {
  write_db $build_dir/5_spare.failed.odb
  error "detailed route after spare insertion is not clean"
}
save_stage 5_spare

# figures of the change
set handle [open $build_dir/reports/5_spare.eco.txt w]
puts $handle "cells_added [expr {[llength $spares] + [llength $ties]}]"
puts $handle "spares [llength $spares]"
puts $handle "tie_cells [llength $ties]"
puts $handle "cells_removed 0"
puts $handle "cells_moved $moved"
puts $handle "cells_resized $resized"
puts $handle "nets_rerouted [llength $tie_nets]"
close $handle

# timing on the new routes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_spare.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_spare.spef
}
report_corners 5_spare
puts "violating endpoints: setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
report_stage 5_spare
if {[llength [info procs spare_timing_check]]} {
  spare_timing_check
}
