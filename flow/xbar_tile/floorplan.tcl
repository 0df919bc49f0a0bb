source flow/lib/common.tcl

read_kit
read_verilog $build_dir/1_synth.v
link_design [expr {[info exists module] ? $module : $design}]

# scan flops
set replaced [replace_scan_flops scan_enable $scan_exclude]
puts "scan flops $replaced"

# outline
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# The core stops two rows short of the top and bottom edges and four sites
# short of the sides, so that the rails end inside the die and the supply pins
# are only the M6 straps. With one row, pdngen drops the vias from the outer
# VSS rails to five of the seven M5 straps (PDN-0195).
set inset_y [expr {2 * $row_height}]
set inset_x [expr {4 * 0.054}]
set side 0.0
foreach candidate [list [expr {floor(sqrt($cell_area / $utilization) / $side_step) * $side_step}] \
    [expr {ceil(sqrt($cell_area / $utilization) / $side_step) * $side_step}]] {
  set fill [expr {$cell_area / (($candidate - 2 * $inset_x) * ($candidate - 2 * $inset_y))}]
  if {$side == 0.0 || abs($fill - $utilization) < abs($best - $utilization)} {
    set side $candidate
    set best $fill
  }
}
if {[info exists die_side]} {
  set side $die_side
  set best [expr {$cell_area / (($side - 2 * $inset_x) * ($side - 2 * $inset_y))}]
}
puts [format "cell area %.1f um2, side %.2f um, utilization %.1f%%" $cell_area $side [expr {100.0 * $best}]]
initialize_floorplan -site $site_name -die_area "0 0 $side $side" \
  -core_area "$inset_x $inset_y [expr {$side - $inset_x}] [expr {$side - $inset_y}]"
source $platform_dir/openRoad/make_tracks.tcl
suppress_message PPL 70

# lane pins
set m5_pitch 0.048
set m5_offset 0.012
set pin_step [expr {2 * $m5_pitch}]
set column [expr {$side / $lane_columns}]
set pin_size "0.024 0.192"

proc track_x {x} {
  global m5_pitch m5_offset
  return [expr {$m5_offset + round(($x - $m5_offset) / $m5_pitch) * $m5_pitch}]
}

set taken {}
for {set lane 0} {$lane < $lane_columns} {incr lane} {
  set center [expr {($lane + 0.5) * $column}]
  for {set bit 0} {$bit < 8} {incr bit} {
    set x [track_x [expr {$center + ($bit - 3.5) * $pin_step}]]
    set index [expr {$lane * 8 + $bit}]
    place_pin -pin_name "rx_data\[$index\]" -layer $pin_layer -location "$x $side" -pin_size $pin_size -force_to_die_boundary
    place_pin -pin_name "bank_data\[$index\]" -layer $pin_layer -location "$x 0" -pin_size $pin_size -force_to_die_boundary
    lappend taken $x
  }
}

# control pins
# They take the free tracks nearest the middle of the south edge, two
# tracks clear of the bank pins, and keep their bus order from west to east.
set control {}
foreach pattern {ctl_write* scan_in* rst scan_enable clk scan_out* ctl_phase* ctl_read*} {
  set names [lmap port [get_ports $pattern] {get_full_name $port}]
  lappend control {*}[lsort -dictionary $names]
}
set free {}
for {set x [track_x $pin_step]} {$x < $side - $pin_step} {set x [expr {$x + $pin_step}]} {
  set clear 1
  foreach used $taken {
    if {abs($x - $used) < 1.5 * $pin_step} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend free [list [expr {abs($x - $side / 2)}] $x]
  }
}
set chosen [lsort -real [lmap slot [lrange [lsort -real -index 0 $free] 0 [expr {[llength $control] - 1}]] {lindex $slot 1}]]
if {[llength $chosen] < [llength $control]} {
  error "[llength $control] control pins, [llength $chosen] free tracks"
}
foreach port $control x $chosen {
  place_pin -pin_name $port -layer $pin_layer -location "$x 0" -pin_size $pin_size -force_to_die_boundary
}

# control registers beside their pins
# With control_box set, the strobe and phase registers and the gates between
# them and the control pins are held in a box of that height above the
# control pins, as wide as the pins and control_box to each side. Other cells
# may share the box.
if {[info exists control_box]} {
  set members {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^ctl_(write|read|phase)\[} [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        lappend members $inst
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
          lappend nets [[$inst getFirstOutput] getNet]
        }
      }
    }
  }
  set members [lsort -unique $members]
  set pins [lmap port $control {expr {[string match ctl_* $port] ? $port : [continue]}}]
  set xs [lmap port $pins {lindex $chosen [lsearch -exact $control $port]}]
  set x0 [expr {max($inset_x, [tcl::mathfunc::min {*}$xs] - $control_box)}]
  set x1 [expr {min($side - $inset_x, [tcl::mathfunc::max {*}$xs] + $control_box)}]
  set region [odb::dbRegion_create [ord::get_db_block] control_region]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $inset_y] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu [expr {$inset_y + $control_box}]]
  set group [odb::dbGroup_create $region control_region]
  foreach inst $members {
    $region addInst $inst
    $group addInst $inst
  }
  puts [format "control region %.2f to %.2f um wide, %.2f um high, %d cells" $x0 $x1 $control_box [llength $members]]
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# supply grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid tile -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# tracks taken by each strap pair
foreach {layer width spacing pitch track wire} [list \
    M5 $m5_strap_width $m5_strap_spacing $m5_strap_pitch 0.048 0.024 \
    M6 $m6_strap_width $m6_strap_spacing $m6_strap_pitch 0.064 0.032] {
  set taken_tracks [expr {int(ceil((2 * $width + $spacing + 3 * $wire) / $track))}]
  set tracks [expr {int($pitch / $track)}]
  puts [format "%s straps take %d of %d tracks per %.2f um pitch (%.1f%%), %d tracks across the tile" \
    $layer $taken_tracks $tracks $pitch [expr {100.0 * $taken_tracks / $tracks}] \
    [expr {int(($side / $pitch) * ($tracks - $taken_tracks))}]]
}

save_stage 2_floorplan
