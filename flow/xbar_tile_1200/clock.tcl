source flow/lib/common.tcl
source flow/$block/back_end.tcl
source flow/lib/layout.tcl

read_libraries $corners
read_db $build_dir/3_place.odb
foreach lef [cell_lefs $clock_flavors] {
  read_lef $lef
}
read_constraints func
set_layer_parasitics
set_dont_use $dont_use_cells

# port buffers and scan enable tree
# Placement leaves every port on its cells, scan_out on the last flop of its
# chain and scan_enable on all 4,781 scan and gate pins. The case analysis on
# scan_enable is lifted so that buffer_ports and repair_design reach it too.
unset_case_analysis [get_ports scan_enable]
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports scan_enable]
detailed_placement

# The platform estimates clock wires at 51 ohm/um, while the tree runs on
# M5 at 19, so the tree is sized against M5.
set_wire_rc -clock -layer M5

# clock gates
# Each staging gate drives its eight flops without buffers of its own, which
# the netlist's x1 gate is too weak for. The tree builder takes the gates as
# leaves and balances them against the ungated flops.
set gates [get_cells -filter "ref_name =~ ICG*"]
foreach gate $gates {
  replace_cell $gate $clock_gate_cell
}
suppress_message CTS 44
set_cts_config -skip_nets [get_nets -of_objects [get_pins -of_objects $gates -filter "direction == output"]]

# tree
# The builder may use only the tree's flavor.
set other_flavors [lmap flavor [concat $flavors $clock_flavors] {expr {$flavor eq $tree_flavor ? [continue] : "*_ASAP7_75t_$flavor"}}]
set_dont_use $other_flavors
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $clock_gate_cluster_size -macro_clustering_max_diameter $clock_gate_cluster_diameter
set_propagated_clock [all_clocks]
repair_clock_nets
unset_dont_use $other_flavors
set_dont_use $dont_use_cells
if {!$repair_on_clock_flavors} {
  set_dont_use [lmap flavor $clock_flavors {format "*_ASAP7_75t_%s" $flavor}]
}

# Port budgets now count from the mean arrival at the registers, so the
# constraints are read again with the tree built.
set ::clock_tree_built 1
read_constraints func

# control inputs on SLVT
# The control bus leaves the tile 153 ps after its budget, for the port
# buffer, the gate to the strobe or phase register and that register's setup.
# Each control pin's buffer and the gates behind it take their SLVT twins,
# which have the same footprint.
set block_db [ord::get_db_block]
set swapped 0
foreach bterm [$block_db getBTerms] {
  if {![regexp {^ctl_(write|read|phase)\[} [$bterm getName]]} continue
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG)} $master]} continue
      if {[regexp {^(\w+)_ASAP7_75t_(R|L)$} $master -> base]} {
        $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        incr swapped
      }
      lappend nets [[$inst getFirstOutput] getNet]
    }
  }
}
puts "control input cells on SLVT $swapped"

# control registers
# The strobe and phase registers capture the control bus, whose budget counts
# from the tile's mean clock arrival. Their leaves carry no clock gate and
# came out 38 ps ahead of that mean, which most of the gated staging flops
# set, so each group of them on a leaf gets a delay buffer of its own until
# they are within 10 ps of it. Their outputs feed only the pointers and the
# gates' enables, which keep over 50 ps.
proc mean_latency {pins} {
  set total 0.0
  set count 0
  set latencies [dict get [::clock_arrival::latencies] clk]
  foreach pin $pins {
    set total [expr {$total + [dict get $latencies $pin SS]}]
    incr count
  }
  return [expr {1e12 * $total / $count}]
}

set control_pins [get_pins {u_tile_control.write_strobe*/CLK u_tile_control.read_strobe*/CLK u_tile_control.phase*/CLK}]
set register_pins [dict keys [dict get [::clock_arrival::latencies] clk]]
for {set stage 0} {$stage < 3} {incr stage} {
  estimate_parasitics -placement
  set lead [expr {[mean_latency $register_pins] - [mean_latency $control_pins]}]
  puts [format "control registers %.1f ps ahead of the mean clock arrival" $lead]
  if {$lead < 10.0} break
  set groups [dict create]
  foreach pin $control_pins {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set index 0
  dict for {net pins} $groups {
    set locations [lmap pin $pins {
      lmap value [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] {
        ord::dbu_to_microns $value
      }
    }]
    set x [expr {[tcl::mathop::+ {*}[lmap location $locations {lindex $location 0}]] / [llength $pins]}]
    set y [expr {[tcl::mathop::+ {*}[lmap location $locations {lindex $location 1}]] / [llength $pins]}]
    insert_buffer -buffer_cell $control_skew_buffer -load_pins $pins -location [list $x $y] \
      -buffer_name control_skew_${stage}_$index -net_name control_skew_${stage}_${index}_net
    incr index
  }
}
read_constraints func
estimate_parasitics -placement
report_corners 4_tree
report_clock_skew > $build_dir/reports/4_tree.skew.txt
report_clock_latency -include_internal_latency > $build_dir/reports/4_tree.latency.txt

# repair and legalization
repair_timing -setup -repair_tns 100 -max_passes 20 -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# scan chains
# Hold buffers may now stand between the flops of a chain, and
# scan_chain_lengths follows them.
set lengths [scan_chain_lengths {scan_in[%d]} $scan_chains]
set flops [llength [scan_flops]]
puts "scan chains $lengths of $flops scan flops"
if {[tcl::mathop::+ {*}$lengths] != $flops || [tcl::mathfunc::max {*}$lengths] > $scan_chain_limit} {
  error "scan chains $lengths do not hold the $flops scan flops in chains of at most $scan_chain_limit"
}
write_verilog -remove_cells [physical_only_masters] $build_dir/scan.v

report_clock_skew > $build_dir/reports/4_cts.skew.txt
report_clock_latency -include_internal_latency > $build_dir/reports/4_cts.latency.txt
report_stage 4_cts
report_corners 4_cts
save_stage 4_cts
