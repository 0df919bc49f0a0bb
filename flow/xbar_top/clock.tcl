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
# The mux sits in the spine at the middle of the outline, so that clk from
# the south-west corner and scan_clk from the east edge reach it over the
# same distance.
set mux [$block findInst u_clock_mux.u_mux]
set select [$block findInst u_clock_mux.u_select]

# The RTL's AO22x2 in RVT took 112 ps at SS with a 90 ps slew into the root.
replace_cell [get_cells u_clock_mux.u_mux] $clock_mux_cell
move_to $mux [expr {$die_width / 2}] $trunk_y
move_to $select [expr {$die_width / 2 + 1.0}] $trunk_y
lappend trunk_cells $mux $select

# clk from its pin
set clk_port [$block findBTerm clk]
set clk_x [ord::dbu_to_microns [[$clk_port getBBox] xCenter]]
set mux_clk [get_pins u_clock_mux.u_mux/A1]
trunk_buffer clock_clk_pin $mux_clk [expr {$clk_x + 1.0}] $trunk_y
trunk_buffer clock_clk_spine $mux_clk [expr {($clk_x + $die_width / 2) / 2}] $trunk_y

# scan_clk from its pin
# The port buffer from placement becomes the first trunk buffer, at the pin.
set scan_port [$block findBTerm scan_clk]
set scan_y [ord::dbu_to_microns [[$scan_port getBBox] yCenter]]
set port_buffer [[lindex [[$scan_port getNet] getITerms] 0] getInst]
if {![string match BUF* [[$port_buffer getMaster] getName]]} {
  error "scan_clk drives [[$port_buffer getMaster] getName], not its port buffer"
}
replace_cell [get_cells [$port_buffer getName]] $trunk_buffer
move_to $port_buffer [expr {$die_width - 2.0}] $scan_y east_region
lappend trunk_cells $port_buffer
lappend trunk_nets [[$port_buffer findITerm Y] getNet]
lappend wide_nets [[$port_buffer findITerm Y] getNet]
trunk_buffer clock_scan_spine [get_pins u_clock_mux.u_mux/B1] [expr {$die_width * 3 / 4}] $trunk_y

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
set first_x [pin_x [[lindex $tiles 0] findITerm clk]]
set last_x [pin_x [[lindex $tiles end] findITerm clk]]
set root_x [expr {($first_x + $last_x) / 2}]
trunk_buffer clock_root [get_pins -of_objects [get_nets [$core_net getName]] -filter "direction == input"] \
  $root_x $trunk_y

set drivers {}
set lane 0
foreach tile $tiles {
  lappend drivers [trunk_buffer clock_tile$lane [get_pins [$tile getName]/clk] [pin_x [$tile findITerm clk]] $tile_driver_y 0]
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
  set y [expr {$stage == 0 ? $trunk_y - 1.08 : $trunk_y}]
  set wide [expr {$stage < $top_branch_stages - 1}]
  set tap [trunk_buffer clock_top_branch$stage $top_sinks $x $y $wide]
}
set tap_net [[$tap findITerm Y] getNet]
set trunk_nets [lrange $trunk_nets 0 end-1]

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

# top region tree
# Only the tap's net is built, so the trunk above it is kept as placed.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [$tap_net getName] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]
repair_clock_nets -max_wire_length $trunk_wire_length
set_dont_use [lmap flavor $clock_flavors {format "*_ASAP7_75t_%s" $flavor}]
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

# repair and legalization
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 20 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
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
