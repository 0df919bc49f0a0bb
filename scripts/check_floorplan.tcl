source flow/lib/common.tcl

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set misses 0

proc pass {name detail} {
  puts "CHECK PASS $::block $name: $detail"
}

proc miss {name reason} {
  puts "CHECK FAIL $::block $name: $reason"
  incr ::misses
}

proc judge {name ok detail reason} {
  if {$ok} {
    pass $name $detail
  } else {
    miss $name $reason
  }
}

# targets of the specification
# A speed grade's level is held to the targets of the level it is built from.
set level [expr {[string match xbar_tile* $block] ? "xbar_tile" : "xbar_top"}]
set target_layer [dict get {xbar_tile M6 xbar_top M7} $level]
set target_utilization 0.52
set utilization_tolerance 0.03
set target_chains 4
set target_chain_limit 1200
set target_channel 12.0
set target_aspect {8.0 10.0}
set tile_count 8
set target_band {2.5 4.0}
set target_spine {9.0 12.0}
set target_top_utilization {0.55 0.60}
set target_top_placed 0.70

read_kit
if {$level eq "xbar_top"} {
  read_lef $tile_lef
  read_liberty $tile_liberty
}
read_db $build_dir/3_place.odb

# A case under tests/cases may change the settings or the database here.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set block_db [ord::get_db_block]
set die [$block_db getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set tolerance 0.001

proc layer_number {name} {
  return [string range $name 1 end]
}

proc pin_box {name} {
  set bterm [$::block_db findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [[$box getTechLayer] getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  return {}
}

proc pin_edge {box} {
  lassign $box layer x0 y0 x1 y1
  if {abs($y1 - $::height) < $::tolerance} { return north }
  if {abs($y0) < $::tolerance} { return south }
  if {abs($x1 - $::width) < $::tolerance} { return east }
  if {abs($x0) < $::tolerance} { return west }
  return inside
}

# Each port in names must lie on edge, on one of layers, and between low and
# high along the edge; a list of failures is returned.
proc check_pins {names edge layers low high} {
  set wrong {}
  foreach name $names {
    set box [pin_box $name]
    if {![llength $box]} {
      lappend wrong "$name unplaced"
      continue
    }
    lassign $box layer x0 y0 x1 y1
    set along [expr {$edge in {north south} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
    if {[pin_edge $box] ne $edge || $layer ni $layers || $along < $low || $along > $high} {
      lappend wrong [format "%s on %s %s at %.3f" $name [pin_edge $box] $layer $along]
    }
  }
  return $wrong
}

proc bus {name count} {
  set names {}
  for {set i 0} {$i < $count} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc report_pins {name wrong count} {
  judge $name [expr {![llength $wrong]}] "$count pins" \
    "[llength $wrong] of $count pins misplaced, first [lindex $wrong 0]"
}

# routing layers
set top_setting [lindex [split $signal_layers -] 1]
judge routing_layers [expr {[layer_number $top_setting] <= [layer_number $target_layer]}] \
  "signals on $signal_layers" "signal layers $signal_layers reach above $target_layer"
set high {}
foreach bterm [$block_db getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[layer_number [[$box getTechLayer] getName]] > [layer_number $target_layer]} {
        lappend high [$bterm getName]
      }
    }
  }
}
judge pin_layers [expr {![llength $high]}] "no signal pin above $target_layer" \
  "[llength $high] signal pins above $target_layer, first [lindex $high 0]"

# scan chains
judge scan_settings [expr {$scan_chains == $target_chains && $scan_chain_limit <= $target_chain_limit}] \
  "$scan_chains chains of at most $scan_chain_limit" \
  "settings give $scan_chains chains of at most $scan_chain_limit, the target is $target_chains of $target_chain_limit"
set lengths [scan_chain_lengths {scan_in[%d]} $target_chains]
set flops [llength [scan_flops]]
set plain 0
foreach inst [$block_db getInsts] {
  if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
  set kept 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set kept 1
    }
  }
  if {!$kept} {
    incr plain
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set stitched [tcl::mathop::+ {*}$lengths]
judge scan_chains [expr {$longest <= $target_chain_limit && $stitched == $flops && $flops > 0 && $plain == 0}] \
  "chains $lengths hold all $flops scan flops" \
  "chains $lengths, longest $longest (limit $target_chain_limit), $stitched of $flops scan flops stitched, $plain flops without scan"

# supply
set open {}
foreach inst [$block_db getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {[[$iterm getMTerm] getSigType] eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
judge supply_pins [expr {![llength $open]}] "every supply pin on VDD or VSS" \
  "[llength $open] supply pins unconnected, first [lindex $open 0]"
foreach net {VDD VSS} {
  set grid_log ""
  set failed [catch {tee -variable grid_log -quiet [list check_power_grid -net $net]} message]
  judge grid_$net [expr {!$failed && [string match "*are connected*" $grid_log]}] "connected" \
    "check_power_grid: [expr {$failed ? $message : [string trim $grid_log]}]"
}

# placement
set failed [catch {tee -variable placement_log -quiet {check_placement -verbose}} message]
judge placement [expr {!$failed}] "legal" "check_placement: $message"

# constraints
if {[catch {read_constraints $mode [expr {[info exists sdc_file] ? $sdc_file : ""}]} message]} {
  miss constraints_$mode $message
} else {
  pass constraints_$mode "every name matches"
}
# OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
# so in shift mode the registers behind clock gates and the scan inputs that
# they drive are unclocked. Those endpoints alone are set aside here.
set gated {}
foreach inst [$block_db getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    dict set gated [$iterm getInst] 1
  }
}

# The walk goes back through buffers and inverters to the register or port
# that launches into the endpoint, and returns gated, asynchronous or other.
proc launch_kind {endpoint} {
  set pin [get_pins -quiet $endpoint]
  if {$pin ne ""} {
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $::gated [$iterm getInst]]} {
      return gated
    }
    set net [$iterm getNet]
  } else {
    set net [[sta::sta_to_db_port [get_ports $endpoint]] getNet]
  }
  for {set hop 0} {$hop < 32 && $net ne "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [$bterm getName] in $::asynchronous_inputs} {
        return asynchronous
      }
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq ""} {
      return other
    }
    if {[dict exists $::gated $source]} {
      return gated
    }
    set inputs {}
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return other
    }
    set net [lindex $inputs 0]
  }
  return other
}

# Clock ports of either mode and inputs that the settings name as
# asynchronous, which set_max_delay bounds, have no input delay. The timer
# lists the endpoints of the asynchronous inputs as unconstrained all the same.
if {![info exists asynchronous_inputs]} {
  set asynchronous_inputs {}
}
set free_inputs [concat clk scan_clk $asynchronous_inputs]
tee -variable setup_log -quiet {check_setup -verbose}
set findings {}
set set_aside 0
set listing ""
foreach line [split $setup_log \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^\s+(\S+)$} $line -> name] && $listing ne ""} {
    if {$listing eq "unconstrained"} {
      set kind [launch_kind $name]
      if {$kind eq "asynchronous" || ($kind eq "gated" && $mode eq "shift")} {
        incr set_aside
        continue
      }
    }
    if {$listing eq "input_delay" && $name in $free_inputs} {
      continue
    }
    lappend findings "$listing $name"
    continue
  }
  set listing ""
  if {[string match "*unconstrained endpoint*" $line]} {
    set listing unconstrained
  } elseif {[string match "*input port* missing set_input_delay*" $line]} {
    set listing input_delay
  } else {
    lappend findings $line
  }
}
judge check_setup_$mode [expr {![llength $findings]}] \
  [expr {$set_aside ? "clean, $set_aside endpoints of asynchronous inputs or behind clock gates held open set aside" : "clean"}] \
  "[llength $findings] findings, first: [lindex $findings 0]"

if {$level eq "xbar_tile"} {
  # outline and utilization
  judge square [expr {abs($width - $height) < $tolerance}] "$width um" "outline $width x $height um"
  judge utilization_setting [expr {abs($utilization - $target_utilization) < 0.005}] \
    "$utilization" "utilization set to $utilization, the target is $target_utilization"
  set area 0.0
  foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set core [$block_db getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set fill [expr {$area / $core_area}]
  judge utilization [expr {abs($fill - $target_utilization) <= $utilization_tolerance}] \
    [format "%.1f%%" [expr {100 * $fill}]] \
    [format "placed utilization %.1f%%, the target is %.0f%% within %.0f points" \
      [expr {100 * $fill}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

  # pins
  set column [expr {$width / 32}]
  set rx {}
  set bank {}
  for {set port 0} {$port < 32} {incr port} {
    set low [expr {$port * $column}]
    set high [expr {($port + 1) * $column}]
    lappend rx {*}[check_pins [lrange [bus rx_data 256] [expr {$port * 8}] [expr {$port * 8 + 7}]] north M5 $low $high]
    lappend bank {*}[check_pins [lrange [bus bank_data 256] [expr {$port * 8}] [expr {$port * 8 + 7}]] south M5 $low $high]
  }
  report_pins rx_data_pins $rx 256
  report_pins bank_data_pins $bank 256
  set control [concat [bus ctl_write 32] [bus ctl_read 32] [bus ctl_phase 5] clk rst scan_enable \
    [bus scan_in 4] [bus scan_out 4]]
  report_pins control_pins [check_pins $control south M5 [expr {$width / 4}] [expr {3 * $width / 4}]] [llength $control]
  set supply {}
  foreach name {VDD VSS} {
    set bterm [$block_db findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend supply "$name missing"
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          lappend supply "$name on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  judge supply_pin_layer [expr {![llength $supply]}] "VDD and VSS on M6" [lindex $supply 0]
} else {
  # outline
  set aspect [expr {$width / $height}]
  judge aspect [expr {$aspect >= [lindex $target_aspect 0] && $aspect <= [lindex $target_aspect 1]}] \
    [format "%.2f" $aspect] [format "outline %.1f x %.1f um, aspect %.2f" $width $height $aspect]

  # tiles
  set tiles {}
  foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] isBlock]} {
      regexp {(\d+)$} [$inst getName] -> lane
      lappend tiles [list $lane $inst]
    }
  }
  set tiles [lsort -integer -index 0 $tiles]
  judge tile_count [expr {[llength $tiles] == $tile_count}] "$tile_count tiles" "[llength $tiles] tiles"
  set wrong {}
  set channels {}
  set previous ""
  foreach entry $tiles {
    lassign $entry lane inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend wrong "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ne "R0"} {
      lappend wrong "[$inst getName] in [$inst getOrient]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend wrong "[$inst getName] outside the die"
    }
    if {$previous ne ""} {
      set gap [ord::dbu_to_microns [expr {[$box xMin] - [$previous xMax]}]]
      lappend channels $gap
      if {[$box yMin] != [$previous yMin]} {
        lappend wrong "[$inst getName] off the row"
      }
      if {$gap <= 0} {
        lappend wrong "[$inst getName] overlaps or lies west of its neighbour"
      }
    }
    set previous $box
  }
  judge tile_placement [expr {![llength $wrong]}] "one row, west to east, R0, fixed" [join $wrong ", "]
  set widest [expr {[llength $channels] ? [tcl::mathfunc::max {*}$channels] : 0}]
  judge channels [expr {[llength $channels] && $widest <= $target_channel && $channel <= $target_channel}] \
    "widest $widest um" "channels $channels um with $channel um set, the limit is $target_channel um"

  # no rows in the channels
  set crowded {}
  for {set i 1} {$i < [llength $tiles]} {incr i} {
    set west [[lindex $tiles [expr {$i - 1}] 1] getBBox]
    set east [[lindex $tiles $i 1] getBBox]
    foreach row [$block_db getRows] {
      set box [$row getBBox]
      if {[$box xMax] > [$west xMax] && [$box xMin] < [$east xMin] && [$box yMax] > [$west yMin] && [$box yMin] < [$west yMax]} {
        lappend crowded [$row getName]
      }
    }
  }
  judge channel_rows [expr {![llength $crowded]}] "no rows between tiles" \
    "[llength $crowded] rows in channels, first [lindex $crowded 0]"

  # pins
  set rx {}
  set bank {}
  foreach entry $tiles {
    lassign $entry lane inst
    set box [$inst getBBox]
    set low [ord::dbu_to_microns [$box xMin]]
    set high [ord::dbu_to_microns [$box xMax]]
    set names [lrange [bus rx_data 2048] [expr {$lane * 256}] [expr {$lane * 256 + 255}]]
    lappend rx {*}[check_pins $names north M5 $low $high]
    set names [lrange [bus bank_data 2048] [expr {$lane * 256}] [expr {$lane * 256 + 255}]]
    lappend bank {*}[check_pins $names south M5 $low $high]
  }
  report_pins rx_data_pins $rx 2048
  report_pins bank_data_pins $bank 2048
  set region [ord::dbu_to_microns [[[lindex $tiles end 1] getBBox] xMax]]
  set north [concat [bus rx_valid 32] [bus rx_sop 32] [bus rx_addr 448]]
  report_pins port_control_pins [check_pins $north north M5 $region $width] [llength $north]
  set south [concat [bus bank_we 32] [bus bank_addr 448]]
  report_pins bank_address_pins [check_pins $south south M5 $region $width] [llength $south]
  set east [concat cfg_in_valid cfg_in_ready [bus cfg_in_data 32] cfg_out_valid cfg_out_ready [bus cfg_out_data 32] \
    [bus done_valid 32] [bus done_bank 160] [bus done_error 32] scan_clk scan_mode scan_enable \
    [bus scan_in 36] [bus scan_out 36] rst_n]
  report_pins east_pins [check_pins $east east {M4 M6} 0 $height] [llength $east]
  set first [ord::dbu_to_microns [[[lindex $tiles 0 1] getBBox] xMax]]
  report_pins clock_pin [check_pins clk south {M5} 0 $first] 1

  # band, spine and top region
  set tile_box [[lindex $tiles 0 1] getBBox]
  set spine_height [ord::dbu_to_microns [$tile_box yMin]]
  set band_height [expr {$height - [ord::dbu_to_microns [$tile_box yMax]]}]
  judge band_and_spine [expr {$band_height >= [lindex $target_band 0] && $band_height <= [lindex $target_band 1]
      && $spine_height >= [lindex $target_spine 0] && $spine_height <= [lindex $target_spine 1]}] \
    [format "band %.2f um, spine %.2f um" $band_height $spine_height] \
    [format "band %.2f um and spine %.2f um, the targets are about 3 and about 10 um" $band_height $spine_height]
  judge top_region_setting [expr {$top_utilization >= [lindex $target_top_utilization 0]
      && $top_utilization <= [lindex $target_top_utilization 1]}] "$top_utilization" \
    "the top region is sized at $top_utilization, the target is [join $target_top_utilization { to }]"

  # regions
  # The three regions must be exclusive and together cover the top region
  # from the last channel to the east edge, and every member must lie in its
  # own boxes.
  set core [$block_db getCoreArea]
  set region_x [expr {[$tile_box xMin] + $tile_count * ([$tile_box getDX] + [ord::microns_to_dbu $channel])}]
  set wrong {}
  set covered 0
  foreach name {top_region east_region spine_region} {
    set region [$block_db findRegion $name]
    if {$region eq "NULL"} {
      lappend wrong "$name missing"
      continue
    }
    if {[$region getRegionType] ne "EXCLUSIVE" || ![llength [$region getGroups]]} {
      lappend wrong "$name is [$region getRegionType] with [llength [$region getGroups]] groups"
    }
    set boxes [$region getBoundaries]
    foreach box $boxes {
      set covered [expr {$covered + [$box getDX] * [$box getDY]}]
      if {[$box xMin] < $region_x || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend wrong "$name reaches outside the top region"
      }
    }
    foreach inst [$region getRegionInsts] {
      set inside 0
      set cell [$inst getBBox]
      foreach box $boxes {
        if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        lappend wrong "[$inst getName] outside $name"
      }
    }
  }
  set room [expr {([$core xMax] - $region_x) * double([$core dy])}]
  if {$covered != $room} {
    lappend wrong [format "the regions cover %.1f of %.1f um2" [expr {$covered / 1e6}] [expr {$room / 1e6}]]
  }
  judge regions [expr {![llength $wrong]}] "three exclusive regions cover the top region and hold their cells" \
    "[llength $wrong] faults, first [lindex $wrong 0]"
  set used 0
  foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    set x0 [expr {max([$cell xMin], $region_x)}]
    if {[$cell xMax] > $x0} {
      set used [expr {$used + ([$cell xMax] - $x0) * double([$cell getDY])}]
    }
  }
  set fill [expr {$used / $room}]
  judge top_region_utilization [expr {$fill <= $target_top_placed}] [format "%.1f%%" [expr {100 * $fill}]] \
    [format "placed utilization of the top region %.1f%%, the limit is %.0f%%" [expr {100 * $fill}] [expr {100 * $target_top_placed}]]

  # spine repeaters
  # Every tile's control-bus and scan pins must meet a fixed spine repeater
  # under the same tile, on a net kept from repair.
  set wrong {}
  set count 0
  foreach entry $tiles {
    lassign $entry lane inst
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![regexp {^(ctl_(write|read|phase)|scan_(in|out))\[\d+\]$} [[$iterm getMTerm] getName]]} continue
      incr count
      set net [$iterm getNet]
      set found 0
      foreach other [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
        set repeater [$other getInst]
        if {$repeater eq $inst || ![string match spine_* [$repeater getName]]} continue
        lassign [$repeater getLocation] x y
        if {[$repeater isFixed] && [$repeater isDoNotTouch] && [$net isDoNotTouch]
            && $x >= [$box xMin] && $x < [$box xMax] && $y < [$box yMin]} {
          set found 1
        }
      }
      if {!$found} {
        lappend wrong "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  judge spine_repeaters [expr {![llength $wrong] && $count == $tile_count * (69 + 2 * $scan_chains)}] \
    "$count tile pins on fixed repeaters under their tiles" \
    "[llength $wrong] of $count tile pins without a fixed repeater under their tile, first [lindex $wrong 0]"

  # reset distribution
  # Each tile's rst must come, through buffers and inverters only, from a
  # register of its own, and the top keeps one more, nine in all.
  set sources {}
  set wrong {}
  foreach entry $tiles {
    lassign $entry lane inst
    set net [[$inst findITerm rst] getNet]
    set source ""
    for {set hop 0} {$hop < 32 && $net ne "NULL" && $source eq ""} {incr hop} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      if {[regexp {^(DFF|SDF)} [[$cell getMaster] getName]]} {
        set source [$cell getName]
      } elseif {[regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
        set net [[$cell findITerm A] getNet]
      } else {
        break
      }
    }
    if {$source eq "" || $source in $sources} {
      lappend wrong "[$inst getName]/rst from [expr {$source eq "" ? "no register" : $source}]"
    }
    lappend sources $source
  }
  set registers 0
  foreach inst [$block_db getInsts] {
    if {[regexp {^(top_reset|g_tile_reset\\?\[\d+\\?\]\.distribution)\$} [$inst getName]]} {
      incr registers
    }
  }
  judge reset_registers [expr {![llength $wrong] && $registers == $tile_count + 1}] \
    "$registers distribution registers, one for each tile" \
    "$registers distribution registers, [llength $wrong] tiles without their own, first [lindex $wrong 0]"
}

if {$misses} {
  puts "CHECK $block: $misses misses"
  exit 1
}
puts "CHECK $block: all passed"
