source flow/lib/common.tcl

read_kit
read_lef $tile_lef
read_liberty $tile_liberty
read_verilog $build_dir/1_synth.v
link_design [expr {[info exists module] ? $module : $design}]

# scan flops
set replaced [replace_scan_flops scan_enable $scan_exclude]
puts "scan flops $replaced"

proc instance_area {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# fan-in logic of the given input pins, back to registers, ports and tiles
proc fanin_logic {inputs} {
  set cone [dict create]
  for {set i 0} {$i < [llength $inputs]} {incr i} {
    set net [[lindex $inputs $i] getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[dict exists $cone $inst] || [is_register $inst] || [[$inst getMaster] isBlock]} continue
      dict set cone $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
    }
  }
  return $cone
}

# registers that match the patterns, and the logic that feeds them alone
proc register_logic {patterns} {
  set cells {}
  set own_inputs {}
  set other_inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend other_inputs $iterm
        }
      }
      continue
    }
    set data [$inst findITerm D]
    if {![is_register $inst] || $data eq "NULL"} continue
    if {[matches_any [$inst getName] $patterns]} {
      lappend cells $inst
      lappend own_inputs $data
    } else {
      lappend other_inputs $data
    }
  }
  set shared [fanin_logic $other_inputs]
  foreach inst [dict keys [fanin_logic $own_inputs]] {
    if {![dict exists $shared $inst]} {
      lappend cells $inst
    }
  }
  return $cells
}

# registers and gates that drive the given input pins, back to the first registers
proc driving_cells {inputs} {
  set cells [dict create]
  for {set i 0} {$i < [llength $inputs]} {incr i} {
    set net [[lindex $inputs $i] getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[dict exists $cells $inst] || [[$inst getMaster] isBlock]} continue
      dict set cells $inst 1
      if {[is_register $inst]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
    }
  }
  return [dict keys $cells]
}

# own cell area
set block [ord::get_db_block]
set tiles {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend tiles $inst
    continue
  }
  set cell_area [expr {$cell_area + [instance_area $inst]}]
}
if {[llength $tiles] != $tile_count} {
  error "[llength $tiles] tiles in the netlist, $tile_count expected"
}
proc lane_order {a b} {
  regexp {(\d+)$} [$a getName] -> x
  regexp {(\d+)$} [$b getName] -> y
  return [expr {$x - $y}]
}
set tiles [lsort -command lane_order $tiles]

# configuration and cell done
# Their registers, with the logic that feeds only them, are kept in a strip
# along the east edge, because cfg_in_valid and cfg_out_ready arrive 500 ps
# into the cycle and go straight into that logic.
set east_cells [register_logic $east_registers]
set east_area 0.0
foreach inst $east_cells {
  set east_area [expr {$east_area + [instance_area $inst]}]
}

# outline
# Positions are multiples of 0.432 um (eight sites, nine M5 tracks), so
# that every tile's pins stay on the top's tracks. The top region and its
# east strip are sized from the cell area after scan replacement.
set grid 0.432
set tile_master [[lindex $tiles 0] getMaster]
set side [ord::dbu_to_microns [$tile_master getWidth]]
set height [expr {$spine + $side + $band}]
# The core stops two rows inside the die, as in the tile, where pdngen keeps
# the vias from the outer rails to every M5 strap.
set inset_y [expr {2 * $row_height}]
set row_span [expr {$height - 2 * $inset_y}]
set west $grid
set top_width [expr {ceil($cell_area / $top_utilization / $row_span / $grid) * $grid}]
set east_width [expr {ceil($east_area / $top_utilization / $row_span / $grid) * $grid}]
# A speed grade keeps the outline and pins of the level it is built from.
if {[info exists fixed_top_width]} {
  set top_width $fixed_top_width
  set east_width $fixed_east_width
}
set top_x [expr {$west + $tile_count * ($side + $channel)}]
set width [expr {$top_x + $top_width}]
set inset_x [expr {4 * 0.054}]
puts [format "own cells %.1f um2, east strip %.1f um2 in %d cells" $cell_area $east_area [llength $east_cells]]
puts [format "outline %.3f x %.3f um (%.1f um2), tile %.3f, top region %.3f wide with an east strip of %.3f, aspect %.2f" \
  $width $height [expr {$width * $height}] $side $top_width $east_width [expr {$width / $height}]]
puts [format "top region utilization %.1f%%" [expr {100.0 * $cell_area / (($top_width - $inset_x) * $row_span)}]]
initialize_floorplan -site $site_name -die_area "0 0 $width $height" \
  -core_area "$inset_x $inset_y [expr {$width - $inset_x}] [expr {$height - $inset_y}]"
source $platform_dir/openRoad/make_tracks.tcl
suppress_message PPL 70

# tiles
set lane 0
foreach tile $tiles {
  set x [expr {$west + $lane * ($side + $channel)}]
  place_inst -name [$tile getName] -origin "$x $spine" -orientation R0 -status FIRM
  incr lane
}

# lane pins
# Each top lane pin lies straight above or below the tile pin that it feeds.
set m5_pitch 0.048
set pin_size "0.024 0.192"
set lane 0
foreach tile $tiles {
  foreach iterm [$tile getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^(rx_data|bank_data)\[(\d+)\]$} $name -> bus index]} continue
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {$bus eq "rx_data" ? $height : 0}]
    set port "$bus\[[expr {$lane * 256 + $index}]\]"
    place_pin -pin_name $port -layer $lane_pin_layer -location "$x $y" -pin_size $pin_size -force_to_die_boundary
  }
  incr lane
}

# port control and bank addresses
proc port_group {patterns count width} {
  set names {}
  for {set port 0} {$port < $count} {incr port} {
    foreach {bus bits} $patterns {
      for {set bit 0} {$bit < $bits} {incr bit} {
        lappend names "$bus\[[expr {$port * $bits + $bit}]\]"
      }
    }
  }
  return $names
}

proc spread_pins {names layer start length edge fixed pitch offset size} {
  set step [expr {max(1, floor($length / [llength $names] / $pitch)) * $pitch}]
  set first [expr {$start + ($length - $step * ([llength $names] - 1)) / 2}]
  set first [expr {$offset + round(($first - $offset) / $pitch) * $pitch}]
  set i 0
  foreach name $names {
    set along [expr {$first + $i * $step}]
    set location [expr {$edge eq "vertical" ? "$fixed $along" : "$along $fixed"}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr i
  }
}

set north [port_group {rx_valid 1 rx_sop 1 rx_addr 14} 32 16]
spread_pins $north $lane_pin_layer $top_x $top_width horizontal $height $m5_pitch 0.012 $pin_size
set south [port_group {bank_we 1 bank_addr 14} 32 15]
spread_pins $south $lane_pin_layer $top_x $top_width horizontal 0 $m5_pitch 0.012 $pin_size

# clock
# clk enters at the west end of the south edge, under the channel margin.
place_pin -pin_name clk -layer $lane_pin_layer -location "0.204 0" -pin_size $pin_size -force_to_die_boundary

# configuration, cell-done and test
# scan_clk takes the south end, nearest the clock trunk along the spine.
set east {}
foreach pattern {cfg_in_valid cfg_in_ready cfg_in_data* cfg_out_valid cfg_out_ready cfg_out_data*
    done_valid* done_bank* done_error* scan_mode scan_enable scan_in* scan_out* rst_n scan_clk} {
  lappend east {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}
spread_pins [lreverse $east] $east_pin_layer 1.0 [expr {$height - 2.0}] vertical $width 0.048 0.012 \
  [lreverse $pin_size]

# taps
# The halo cuts the rows in the channels, west of tile 0 and between tile 7
# and the top region, so no cell is placed there. Placement blockages would
# do the same, but the global placer counts them into every region's area.
# The halo also keeps the rows one row clear of the tiles' north and south
# edges, because a row that ends on a tile's edge has its VSS rail 9 nm
# inside the tile, over the tile's M2 obstruction.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $channel -halo_width_y $row_height

# supply grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid top -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid top -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_band_offset -starts_with POWER -number_of_straps 1
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
  -pitch $m8_strap_pitch -offset $m8_strap_offset
add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
  -pitch $m9_strap_pitch -offset $m9_strap_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tile supply pins
# Every tile's M6 pins meet the M7 straps that cross them.
define_pdn_grid -name tiles -macro -cells [$tile_master getName] -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen
source flow/xbar_top/bumps.tcl
source flow/xbar_top/pin_clearance.tcl

# spine repeaters
# Each bit of ctl_write, ctl_read and ctl_phase leaves the top region through
# a head repeater at the spine's east end, under the channel between tile 7
# and the region, and runs west along the spine through one repeater under
# every tile, from tile 7 to tile 0. A tile repeater drives its own tile's pin
# and the next repeater about 82 um further west. The tiles' scan chains run
# between the east edge and their tiles through the same heads and tile
# repeaters. The tile repeaters and the spine nets are fixed and kept from
# repair, and the nets are meant for M6. The heads are fixed but may be
# resized: repair rejects a net whose load is kept from it (RSZ-3006), and a
# head isolates the spine from the driver's local loads.
set occupied [dict create]
proc free_site {row x sites} {
  global occupied
  lassign [$row getOrigin] x0 y
  if {![dict exists $occupied $y]} {
    set spans {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {[$box yMin] <= $y && [$box yMax] > $y} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
    dict set occupied $y $spans
  }
  set site [[$row getSite] getWidth]
  set width [expr {$sites * $site}]
  set x [expr {$x0 + round(double($x - $x0) / $site) * $site}]
  while {1} {
    set clash 0
    foreach span [dict get $occupied $y] {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        set clash 1
        break
      }
    }
    if {!$clash} break
    incr x $site
    if {$x + $width > [[$row getBBox] xMax]} {
      error "no free site in [$row getName] for a repeater"
    }
  }
  dict lappend occupied $y [list $x [expr {$x + $width}]]
  return [list $x $y]
}

proc spine_rows {count} {
  global spine west
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] x y
    if {$y < [ord::microns_to_dbu $spine] && [[$row getBBox] xMin] < [ord::microns_to_dbu $west]} {
      lappend rows [list $y $row]
    }
  }
  return [lrange [lmap entry [lsort -integer -decreasing -index 0 $rows] {lindex $entry 1}] 0 [expr {$count - 1}]]
}

# The next slot of a cluster takes a fixed repeater of the given name, which
# drives a new net of that name with _net appended. OpenSTA reads a SPEF node
# name:N as a pin of a cell of the same name, so a net that shares its
# driver's name loses its parasitics.
proc place_repeater {cluster name} {
  global clusters repeater_master
  dict with clusters $cluster {
    set row [lindex $rows [expr {$next / $per_row}]]
    set site [[$row getSite] getWidth]
    set sites [expr {[$repeater_master getWidth] / $site}]
    set location [free_site $row [expr {$x + ($next % $per_row) * ($sites + $spacing) * $site}] [expr {$sites + $spacing}]]
    incr next
  }
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $repeater_master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation {*}$location
  $inst setPlacementStatus FIRM
  [$inst findITerm Y] connect [odb::dbNet_create $block ${name}_net]
  return $inst
}

# A net gets one repeater at each stop, in order from its driver. A stop
# names its cluster and the load pin, if any, that moves to its repeater.
proc build_chain {name source stops} {
  global spine_objects
  set previous $source
  foreach stop $stops {
    lassign $stop cluster load
    set repeater [place_repeater $cluster ${name}_$cluster]
    [$repeater findITerm A] connect $previous
    set previous [[$repeater findITerm Y] getNet]
    if {$load ne ""} {
      $load disconnect
      $load connect $previous
    }
    if {$cluster ne "head"} {
      lappend spine_objects $repeater
    }
    lappend spine_objects $previous
  }
  return $previous
}

set repeater_master [[ord::get_db] findMaster $spine_repeater]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set bus_pins {}
foreach iterm [[lindex $tiles 0] getITerms] {
  set name [[$iterm getMTerm] getName]
  if {[regexp {^ctl_(write|read|phase)\[\d+\]$} $name]} {
    lappend bus_pins [list [ord::dbu_to_microns [[$iterm getBBox] xCenter]] $name]
  }
}
set bus_pins [lsort -real -index 0 $bus_pins]
set pin_center [ord::microns_to_dbu [expr {([lindex $bus_pins 0 0] + [lindex $bus_pins end 0]) / 2}]]
set slot [expr {[$repeater_master getWidth] + $site_width}]
set clusters [dict create]
set lane 0
foreach tile $tiles {
  dict set clusters tile$lane [dict create rows [spine_rows $spine_repeater_rows] per_row $spine_repeater_columns \
    spacing 1 next 0 x [expr {[lindex [$tile getOrigin] 0] + $pin_center - $spine_repeater_columns * $slot / 2}]]
  incr lane
}
dict set clusters head [dict create rows [spine_rows $spine_head_rows] per_row $spine_head_columns \
  spacing $spine_head_spacing next 0 x [expr {[[[lindex $tiles end] getBBox] xMax] + $site_width}]]

set spine_objects {}
foreach entry $bus_pins {
  set pin [lindex $entry 1]
  regexp {^(\w+)\[(\d+)\]$} $pin -> bus bit
  set source [[[lindex $tiles 0] findITerm $pin] getNet]
  set stops [list [list head ""]]
  for {set lane [expr {$tile_count - 1}]} {$lane >= 0} {incr lane -1} {
    set iterm [[lindex $tiles $lane] findITerm $pin]
    if {[$iterm getNet] ne $source} {
      error "u_tile$lane/$pin is not on the net of the other tiles"
    }
    lappend stops [list tile$lane $iterm]
  }
  build_chain spine_${bus}_$bit $source $stops
}

set lane 0
foreach tile $tiles {
  for {set bit 0} {$bit < $scan_chains} {incr bit} {
    set iterm [$tile findITerm "scan_in\[$bit\]"]
    set port [lindex [[$iterm getNet] getBTerms] 0]
    regexp {\[(\d+)\]} [$port getName] -> index
    set stops [list [list head ""]]
    for {set stop [expr {$tile_count - 1}]} {$stop > $lane} {incr stop -1} {
      lappend stops [list tile$stop ""]
    }
    lappend stops [list tile$lane $iterm]
    build_chain spine_scan_in_$index [$iterm getNet] $stops

    # The port keeps its net, which the last repeater drives.
    set iterm [$tile findITerm "scan_out\[$bit\]"]
    set port [lindex [[$iterm getNet] getBTerms] 0]
    regexp {\[(\d+)\]} [$port getName] -> index
    set port_net [$iterm getNet]
    $iterm disconnect
    set source [odb::dbNet_create $block spine_scan_out_${index}_pin]
    $iterm connect $source
    lappend spine_objects $source
    set stops {}
    for {set stop $lane} {$stop < $tile_count} {incr stop} {
      lappend stops [list tile$stop ""]
    }
    lappend stops [list head ""]
    set last [build_chain spine_scan_out_$index $source $stops]
    set head [[$last getFirstOutput] getInst]
    [$head findITerm Y] disconnect
    [$head findITerm Y] connect $port_net
    set spine_objects [lreplace $spine_objects end end]
    odb::dbNet_destroy $last
  }
  incr lane
}

# tile resets on the spine
# With reset_on_spine each tile's reset leaves its distribution register,
# which stands with the bus's launch logic at the spine's east end, through
# a head and one repeater under every tile on the way, as the control bus
# does, in place of the wires and buffers that repair lays.
if {[info exists reset_on_spine] && $reset_on_spine} {
  set lane 0
  foreach tile $tiles {
    set iterm [$tile findITerm rst]
    set stops [list [list head ""]]
    for {set stop [expr {$tile_count - 1}]} {$stop > $lane} {incr stop -1} {
      lappend stops [list tile$stop ""]
    }
    lappend stops [list tile$lane $iterm]
    build_chain spine_rst_$lane [$iterm getNet] $stops
    incr lane
  }
}

global_connect
foreach object $spine_objects {
  $object setDoNotTouch 1
}
puts "spine repeaters [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spine_*]]"

# regions
# Every cell of the top's own logic is fenced in the top region. The
# configuration and cell-done logic has a strip along the east edge, and the
# registers and gates that drive the spine heads have a box in the south-west
# corner, at the spine's east end. The tile reset registers stay free, so
# that each one is placed between the synchronizer and its tile. The placers
# take a region's cells from its group.
set head_patterns [expr {[info exists reset_on_spine] && $reset_on_spine ? {spine_ctl_*_head spine_rst_*_head} : {spine_ctl_*_head}}]
set spine_cells [driving_cells [lmap inst [$block getInsts] {
  expr {[matches_any [$inst getName] $head_patterns] ? [$inst findITerm A] : [continue]}
}]]
set spine_area 0.0
foreach inst $spine_cells {
  set spine_area [expr {$spine_area + [instance_area $inst]}]
}
set spine_width [expr {ceil($spine_area / $top_utilization / ($spine - $inset_y) / $grid) * $grid}]
set east_x [expr {$width - $east_width}]
set spine_x [expr {$top_x + $spine_width}]
set top_y [expr {$height - $inset_y}]
set region_boxes [dict create \
  top_region [list [list $spine_x $inset_y $east_x $top_y] [list $top_x $spine $spine_x $top_y]] \
  east_region [list [list $east_x $inset_y [expr {$width - $inset_x}] $top_y]] \
  spine_region [list [list $top_x $inset_y $spine_x $spine]]]
set members [dict create top_region {} east_region {} spine_region {}]
set assigned [dict create]
foreach inst $east_cells {
  dict set assigned $inst east_region
}
foreach inst $spine_cells {
  dict set assigned $inst spine_region
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  if {[dict exists $assigned $inst]} {
    dict lappend members [dict get $assigned $inst] $inst
  } elseif {![matches_any [$inst getName] $free_registers]} {
    dict lappend members top_region $inst
  }
}
dict for {name boxes} $region_boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst [dict get $members $name] {
    $region addInst $inst
    $group addInst $inst
    set area [expr {$area + [instance_area $inst]}]
  }
  set room 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set room [expr {$room + ($x1 - $x0) * ($y1 - $y0)}]
  }
  puts [format "%s %d cells, %.1f of %.1f um2 (%.1f%%)" $name [llength [dict get $members $name]] $area $room \
    [expr {100.0 * $area / $room}]]
}

save_stage 2_floorplan
