# functional patch of release 1.6.1 on the final database of release 1.6
# Nets destroyed while the incremental global router follows the edits
# stopped it with a segmentation fault in updateDirtyRoutes once the sweep
# removed 1,669 cells (run reset-trial-1). The nets that the sweep empties
# are therefore destroyed only after that router has finished, and they are
# not counted as routed again.
set empty_nets {}
rename odb::dbNet_destroy destroy_net_now
proc odb::dbNet_destroy {net} {
  lappend ::empty_nets [$net getName]
}

rename global_route global_route_now
proc global_route {args} {
  uplevel 1 [list global_route_now {*}$args]
  if {"-end_incremental" ni $args} {
    return
  }
  rename odb::dbNet_destroy {}
  rename destroy_net_now odb::dbNet_destroy
  set block [ord::get_db_block]
  set destroyed 0
  foreach name [lsort -unique $::empty_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getITermCount] || [$net getBTermCount]} continue
    odb::dbNet_destroy $net
    dict unset ::changed $name
    incr destroyed
  }
  puts "empty nets destroyed after global routing $destroyed, nets routed again [dict size $::changed]"
  release_scan_nets
  release_listed_nets
}

# scan enable nets beside the new cells routed again
# In runs reset-trial-2 and reset-trial-4 the detailed router stopped in its
# third iteration with DRT-1231 on the scan enable pins of flops beside new
# cells, each time on a net that kept its old wire, and a pin whose net had
# lost its wire in the restart was reached. The scan enable nets of the
# flops within 2 um of a new cell therefore lose their wires before the
# router starts, and keep their guides (run reset-trial-5). Runs top-reset-2
# and top-reset-3 also routed the scan inputs of those flops again (1,954 and
# 2,025 nets), for a stop on a scan input that turned out to lie 4 um from
# any new cell (see the listed pins below); with the repair's buffers as well
# (run top-reset-8, 6,200 nets) the router then took 26 iterations to reach
# 3 violations and was still at 2 after 43, so the scan inputs keep their
# wires again.
proc release_scan_nets {} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 2.0]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![string match "address_reset_*" [$inst getName]]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set released {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set box [$inst getBBox]
    set near 0
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        set near 1
        break
      }
    }
    if {!$near} continue
    foreach pin {SE} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || [$net getNonDefaultRule] ne "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      restore_net_guides $net [dict get $::guides [$net getName]]
      dict set ::changed [$net getName] 1
      dict set released $pin [expr {[dict exists $released $pin] ? [dict get $released $pin] + 1 : 1}]
    }
  }
  puts "scan nets beside new cells routed again: $released, nets routed again [dict size $::changed]"
}

# nets routed again after a stop of the detailed router
# The router stops with DRT-1231 when a net that keeps its old wire touches a
# pin away from each of the pin's access points, and the edge of a routing
# window falls between the two. In the same process a second route then held
# about 1,250 violations that no rip-up cleared (run top-reset-3), so a stop
# ends the process with status 3 instead. make adds the pin named in the log
# to the file in RELEASED_NETS, and runs the stage again from the start in a
# new process, which destroys the wires of the listed pins' nets before the
# router starts.
proc release_listed_nets {} {
  if {![info exists ::env(RELEASED_NETS)] || ![file exists $::env(RELEASED_NETS)]} {
    return
  }
  set block [ord::get_db_block]
  set handle [open $::env(RELEASED_NETS)]
  set pins [split [string trim [read $handle]] "\n"]
  close $handle
  set released 0
  foreach pin $pins {
    if {$pin eq ""} continue
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      error "the listed pin $pin is not in the database"
    }
    set iterm [$inst findITerm [file tail $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "the listed pin $pin has no net"
    }
    set net [$iterm getNet]
    set name [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      restore_net_guides $net [dict get $::guides $name]
      incr released
    }
    dict set ::changed $name 1
    puts "listed pin $pin: net $name routed again"
  }
  puts "listed nets routed again $released, nets routed again [dict size $::changed]"
}

proc stop_for_pin {message} {
  if {[string match "DRT-1231*" $message]} {
    puts "detailed routing stopped on a pin without access point; the stage runs again in a new process"
    exit 3
  }
}

# new cells one site clear of their neighbours
# In run reset-trial-2 the router stopped twice with DRT-1231 on the scan
# enable pin of a flop that a new cell abutted, and each restart began its
# iterations again. The new cells are legalized with padding on each side,
# which at one site alone did not prevent it (run reset-trial-4), and which
# is two sites since run top-reset-2 stopped on the scan input pin of a
# rotator flop beside a new cell.
#
# buffers on the patched nets
# The repaired rotator reads each bit of its phase at every output bit: the
# patch joins 495 new loads to the 16 equal nets of middle_phase[0], where
# release 1.6's 86 loads hung on a tree of buffers of fanout 10, and so on
# for the other phase bit and the buffered reset. Joined to the nearest
# driver, one buffer took 264 of them, and run top-reset-4 read -822.1 ps
# at SS with slews of 1.4 ns. Once the new cells are legalized, the
# electrical repair of the route stage (repair_design, same margins and
# wire length) therefore runs on the nets that touch a new cell, with every
# other net held as dont_touch, and its buffers are legalized in turn and
# counted as added cells, in the region where the repair put them (DPL-0036
# in run top-reset-7 without). The base's cells cannot be held the same way,
# since a buffer then cannot take a base cell's pin among its loads
# (RSZ-3006 in run top-reset-6), so a base cell that the repair sizes takes
# its old master back.
rename detailed_placement detailed_placement_now
proc detailed_placement {args} {
  set new_cells [get_cells address_reset_*]
  set_placement_padding -instances $new_cells -left 2 -right 2
  uplevel 1 [list detailed_placement_now {*}$args]
  set repaired [repair_patched_nets]
  if {[llength $repaired]} {
    join_regions
    set_placement_padding -instances [get_cells [lmap inst $repaired {$inst getName}]] -left 2 -right 2
    uplevel 1 [list detailed_placement_now {*}$args]
    set_placement_padding -instances [get_cells [lmap inst $repaired {$inst getName}]] -left 0 -right 0
  }
  set_placement_padding -instances $new_cells -left 0 -right 0
}

proc repair_patched_nets {} {
  global max_wire_length repair_slew_margin repair_cap_margin dont_use_cells clock_flavors
  set block [ord::get_db_block]
  set existing {}
  set marks {}
  set open_nets {}
  foreach inst [$block getInsts] {
    dict set existing $inst [[$inst getMaster] getName]
    if {![string match address_reset_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set open_nets $net 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[dict exists $open_nets $net] || [$net isSpecial] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend marks $net
  }
  set_dont_use $dont_use_cells
  set_dont_use [lmap flavor $clock_flavors {format "*_ASAP7_75t_%s" $flavor}]
  estimate_parasitics -global_routing
  repair_design -max_wire_length $max_wire_length -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  foreach object $marks {
    $object setDoNotTouch 0
  }
  set repaired {}
  set restored 0
  foreach inst [$block getInsts] {
    if {[dict exists $existing $inst]} {
      set old [dict get $existing $inst]
      if {[[$inst getMaster] getName] ne $old && ![string match address_reset_* [$inst getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $old]
        incr restored
      }
      continue
    }
    lappend repaired $inst
    lappend ::added $inst
    dict set ::new_insts [$inst getName] 1
  }
  puts "patched nets open to repair [dict size $open_nets], buffers added by repair_design [llength $repaired],\
    cells of the base sized by it and given their old masters back $restored"
  return $repaired
}

# joins off nets that must not change
# The equal nets that the patch offers for a join include the spine's
# repeater chains, whose nets are dont_touch (run reset-trial-3 stopped
# with ODB-0373 on spine_ctl_phase_0_head_net). A join takes only nets that
# may gain a load.
package require json
rename json::json2dict json::json2dict_now
proc json::json2dict {text} {
  set patch [json::json2dict_now $text]
  set cells {}
  foreach cell [dict get $patch cells] {
    dict for {pin source} [dict get $cell pins] {
      dict set cell pins $pin [free_candidates $source]
    }
    lappend cells $cell
  }
  dict set patch cells $cells
  set registers {}
  foreach register [dict get $patch changed_registers] {
    dict set register source [free_candidates [dict get $register source]]
    lappend registers $register
  }
  dict set patch changed_registers $registers
  return $patch
}

proc free_candidates {source} {
  if {![dict exists $source candidates]} {
    return $source
  }
  set block [ord::get_db_block]
  set kept {}
  foreach candidate [dict get $source candidates] {
    set name [string map [list "\[" "\\\[" "\]" "\\\]"] [dict get $candidate instance]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance [dict get $candidate instance]"
    }
    set net [[$inst findITerm [dict get $candidate pin]] getNet]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      lappend kept $candidate
    }
  }
  if {![llength $kept]} {
    error "every net offered for a join near [dict get $source near] is dont_touch"
  }
  dict set source candidates $kept
  return $source
}

# remaining violations routed again
# Run reset-trial-5 ended its detailed routing with four violations on M2
# (end of line and its keep-out) that its last iterations left as they
# were. The signal nets named by each remaining violation then lose their
# wires and the router runs again, at most three more times.
rename detailed_route detailed_route_now
proc detailed_route {args} {
  set report [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]
  set block [ord::get_db_block]
  for {set pass 1} {1} {incr pass} {
    if {[catch {uplevel 1 [list detailed_route_now {*}$args]} message options]} {
      stop_for_pin $message
      return -options $options $message
    }
    set names {}
    if {[file exists $report]} {
      foreach {line sources} [regexp -all -inline -line {^\s*srcs: (.*)$} [exec cat $report]] {
        foreach source $sources {
          if {[regexp {^net:(.*)$} $source -> name]} {
            dict set names $name 1
          }
        }
      }
    }
    if {![dict size $names] || $pass == 4} {
      return
    }
    set released 0
    foreach name [dict keys $names] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL" || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr released
    }
    if {!$released} {
      return
    }
    puts "pass $pass: wires of $released nets of the remaining violations destroyed"
  }
}

source flow/xbar_top/functional_eco.tcl
