source flow/lib/common.tcl
source flow/xbar_top/back_end.tcl
source flow/lib/layout.tcl

# An ECO round reads a routed stage and its parasitics and writes the next.
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_route"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_eco"}]

read_top_libraries
read_db $build_dir/$eco_from.odb
set ::clock_tree_built 1
read_constraints func
set_layer_parasitics
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_dont_use $dont_use_cells
# Repair keeps off the clock flavor unless the level's setup allows it.
if {![info exists repair_on_clock_flavors] || !$repair_on_clock_flavors} {
  set_dont_use [lmap flavor $clock_flavors {format "*_ASAP7_75t_%s" $flavor}]
}
unset_dont_use $hold_cells

# timing on the extracted routes
foreach corner $corners {
  read_spef -corner $corner $build_dir/$eco_from.spef
}
report_corners ${eco_to}_extracted
puts "violating endpoints: setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
# ECO_INPUT_HOLD_LEAD gives the lead of the next step from flat timing, and
# the round then always runs.
set lead_from_flat [info exists ::env(ECO_INPUT_HOLD_LEAD)]
if {!$eco_repair || ($setup >= 0 && $hold >= $eco_hold_floor && !$lead_from_flat)} {
  puts [format "no change: setup %.1f ps, hold %.1f ps, repair %s" $setup $hold [expr {$eco_repair ? "on" : "off"}]]
  save_stage $eco_to
  file copy -force $build_dir/$eco_from.spef $build_dir/$eco_to.spef
  exit
}

# repair
# Only new and resized cells may move, and only the nets whose pins changed
# are routed again.
remove_fillers
set before [net_terminals]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters $inst [[$inst getMaster] getName]
}
set guides {}
foreach net [[ord::get_db_block] getNets] {
  set boxes {}
  foreach guide [$net getGuides] {
    lappend boxes [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isConnectedToTerm] \
      [$guide isCongested] [$guide isJumper]]
  }
  dict set guides [$net getName] $boxes
}
# The incremental router gets the global-route stage's reserves, and none
# of M6 in the trunk's row of cells, so that the nets it routes again leave
# the trunk's tracks free.
set die_east [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
set_global_routing_layer_adjustment $route_upper_layers $route_upper_adjustment
set_global_routing_region_adjustment [list 0 0 $die_east $spine] -layer M6 -adjustment $trunk_reserve
set_global_routing_region_adjustment [list 0 $trunk_y $die_east [expr {$trunk_y + $row_height}]] -layer M6 \
  -adjustment 1.0
global_route -start_incremental
# A session that opens a saved database starts the incremental router with
# no routes, and repair on a routed design builds its buffer trees from them,
# so it stopped with RSZ-0074 on the first net whose loads leave the driver's
# gcell. The routes are loaded from the saved guides first.
if {![grt::have_routes]} {
  error "the routed database holds no global route guides"
}
# scan output port buffers
# scan_out[5] from tile 0 missed its 10 ps output budget in func by 6.8 ps.
# Its head drove 70 um to a BUFx2 port buffer at the pin, about 40 ps of
# wire. Each scan output's port buffer takes the SLVT BUFx6f of the spine's
# scan repeaters and moves halfway between its driver and its pin.
set scan_port_buffer BUFx6f_ASAP7_75t_SL
set moved_buffers {}
foreach port [get_ports scan_out*] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  set inst [[lindex [[$bterm getNet] getITerms] 0] getInst]
  if {![regexp {^BUFx(2|3|4)_} [[$inst getMaster] getName]]} continue
  replace_cell [get_cells [$inst getName]] $scan_port_buffer
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  set pin [$bterm getBBox]
  set source [[$driver getInst] getLocation]
  set x [expr {([lindex $source 0] + [$pin xCenter]) / 2}]
  set y [expr {([lindex $source 1] + [$pin yCenter]) / 2}]
  $inst setLocation $x $y
  lappend moved_buffers $inst
}
puts "scan output port buffers resized and moved [llength $moved_buffers]"

# Repair on the extracted routes predicted +2.2 ps on the control bus into
# tile 0, and the same paths read -14.4 ps once the resized cells' nets were
# routed again, so setup is repaired with 20 ps to spare.
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 20 -skip_buffer_removal

# input hold against the whole block's clock reference
# The SDC's reference here is the mean arrival at the top's own registers,
# because the tiles are read as views, while the block's reference is the
# mean over every register, most of them in the tiles, which arrive earlier.
# Flat timing put the block's reference 12.4 ps before the top's at FF in
# run top-13 (about 12 ps in top-12), and in top-12 read hold from rx_addr
# into the front end's address registers at -4.2 ps and from scan_in into
# the top's chains at -4.0 ps. Every input with a port budget is repaired
# as if it changed this much earlier.
set input_hold_lead 15
if {$lead_from_flat} {
  set input_hold_lead $::env(ECO_INPUT_HOLD_LEAD)
  if {![string is double -strict $input_hold_lead]} {
    error "ECO_INPUT_HOLD_LEAD is '$input_hold_lead', not a number of ps"
  }
}
puts "input hold lead $input_hold_lead ps"
set top_inputs [get_ports {rx_* cfg_in_valid cfg_in_data* cfg_out_ready scan_in*}]
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$input_hold_lead}] $top_inputs

repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
set_dont_use $large_hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
unset_dont_use $large_hold_cells
set_input_delay {*}[at_mean_arrival clk] -min 0 $top_inputs

set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $masters $inst] && [dict get $masters $inst] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_regions
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set after [net_terminals]
set touched {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  dict set touched $name 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets touched by repair [dict size $touched]"

# The incremental router can end with an overflow or two beside a moved port
# buffer (one on M2 in run top-8), which the detailed router clears, so it
# does not stop the stage.
global_route -end_incremental -congestion_report_file $build_dir/reports/$eco_to.congestion.rpt -verbose \
  -allow_congestion

# guides of the untouched nets
# The incremental router writes every net's guides back from the routes that
# it loaded, and on the routed top that round trip turned the M2 half of a
# pin's via guide into a second M1 guide on some 4,800 nets that the repair
# never touched. Those nets get their saved guides back.
proc restore_guides {net boxes} {
  $net clearGuides
  foreach box [lreverse $boxes] {
    lassign $box layer via_layer rect terminal congested jumper
    set guide [odb::dbGuide_create $net $layer $via_layer $rect $congested]
    $guide setIsConnectedToTerm $terminal
    $guide setIsJumper $jumper
  }
}

set restored 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $touched $name] || ![dict exists $guides $name]} continue
  restore_guides $net [dict get $guides $name]
  incr restored
}
puts "nets with their own guides $restored"

# wide nets
# The detailed router takes the wires of a net that it does not route again
# at the default width. In run top-12 it laid two rerouted scan output nets
# 0.032 um from the 0.16 um wire of the scan_clk feed, where the LEF asks
# for 0.072 um, and reported no violation. Routing every wide net again
# (run top-13) cleared that but put 917 um of the trunk on M4 against the
# 766 um of the detailed-routing stage, and the clock came 23 ps later.
# Each wide net that the repair left alone is therefore held as special
# wiring, shape for shape, while the changed nets are routed, so that the
# router keeps its wires and sees their real widths. Their guides and wires
# are taken away meanwhile: the router stops on a guide of a net that it
# does not route (DRT-0218), and it dropped the wires of the special nets.
# ECO_HOLD_WIDE_NETS=0 leaves the wide nets with their wires instead. On the
# tops with spare cells the router stopped with a double free while it wrote
# the pins' access points back (dbITerm::setAccessPoint) when wide nets were
# held as special wiring, so those tops route the changed nets with the wide
# nets' wires in place, which the router keeps as they are.
set hold_wide_nets [expr {[info exists ::env(ECO_HOLD_WIDE_NETS)] ? $::env(ECO_HOLD_WIDE_NETS) : 1}]
set held_wide {}
if {$hold_wide_nets} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    if {[dict exists $touched [$net getName]]} continue
    set special [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set shapes 0
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set point [odb::dbWirePathShape_point_get $path_shape]
          if {[$shape getTechVia] eq "NULL"} {
            error "[$net getName] has a via that is not a technology via"
          }
          odb::dbSBox_create $special [$shape getTechVia] [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    if {!$shapes} {
      error "[$net getName] has a wire without shapes"
    }
    $net setSpecial
    $net clearGuides
    set wire [$net getWire]
    $wire detach
    lappend held_wide $net $wire
  }
}
puts "wide nets held as special wiring [expr {[llength $held_wide] / 2}]"

# detailed route
# A pin can lose its access points beside a changed cell, and detailed
# routing then stops with DRT-1231 on a net that repair never touched (the
# scan enable pin of a rotator flop on this top). That net's wires are
# destroyed and the route is run again, at most five times.
set block [ord::get_db_block]
set drc_report $build_dir/reports/$eco_to.drc.rpt
for {set attempt 1} {1} {incr attempt} {
  file delete $drc_report
  if {![catch {tee -variable route_log [list detailed_route -output_drc $drc_report -verbose 1]} message]} break
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {$attempt == 5 || ![llength $pins]} {
    error $message
  }
  foreach {line pin} $pins {
    set inst [$block findInst [string map {\\ {}} [file dirname $pin]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [file dirname $pin]]
    }
    if {$inst eq "NULL"} {
      error "DRT-1231 names $pin, which is not in the database"
    }
    set net [[$inst findITerm [file tail $pin]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "attempt $attempt: wires of [$net getName] destroyed for $pin"
  }
}

foreach {net wire} $held_wide {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    error "the router gave the held net [$net getName] a wire"
  }
  $wire attach $net
  restore_guides $net [dict get $guides [$net getName]]
}

# fill
filler_placement $filler_cells
check_placement -verbose
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

check_antennas -report_file $build_dir/reports/$eco_to.antenna.txt
if {[check_routes $drc_report]} {
  write_db $build_dir/$eco_to.failed.odb
  error "detailed route after the ECO is not clean"
}
save_stage $eco_to

# timing on the new routes
# Extraction drops the router's patches, so it follows the saved database.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$eco_to.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/$eco_to.spef
}
report_corners $eco_to
puts "violating endpoints: setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
report_stage $eco_to
