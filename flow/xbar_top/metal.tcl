source flow/lib/common.tcl
source flow/xbar_top/back_end.tcl
source flow/lib/layout.tcl
source flow/lib/eco_route.tcl
source flow/lib/spare_sites.tcl
source flow/xbar_top/spares.tcl

# The change is made on the final database of the spare top in BASE_DIR,
# with the spares and nets that METAL_PATCH names.
set base_dir $::env(BASE_DIR)
set patch_file $::env(METAL_PATCH)
# Wires of the change stay between M2 and M5, under the trunk and grid.
set metal_layers M2-M5

read_spare_libraries
read_db $base_dir/6_final.odb
set ::clock_tree_built 1
read_constraints func
set_layer_parasitics
foreach corner $corners {
  read_spef -corner $corner $base_dir/6_final.spef
}
report_corners 5_metal_base
set block [ord::get_db_block]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# snapshots of the base, fill included
set before [net_terminals]
set wires_before [net_wire_prints]
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# the patch as lines of words
set patch_lines [exec python3 -c {
import json, sys
patch = json.load(open(sys.argv[1]))
for spare in patch["spares"]:
    print("spare", spare["instance"], spare["cell"], spare["tie_net"])
    for pin, net in sorted(spare["inputs"].items()):
        print("input", spare["instance"], pin, net)
    print("output", spare["instance"], spare["output"]["pin"], spare["output"]["net"])
    for load in spare["loads"]:
        print("load", load["instance"], load["pin"], load["old_net"], spare["output"]["net"])
print("rerouted", *patch["nets"]["rerouted"])
} $patch_file]

# spares into the function
# A used spare's inputs leave their tie net, and its output drives the
# register's D pin in place of the old D net, which now feeds the spare.
set rerouted {}
set used {}
foreach line [split $patch_lines "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    spare {
      lassign $words kind name cell tie
      set inst [find_inst $name]
      if {[[$inst getMaster] getName] ne $cell} {
        error "$name is a [[$inst getMaster] getName], not a $cell"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne $tie)} {
          error "$name/[[$iterm getMTerm] getName] is not on its tie net $tie"
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          error "$name/[[$iterm getMTerm] getName] drives [$net getName] already"
        }
      }
      # The spare stage marks spares dont_touch, which also bars rewiring.
      $inst setDoNotTouch 0
      lappend used $name
    }
    input {
      lassign $words kind name pin net_name
      set iterm [find_iterm [find_inst $name] $pin]
      $iterm disconnect
      $iterm connect [find_net $net_name]
    }
    output {
      lassign $words kind name pin net_name
      if {[$block findNet $net_name] ne "NULL"} {
        error "net $net_name exists already"
      }
      [find_iterm [find_inst $name] $pin] connect [odb::dbNet_create $block $net_name]
    }
    load {
      lassign $words kind name pin old_net net_name
      set iterm [find_iterm [find_inst $name] $pin]
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [[find_net $old_net] getName]} {
        error "$name/$pin is not on $old_net"
      }
      $iterm disconnect
      $iterm connect [find_net $net_name]
    }
    rerouted {
      foreach net_name [lrange $words 1 end] {
        lappend rerouted [[find_net $net_name] getName]
      }
    }
    default {
      error "unread patch line: $line"
    }
  }
}
foreach name $used {
  [find_inst $name] setDoNotTouch 1
}
puts "spares used [llength $used]: $used"

# The nets whose pins changed lose their wires, and they must be the ones
# that the patch names.
set changed [dict keys [release_changed_nets $before]]
if {[lsort $changed] ne [lsort $rerouted]} {
  error "the patch changed the pins of [lsort $changed], but names [lsort $rerouted]"
}

# changed nets routed in a session of their own
# As for the tie nets of the spares, the session reads the DEF and holds
# every other net as special wiring, so that no wire of the base moves. The
# router checks no corner spacing against special wiring, so the copied
# wires are checked in another session against the base's wires.
# The whole die is checked, and the base's own markers, which sign-off's
# routing check does not count, are passed over: only a marker that names a
# changed net or a used spare counts. Its box becomes a keep-out on its layer
# for the changed nets in the next round, in at most four rounds.
set placed_def $build_dir/5_metal.placed.def
set routed_def $build_dir/5_metal.routed.def
set nets_file $build_dir/5_metal.nets.txt
set keepout_file $build_dir/5_metal.keepouts.txt
set route_report $build_dir/reports/5_metal.route.drc.rpt
set check_report $build_dir/reports/5_metal.check.drc.rpt
set handle [open $nets_file w]
puts $handle [join $rerouted "\n"]
close $handle
close [open $keepout_file w]
set ours [concat $rerouted $used]
for {set round 1} {1} {incr round} {
  file delete $routed_def $route_report $check_report
  write_def $placed_def
  set route_log $build_dir/5_metal.route_$round.log
  if {[catch {exec env METAL_DEF=$placed_def METAL_ROUTED_DEF=$routed_def METAL_NETS=$nets_file \
        METAL_KEEPOUTS=$keepout_file METAL_DRC_REPORT=$route_report METAL_LAYERS=$metal_layers \
        openroad -no_init -exit -threads $thread_count flow/lib/metal_route.tcl > $route_log 2>@1} message]} {
    puts [exec tail -20 $route_log]
    error "routing the changed nets failed in round $round: $message"
  }
  puts [exec grep -E {DRT-0199|held as special|keep-outs} $route_log]
  set copied $build_dir/5_metal.copied.def
  copy_def_routes $routed_def $rerouted $copied
  check_def_session $copied $check_report $build_dir/5_metal.check_$round.log
  file delete $copied
  file copy -force $check_report $build_dir/reports/5_metal.check_$round.drc.rpt

  set text [exec cat $check_report]
  set markers [regexp -all -inline -line {^\s*violation type:} $text]
  set entries [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text]
  if {[llength $entries] / 8 != [llength $markers]} {
    error "read [expr {[llength $entries] / 8}] of [llength $markers] markers in $check_report"
  }
  set found {}
  foreach {match type sources x0 y0 x1 y1 layer} $entries {
    set named 0
    foreach source $sources {
      if {[regexp {^(?:net|inst):(.*)$} $source -> name] && $name in $ours} {
        set named 1
      }
    }
    if {$named} {
      lappend found [list $type $sources $layer $x0 $y0 $x1 $y1]
    }
  }
  puts "round $round: markers [llength $markers], of the change [llength $found]"
  foreach marker $found {
    puts "  $marker"
  }
  if {![llength $found]} break
  if {$round == 4} {
    error "the changed nets still break [llength $found] design rules after $round rounds"
  }

  # keep-outs of the next round, a wire pitch around each marker
  set handle [open $keepout_file a]
  foreach marker $found {
    lassign $marker type sources layer x0 y0 x1 y1
    puts $handle [list $layer [expr {$x0 - 0.1}] [expr {$y0 - 0.1}] [expr {$x1 + 0.1}] [expr {$y1 + 0.1}]]
  }
  close $handle
  foreach name $rerouted {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "changed nets routed [llength $rerouted] in $round rounds"

# nothing but metal changed
set moved 0
set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    incr added
    continue
  }
  lassign [dict get $places $name] x y orient master
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
set removed [expr {[dict size $places] - ([llength [$block getInsts]] - $added)}]
if {$added || $removed || $moved || $resized} {
  error "the change added $added, removed $removed, moved $moved and resized $resized cells"
}
set rewired {}
dict for {name print} [net_wire_prints] {
  if {$name in $rerouted} continue
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $print} {
    lappend rewired $name
  }
}
if {[llength $rewired]} {
  error "[llength $rewired] nets outside the patch have new wires, such as [lindex $rewired 0]"
}

check_antennas -report_file $build_dir/reports/5_metal.antenna.txt
if {[check_routes $route_report]} {
  write_db $build_dir/5_metal.failed.odb
  error "the routed change is not clean"
}
save_stage 5_metal

# figures of the change
set handle [open $build_dir/reports/5_metal.eco.txt w]
puts $handle "cells_added $added"
puts $handle "cells_removed $removed"
puts $handle "cells_moved $moved"
puts $handle "cells_resized $resized"
puts $handle "spares_used [llength $used]"
puts $handle "nets_rerouted [llength $rerouted]"
foreach name $used {
  puts $handle "used $name"
}
set path_shape [odb::dbWirePathShape]
foreach name $rerouted {
  set length 0
  set vias 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  $paths begin [[find_net $name] getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        incr vias
      } else {
        incr length [expr {max([$shape getDX], [$shape getDY])}]
      }
    }
  }
  puts $handle [format "net %s wire_um %.3f vias %d" $name [ord::dbu_to_microns $length] $vias]
}
close $handle

# timing on the new routes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_metal.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_metal.spef
}
report_corners 5_metal
puts "violating endpoints: setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
report_stage 5_metal
set handle [open $build_dir/reports/5_metal.paths.txt w]
close $handle
foreach name $used {
  foreach delay {max min} {
    report_checks -through [get_pins $name/Y] -path_delay $delay -format full_clock_expanded -digits 1 \
      -fields {capacitance slew fanout} >> $build_dir/reports/5_metal.paths.txt
  }
}
foreach delay {max min} {
  report_checks -to [get_ports cfg_in_ready] -path_delay $delay -format full_clock_expanded -digits 1 \
    >> $build_dir/reports/5_metal.paths.txt
}
