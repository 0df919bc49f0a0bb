source flow/lib/common.tcl
source flow/xbar_top/back_end.tcl
source flow/lib/layout.tcl

read_top_libraries
read_db $build_dir/3_place.odb
foreach lef [cell_lefs $clock_flavors] {
  read_lef $lef
}
read_constraints func
set_layer_parasitics
set_dont_use $dont_use_cells
unset_dont_use $hold_cells

# Clock wires are estimated as M6, where the trunk and the tree's upper
# levels run, in place of the platform's 51 ohm/um.
set_wire_rc -clock -layer M6

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]

proc lane_order {a b} {
  regexp {(\d+)$} [$a getName] -> x
  regexp {(\d+)$} [$b getName] -> y
  return [expr {$x - $y}]
}
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles $inst
  }
}
set tiles [lsort -command lane_order $tiles]

proc pin_x {iterm} {
  return [ord::dbu_to_microns [[$iterm getBBox] xCenter]]
}

# A moved cell leaves its region, or joins the named one, so that
# legalization keeps it where it is put.
proc move_to {inst x y {region_name ""}} {
  set region [$inst getRegion]
  if {$region ne "NULL"} {
    $region removeInst $inst
    foreach group [$region getGroups] {
      $group removeInst $inst
    }
  }
  foreach region [[ord::get_db_block] getRegions] {
    if {[$region getName] eq $region_name} {
      $region addInst $inst
      foreach group [$region getGroups] {
        $group addInst $inst
      }
    }
  }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# A trunk buffer drives the given loads from x, y. The tool appends a number
# to its name and to its net's name, and the net takes _net after the
# buffer's name, as the spine repeaters' nets do. Its cell and net are
# kept from repair, and a net that runs along the spine gets the wide rule.
set trunk_cells {}
set trunk_nets {}
set wide_nets {}
proc trunk_buffer {name loads x y {wide 1}} {
  global trunk_buffer trunk_cells trunk_nets wide_nets block
  set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins $loads -location [list $x $y] -buffer_name $name \
    -net_name ${name}_net]
  set inst [$block findInst [get_full_name $buffer]]
  set net [[$inst findITerm Y] getNet]
  lappend trunk_cells $inst
  lappend trunk_nets $net
  if {$wide} {
    lappend wide_nets $net
  }
  return $inst
}

# clock mux
# The root stands midway between the outer tiles' clk pins, and the mux sits
# right beside it, so that its weak output drives no spine wire. clk from the
# south-west corner and scan_clk from the south end of the east edge reach
# it over about 330 and 400 um.
set first_x [pin_x [[lindex $tiles 0] findITerm clk]]
set last_x [pin_x [[lindex $tiles end] findITerm clk]]
set root_x [expr {($first_x + $last_x) / 2}]
set mux [$block findInst u_clock_mux.u_mux]
set select [$block findInst u_clock_mux.u_select]

# The RTL's AO22x2 in RVT took 112 ps at SS with a 90 ps slew into the root.
replace_cell [get_cells u_clock_mux.u_mux] $clock_mux_cell
move_to $mux [expr {$root_x - 1.5}] $trunk_y
move_to $select [expr {$root_x - 3.0}] $trunk_y
lappend trunk_cells $mux $select

# clk from its pin
set clk_port [$block findBTerm clk]
set clk_x [ord::dbu_to_microns [[$clk_port getBBox] xCenter]]
set mux_clk [get_pins u_clock_mux.u_mux/A1]
trunk_buffer clock_clk_pin $mux_clk [expr {$clk_x + 1.0}] $trunk_y
set feed_stages [expr {int(ceil(($root_x - $clk_x) / $feed_spacing))}]
for {set stage 1} {$stage < $feed_stages} {incr stage} {
  trunk_buffer clock_clk_spine$stage $mux_clk [expr {$clk_x + ($root_x - $clk_x) * $stage / $feed_stages}] $trunk_y
}

# scan_clk from its pin
# The port buffer from placement becomes the first trunk buffer. It stands
# beside the pin on the trunk's own line, so that its wide wire runs straight
# west along the spine: placed level with the pin, 3 um north of that line,
# in run top-7 the first segment was routed round through the top region and
# took 86 ps at SS, twice a segment of the clk feed.
set scan_port [$block findBTerm scan_clk]
set scan_y [ord::dbu_to_microns [[$scan_port getBBox] yCenter]]
set port_buffer [[lindex [[$scan_port getNet] getITerms] 0] getInst]
if {![string match BUF* [[$port_buffer getMaster] getName]]} {
  error "scan_clk drives [[$port_buffer getMaster] getName], not its port buffer"
}
replace_cell [get_cells [$port_buffer getName]] $trunk_buffer
move_to $port_buffer [expr {$die_width - 2.0}] $trunk_y east_region
lappend trunk_cells $port_buffer
lappend trunk_nets [[$port_buffer findITerm Y] getNet]
lappend wide_nets [[$port_buffer findITerm Y] getNet]
set scan_x [ord::dbu_to_microns [lindex [$port_buffer getLocation] 0]]
set feed_stages [expr {int(ceil(($scan_x - $root_x) / $feed_spacing))}]
puts "scan_clk feed [expr {$feed_stages - 1}] repeaters from its pin at y $scan_y"
for {set stage 1} {$stage < $feed_stages} {incr stage} {
  trunk_buffer clock_scan_spine$stage [get_pins u_clock_mux.u_mux/B1] \
    [expr {$scan_x + ($root_x - $scan_x) * $stage / $feed_stages}] $trunk_y
}

# trunk from the mux
# The root stands midway between the outer tiles' clk pins, and a binary
# tree of equal branches reaches every pin. A second branch of the root runs
# east to the top region, where its tap feeds the top's own tree.
set core_net [[$mux findITerm Y] getNet]
set top_sinks {}
foreach pin [get_pins -of_objects [get_nets [$core_net getName]] -filter "direction == input"] {
  if {![string match u_tile* [get_full_name $pin]]} {
    lappend top_sinks $pin
  }
}
set root [trunk_buffer clock_root [get_pins -of_objects [get_nets [$core_net getName]] -filter "direction == input"] \
  $root_x $trunk_y]

set drivers {}
set lane 0
foreach tile $tiles {
  lappend drivers [trunk_buffer clock_tile$lane [get_pins [$tile getName]/clk] [pin_x [$tile findITerm clk]] $trunk_y 0]
  incr lane
}
set level 0
while {[llength $drivers] > 2} {
  set next {}
  for {set i 0} {$i < [llength $drivers]} {incr i 2} {
    set pair [lrange $drivers $i [expr {$i + 1}]]
    lassign [lmap inst $pair {lindex [$inst getLocation] 0}] west east
    set x [ord::dbu_to_microns [expr {($west + $east) / 2}]]
    lappend next [trunk_buffer clock_branch${level}_[expr {$i / 2}] [lmap inst $pair {get_pins [$inst getName]/A}] \
      $x $trunk_y]
  }
  set drivers $next
  incr level
}
set east_x [ord::dbu_to_microns [lindex [[lindex $drivers end] getLocation] 0]]

# top region branch
# The root drives three equal wires, to the two halves and to this branch,
# whose first buffer stands beside the east half's. The branch then runs
# east through evenly spaced buffers to its tap in the channel west of the
# top region. The top's own tree is shorter than a tile's, and the branch's
# extra stages make up the difference.
set tile_east [ord::dbu_to_microns [[[lindex $tiles end] getBBox] xMax]]
foreach region [$block getRegions] {
  if {[$region getName] eq "top_region"} {
    set top_region_x [tcl::mathfunc::min {*}[lmap box [$region getBoundaries] {ord::dbu_to_microns [$box xMin]}]]
  }
}
set tap_x [expr {($tile_east + $top_region_x) / 2}]
for {set stage 0} {$stage < $top_branch_stages} {incr stage} {
  set x [expr {$east_x + ($tap_x - $east_x) * $stage / ($top_branch_stages - 1)}]
  set wide [expr {$stage < $top_branch_stages - 1}]
  set tap [trunk_buffer clock_top_branch$stage $top_sinks $x $trunk_y $wide]
  if {$stage == 0} {
    set top_first $tap
  }
}
set tap_net [[$tap findITerm Y] getNet]
set trunk_nets [lrange $trunk_nets 0 end-1]

# The root's three wires of about 170 um each get a repeater halfway, as the
# feeds from the pins get one every 80 to 100 um, because an M6 wire's delay
# grows with the square of its length.
foreach {name load} [list west [lindex $drivers 0] east [lindex $drivers 1] top $top_first] {
  set load_x [ord::dbu_to_microns [lindex [$load getLocation] 0]]
  trunk_buffer clock_root_$name [get_pins [$load getName]/A] [expr {($root_x + $load_x) / 2}] $trunk_y
}

# trunk row
# Each trunk cell takes the free sites nearest its place in the trunk's row
# and is fixed there before the other cells are legalized. Left to the
# legalizer in run top-9, the root's repeaters, which share an x with the
# branches, went to the rows beside the trunk's, and their nets lost the M6
# span that the global-route stage gives a net whose pins share one row of
# gcells.
set row_spans [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

proc settle_in_row {inst} {
  global block row_spans
  lassign [$inst getLocation] x y
  set row ""
  foreach each_row [$block getRows] {
    set box [$each_row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set row $each_row
      set row_box $box
    }
  }
  if {$row eq ""} {
    error "[$inst getName] lies in no row"
  }
  set row_y [$row_box yMin]
  set site [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set west [$row_box xMin]
  set east [$row_box xMax]
  set spans [expr {[dict exists $row_spans $row_y] ? [dict get $row_spans $row_y] : {}}]
  set base [expr {$west + round(double($x - $west) / $site) * $site}]
  for {set step 0} {$step * $site < $east - $west} {incr step} {
    foreach candidate [list [expr {$base + $step * $site}] [expr {$base - $step * $site}]] {
      if {$candidate < $west || $candidate + $width > $east} continue
      set clash 0
      foreach span $spans {
        lassign $span low high
        if {$candidate < $high && $candidate + $width > $low} {
          set clash 1
          break
        }
      }
      if {$clash} continue
      $inst setOrient [$row getOrient]
      $inst setLocation $candidate $row_y
      $inst setPlacementStatus FIRM
      dict lappend row_spans $row_y [list $candidate [expr {$candidate + $width}]]
      return [expr {abs($candidate - $x)}]
    }
  }
  error "no free sites in [$row getName] for [$inst getName]"
}

set settled_shift 0
foreach inst $trunk_cells {
  set settled_shift [expr {max($settled_shift, [settle_in_row $inst])}]
}
puts [format "trunk cells set in their rows %d, largest shift %.3f um" [llength $trunk_cells] \
  [ord::dbu_to_microns $settled_shift]]

# legalization of the trunk
# global_connect skips cells kept from repair, so it runs first.
detailed_placement
global_connect
lappend trunk_nets $core_net
lappend wide_nets $core_net
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
foreach net $trunk_nets {
  $net setSigType CLOCK
  $net setDoNotTouch 1
}

# wide rule on the trunk
create_ndr -name clock_trunk -width [list M6 $trunk_width M7 $trunk_width] \
  -spacing [list M6 $trunk_spacing M7 $trunk_spacing]
foreach net $wide_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock trunk [llength $trunk_cells] cells, [llength $trunk_nets] nets"

# scan enable tree and scan port buffers
# scan_enable and scan_mode are held by case analysis in both modes, so
# neither buffer_ports nor repair saw the 4,466 pins of the one or the 400 um
# to the clock mux of the other, and the top's own chains were stitched onto
# scan_out after the port buffers went in. The case analysis is lifted while
# the port buffers and the tree are built.
set scan_controls [get_ports {scan_enable scan_mode}]
unset_case_analysis $scan_controls
set slvt_cells [lmap flavor $clock_flavors {format "*_ASAP7_75t_%s" $flavor}]
set_dont_use $slvt_cells
set port_buffers 0
foreach name {scan_enable scan_mode scan_out*} {
  foreach port [get_ports $name] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength $cells] == 1 && [string match BUF* [lindex $cells 0]]} continue
    set box [$bterm getBBox]
    set x [expr {min([ord::dbu_to_microns [$box xCenter]], $die_width - 2.0)}]
    set y [ord::dbu_to_microns [$box yCenter]]
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -location [list $x $y] \
      -buffer_name [string map {[ _ ] {}} [$bterm getName]]_port]
    set buffer [$block findInst [get_full_name $buffer]]

    # An output's other loads stay on the flop's side of its buffer.
    if {[$bterm getIoType] eq "OUTPUT"} {
      set source [[$buffer findITerm A] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $buffer} {
          $iterm disconnect
          $iterm connect $source
        }
      }
    }
    incr port_buffers
  }
}
puts "scan port buffers $port_buffers"

# scan_enable splits at its port buffer into a line along the spine to the
# eight tiles' pins and a tree over the top's own scan and gate pins, which
# repair then buffers for slew and wire length.
set enable_port_buffer [[lindex [[[$block findBTerm scan_enable] getNet] getITerms] 0] getInst]
set enable_net [get_nets [[[$enable_port_buffer findITerm Y] getNet] getName]]
set tile_enables [get_pins u_tile*/scan_enable]
set top_enables {}
foreach pin [get_pins -of_objects $enable_net -filter "direction == input"] {
  if {![string match u_tile* [get_full_name $pin]]} {
    lappend top_enables $pin
  }
}
set tile_east [ord::dbu_to_microns [[[lindex $tiles end] getBBox] xMax]]
insert_buffer -buffer_cell $enable_buffer -load_pins $tile_enables -location [list $tile_east $spine_enable_y] \
  -buffer_name scan_enable_tiles -net_name scan_enable_tiles_net
set enable_x [expr {($tile_east + $die_width) / 2}]
set enable_y [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] / 2}]
insert_buffer -buffer_cell $enable_buffer -load_pins $top_enables -location [list $enable_x $enable_y] \
  -buffer_name scan_enable_top -net_name scan_enable_top_net
puts "scan enable pins: [llength $tile_enables] at tiles, [llength $top_enables] in the top"

# The top's pins are split by location into groups, each with a buffer at its
# centre, level by level up to the buffer at the top region's centre.
# Repair left on its own builds chains of BUFx8 that drive about 100 pins
# each, which came out at 478 ps of slew once extracted.
proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

proc split_by_location {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set located [lmap pin $pins {list $pin {*}[pin_location $pin]}]
  set xs [lmap entry $located {lindex $entry 1}]
  set ys [lmap entry $located {lindex $entry 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap entry [lsort -real -index $axis $located] {lindex $entry 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]]
}

# A buffer whose group centre falls on a tile goes to the nearer of the
# tile's north and south edges.
proc free_location {x y} {
  global tiles row_height
  foreach tile $tiles {
    set box [$tile getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] \
      west south east north
    if {$x > $west && $x < $east && $y > $south && $y < $north} {
      set y [expr {$y - $south < $north - $y ? $south - $row_height : $north + $row_height}]
    }
  }
  return [list $x $y]
}

set enable_loads $top_enables
set level 0
foreach {cell limit} $enable_tree_levels {
  if {[llength $enable_loads] <= $limit} break
  set next {}
  set group_index 0
  foreach group [split_by_location $enable_loads $limit] {
    set locations [lmap pin $group {pin_location $pin}]
    set x [expr {[tcl::mathop::+ {*}[lmap location $locations {lindex $location 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap location $locations {lindex $location 1}]] / [llength $group]}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $group -location [free_location $x $y] \
      -buffer_name scan_enable_top_${level}_$group_index -net_name scan_enable_top_${level}_${group_index}_net]
    lappend next [get_pins [get_full_name $buffer]/A]
    incr group_index
  }
  puts "scan enable tree level $level: $group_index buffers of $cell for [llength $enable_loads] pins"
  set enable_loads $next
  incr level
}
foreach name {scan_enable scan_mode scan_out*} {
  foreach port [get_ports $name] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength $cells] != 1 || ![string match BUF* [lindex $cells 0]]} {
      error "[get_full_name $port] meets $cells, not one port buffer"
    }
  }
}
# The mux's select pins are loads of scan_mode, so the mux is freed while
# the tree is built.
$mux setDoNotTouch 0
$select setDoNotTouch 0
join_regions
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
$mux setDoNotTouch 1
$select setDoNotTouch 1
join_regions
detailed_placement
estimate_parasitics -placement
report_checks -unconstrained -from [get_ports scan_enable] -group_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $build_dir/reports/4_scan_enable.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/reports/4_scan_enable.txt
set_case_analysis 0 $scan_controls
unset_dont_use $slvt_cells

# spine on SLVT
# The control bus crosses the row in one cycle through a head and eight
# repeaters, and the scan outputs of the far tiles through nine, so the
# repeaters, the heads and the registers that launch the bus take the SLVT
# twin of their cell, which has the same footprint and pins. Tile resets
# that run on the spine are treated as the bus.
proc swap_flavor {inst cell} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {![$inst swapMaster [[ord::get_db] findMaster $cell]]} {
    error "[$inst getName] cannot take $cell"
  }
  $inst setDoNotTouch $kept
}
set swapped 0
set head_pins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spine_ctl_* $name] && ![string match spine_rst_* $name] && ![string match spine_scan_out_* $name]} continue
  if {![regexp {^(\w+)_ASAP7_75t_[RL]$} [[$inst getMaster] getName] -> cell]} continue
  swap_flavor $inst ${cell}_ASAP7_75t_SL
  incr swapped
  if {[string match spine_ctl_*_head $name] || [string match spine_rst_*_head $name]} {
    lappend head_pins [$inst findITerm A]
  }
}
# dedicated launch cones
# A head shared its driver with the start control's own logic: ctl_read[21]
# left its register through a BUFx2 and an INVx1 of fanout 7 and 3, 202 ps
# before the head. Each head now gets its own SLVT copy of the gates between
# it and the registers, and a gate that is left without loads is removed.
proc launch_register {master} {
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} [$master getName]]}]
}

proc clone_cone {iterm prefix} {
  global block launch_cells
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return $net
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[launch_register $master]} {
    return $net
  }
  if {[string match BUF* [$master getName]]} {
    return [clone_cone [$inst findITerm A] $prefix]
  }
  if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base]} {
    error "[$inst getName] of [$master getName] has no SLVT twin"
  }
  set name ${prefix}_[llength $launch_cells]
  set clone [odb::dbInst_create $block [[ord::get_db] findMaster ${base}_ASAP7_75t_SL] $name]
  lappend launch_cells $clone
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      [$clone findITerm [[$input getMTerm] getName]] connect [clone_cone $input $prefix]
    }
  }
  set output [odb::dbNet_create $block ${name}_net]
  [$clone findITerm [[$driver getMTerm] getName]] connect $output
  return $output
}

proc remove_unloaded {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  set inst [$driver getInst]
  if {[launch_register [$inst getMaster]] || [$inst isDoNotTouch]} {
    return 0
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  set removed 1
  foreach input $inputs {
    incr removed [remove_unloaded $input]
  }
  return $removed
}

set launch_cells {}
set removed 0
foreach head [$block getInsts] {
  if {![regexp {^spine_((?:ctl|rst)_\w+)_head$} [$head getName] -> bus]} continue
  set first [llength $launch_cells]
  set input [$head findITerm A]
  set old [$input getNet]
  set new [clone_cone $input launch_$bus]
  if {$new eq $old} continue
  $input disconnect
  $input connect $new
  lassign [$head getLocation] x y
  foreach inst [lrange $launch_cells $first end] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  incr removed [remove_unloaded $old]
}
global_connect
puts "launch cone cells [llength $launch_cells], shared cells left without loads and removed $removed"

set launch 0
set visited [dict create]
while {[llength $head_pins]} {
  set head_pins [lassign $head_pins iterm]
  foreach driver [[$iterm getNet] getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[dict exists $visited $inst] || [[$inst getMaster] isBlock]} continue
    dict set visited $inst 1
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH)x\d_ASAP7_75t_[RL]$} $master -> base]} {
      swap_flavor $inst ${base}x2_ASAP7_75t_SL
      incr launch
    } elseif {![regexp {^(SDF|DFF|ICG)} $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend head_pins $input
        }
      }
    }
  }
}
puts "spine repeaters on SLVT $swapped, launch registers $launch"
estimate_parasitics -placement

# top region tree
# Only the tap's net is built, so the trunk above it is kept as placed.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [$tap_net getName] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]
repair_clock_nets -max_wire_length $trunk_wire_length
# Repair keeps off the clock flavor unless the level's setup allows it.
if {![info exists repair_on_clock_flavors] || !$repair_on_clock_flavors} {
  set_dont_use [lmap flavor $clock_flavors {format "*_ASAP7_75t_%s" $flavor}]
}

# The tree is kept from repair. Setup repair once put a BUFx3 between two of
# its levels and clocked ten leaves 100 ps late.
set tree_nets [list $tap_net]
set tree_cells 0
while {[llength $tree_nets]} {
  set tree_nets [lassign $tree_nets net]
  if {$net eq "NULL"} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    lappend tree_nets [[$inst findITerm Y] getNet]
    incr tree_cells
  }
}
puts "top tree cells kept from repair $tree_cells"

# late inputs
# A level may name, in flow/LEVEL/late_paths.tcl, inputs that arrive late
# against the registers that they feed (late_inputs), and those registers
# (late_registers). The gates from such an input to its registers, and the
# registers, take their SLVT twins, and each group of the registers on one
# leaf takes its clock through a buffer of its own (late_register_buffer),
# kept from repair with the tree, so that they capture later.
if {[file exists flow/$::env(BLOCK)/late_paths.tcl]} {
  source flow/$::env(BLOCK)/late_paths.tcl
  set late_cells {}
  set nets [lmap name $late_inputs {[$block findBTerm $name] getNet}]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {$inst in $late_cells || [[$inst getMaster] isBlock]} continue
      lappend late_cells $inst
      if {[launch_register [$inst getMaster]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set late_swapped 0
  foreach inst $late_cells {
    set name [string map {\\ {}} [$inst getName]]
    set late_register 0
    foreach pattern $late_registers {
      if {[string match $pattern $name]} {
        set late_register 1
      }
    }
    if {[launch_register [$inst getMaster]] && !$late_register} continue
    if {[regexp {^(\w+)_ASAP7_75t_[RL]$} [[$inst getMaster] getName] -> cell]} {
      swap_flavor $inst ${cell}_ASAP7_75t_SL
      incr late_swapped
    }
  }
  set groups [dict create]
  foreach pattern $late_registers {
    foreach pin [get_pins -quiet $pattern/CLK] {
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set index 0
  dict for {net pins} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex [pin_location $pin] 0}]] / [llength $pins]}]
    set y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex [pin_location $pin] 1}]] / [llength $pins]}]
    set leaf [sta::sta_to_db_net [get_nets $net]]
    $leaf setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $late_register_buffer -load_pins $pins -location [list $x $y] \
      -buffer_name late_clock_$index -net_name late_clock_${index}_net]
    $leaf setDoNotTouch 1
    set inst [sta::sta_to_db_inst $buffer]
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
    incr index
  }
  puts "late input cells on SLVT $late_swapped, late register clock buffers $index"
}
join_regions
detailed_placement

# Port budgets now count from the mean arrival at the registers, so the
# constraints are read again with the tree built.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
source flow/xbar_top/clock_report.tcl
report_clock_insertion 4_tree
report_corners 4_tree

# input port buffers at their pins
# The placer drew some input port buffers up to 120 um from their pins
# towards their loads in the top region's south end. Hold repair puts its
# delay cell midway between a port and the cell that the port drives, so in
# run top-7 ten HB4xp67 drove the last 40 to 45 um to such port buffers, at
# up to 395 ps of slew against 320. Each input's port buffer goes back beside
# its pin, so that a delay cell at the port stands next to it and the buffer
# drives the long wire.
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $value}]
lassign $core_box core_west core_south core_east core_north
set port_moves 0
set port_distance 0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {[$inst isDoNotTouch] || [$inst isFixed] || ![string match BUF* [[$inst getMaster] getName]]} continue
  set box [$bterm getBBox]
  set cell_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set x [expr {min(max([ord::dbu_to_microns [$box xCenter]], $core_west), $core_east - $cell_width)}]
  set y [expr {min(max([ord::dbu_to_microns [$box yCenter]], $core_south), $core_north - $row_height)}]
  lassign [lmap value [$inst getLocation] {ord::dbu_to_microns $value}] inst_x inst_y
  set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
  if {$distance <= $port_buffer_reach} continue
  move_to $inst $x $y
  incr port_moves
  set port_distance [expr {max($port_distance, $distance)}]
}
puts [format "input port buffers moved to their pins %d, farthest %.1f um" $port_moves $port_distance]
join_regions
detailed_placement
estimate_parasitics -placement

# repair and legalization
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 20 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
join_regions
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 20 -skip_buffer_removal
join_regions
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_insertion 4_cts
report_stage 4_cts
report_corners 4_cts
save_stage 4_cts
