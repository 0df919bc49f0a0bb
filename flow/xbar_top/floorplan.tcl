source flow/lib/common.tcl

read_kit
read_lef $tile_lef
read_liberty $tile_liberty
read_verilog $build_dir/1_synth.v
link_design $design

# scan flops
set replaced [replace_scan_flops scan_enable $scan_exclude]
puts "scan flops $replaced"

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
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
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

# outline
# Positions are multiples of 0.432 um (eight sites, nine M5 tracks), so
# that every tile's pins stay on the top's tracks.
set grid 0.432
set tile_master [[lindex $tiles 0] getMaster]
set side [ord::dbu_to_microns [$tile_master getWidth]]
set height [expr {$spine + $side + $band}]
set west $grid
set top_width [expr {ceil($cell_area / $top_utilization / $height / $grid) * $grid}]
set top_x [expr {$west + $tile_count * ($side + $channel)}]
set width [expr {$top_x + $top_width}]
puts [format "outline %.3f x %.3f um, tile %.3f, top region %.3f, aspect %.2f" \
  $width $height $side $top_width [expr {$width / $height}]]
set inset_x [expr {4 * 0.054}]
initialize_floorplan -site $site_name -die_area "0 0 $width $height" \
  -core_area "$inset_x $row_height [expr {$width - $inset_x}] [expr {$height - $row_height}]"
source $platform_dir/openRoad/make_tracks.tcl
suppress_message PPL 70

# tiles
set lane 0
foreach tile $tiles {
  set x [expr {$west + $lane * ($side + $channel)}]
  place_inst -name [$tile getName] -origin "$x $spine" -orientation R0 -status FIRM
  incr lane
}

# channels
# No rows and no cells between the tiles, nor between the last tile and the top region.
set lane 0
foreach tile $tiles {
  set x [expr {$west + $lane * ($side + $channel) + $side}]
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x] [ord::microns_to_dbu $spine] \
    [ord::microns_to_dbu [expr {$x + $channel}]] [ord::microns_to_dbu [expr {$spine + $side}]]]
  incr lane
}
odb::dbBlockage_create $block 0 [ord::microns_to_dbu $spine] \
  [ord::microns_to_dbu $west] [ord::microns_to_dbu [expr {$spine + $side}]]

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
set east {}
foreach pattern {cfg_in_valid cfg_in_ready cfg_in_data* cfg_out_valid cfg_out_ready cfg_out_data*
    done_valid* done_bank* done_error* scan_clk scan_mode scan_enable scan_in* scan_out* rst_n} {
  lappend east {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}
spread_pins [lreverse $east] $east_pin_layer 1.0 [expr {$height - 2.0}] vertical $width 0.048 0.012 \
  [lreverse $pin_size]

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $channel -halo_width_y 0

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

save_stage 2_floorplan
