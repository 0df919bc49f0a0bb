source flow/lib/common.tcl
source flow/$block/back_end.tcl
source flow/lib/layout.tcl
source flow/lib/eco_route.tcl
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
set guides [saved_guides]
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

spare_route_adjustments
global_route -start_incremental
if {![grt::have_routes]} {
  error "the base database holds no global route guides"
}

# spare set of a cluster
# Logic gates and the sequential cells hang on separate tie cells, so that
# a fix on one kind frees its pins without touching the other net.
set spare_mix {
  inv        INVx2_ASAP7_75t_R   logic
  inv_strong INVx8_ASAP7_75t_R   logic
  buf        BUFx2_ASAP7_75t_R   logic
  buf_strong BUFx12f_ASAP7_75t_R logic
  nand2      NAND2x1_ASAP7_75t_R logic
  nor2       NOR2x1_ASAP7_75t_R  logic
  aoi22      AOI22x1_ASAP7_75t_R logic
  oai22      OAI22x1_ASAP7_75t_R logic
  xor2       XOR2x2_ASAP7_75t_R  logic
  mux2       AO22x1_ASAP7_75t_R  logic
  flop_a     SDFHx1_ASAP7_75t_R  sequential
  flop_b     SDFHx1_ASAP7_75t_R  sequential
  clock_gate ICGx2_ASAP7_75t_R   sequential
}
set tie_master TIELOx1_ASAP7_75t_R

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

proc place_at {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# new cells
set spares {}
set ties {}
set tie_nets {}
foreach {cluster x y} [spare_clusters] {
  set tie_net [dict create]
  foreach kind {logic sequential} {
    set tie [odb::dbInst_create $block [find_master $tie_master] spare_tie_${kind}_$cluster]
    set net [odb::dbNet_create $block spare_low_${kind}_$cluster]
    [$tie findITerm L] connect $net
    place_at $tie $x $y
    dict set tie_net $kind $net
    lappend ties $tie
    lappend tie_nets [$net getName]
  }
  foreach {function master kind} $spare_mix {
    set inst [odb::dbInst_create $block [find_master $master] spare_${function}_$cluster]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
      $iterm connect [dict get $tie_net $kind]
    }
    place_at $inst $x $y
    lappend spares $inst
  }
}
puts "spares [llength $spares], tie cells [llength $ties], clusters [expr {[llength [spare_clusters]] / 3}]"

# legalization next to each cluster's point, every other cell locked
# Each new cell keeps one site clear on both sides. Abutted to the base's
# flops in the top region, the spares took the access points of their scan
# enable pins, and detailed routing stopped twice on DRT-1231.
if {[llength [info procs join_regions]]} {
  join_regions
}
set new_insts [dict create]
foreach inst [concat $spares $ties] {
  dict set new_insts [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_insts [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -instances [dict keys $new_insts] -left 1 -right 1
detailed_placement
set_placement_padding -instances [dict keys $new_insts] -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Repair in later stages must leave the spares and their ties alone.
foreach inst [concat $spares $ties] {
  $inst setDoNotTouch 1
}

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
if {$moved || $resized} {
  error "spare insertion moved $moved and resized $resized cells of the base"
}

# routes of the tie nets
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
puts "nets routed [dict size $changed]"
global_route -end_incremental -congestion_report_file $build_dir/reports/5_spare.congestion.rpt -verbose
puts "nets with their own guides [restore_unchanged_guides $guides $changed]"
if {[llength [info procs spare_rerouted_nets]]} {
  set rerouted [spare_rerouted_nets [dict keys $new_insts]]
  foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "nets of the base routed anew [llength $rerouted]"
}
set held [hold_wide_nets $changed]
puts "wide nets held as special wiring [expr {[llength $held] / 2}]"
set drc_report $build_dir/reports/5_spare.drc.rpt
detailed_route_changed $drc_report
release_wide_nets $held $guides

fill_and_connect $filler_cells
check_antennas -report_file $build_dir/reports/5_spare.antenna.txt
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
puts $handle "nets_rerouted [dict size $changed]"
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
