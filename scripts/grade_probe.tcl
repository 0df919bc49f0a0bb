source flow/lib/platform.tcl
package require json

set level $::env(PROBE_LEVEL)
set report_file $::env(PROBE_REPORT)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

# libraries and netlists
suppress_msg 1212
define_corners SS
foreach library [liberty_files SS {R L SL}] {
  read_liberty $library
}
switch $level {
  tile {
    read_verilog $::env(PROBE_TILE_NETLIST)
    link_design xbar_tile
    read_spef $::env(PROBE_TILE_SPEF)
  }
  top {
    read_liberty $::env(PROBE_TILE_LIB)
    read_verilog $::env(PROBE_TOP_NETLIST)
    link_design xbar_top
    read_spef $::env(PROBE_TOP_SPEF)
  }
  flat {
    read_verilog $::env(PROBE_TOP_NETLIST)
    read_verilog $::env(PROBE_TILE_NETLIST)
    link_design -no_black_boxes xbar_top
    read_spef $::env(PROBE_TOP_SPEF)
    foreach tile $tiles {
      read_spef -path $tile $::env(PROBE_TILE_SPEF)
    }
  }
  default {
    error "unknown level $level"
  }
}
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)

# path classes
# Each endpoint's worst path goes to the first class whose start and end
# patterns both match. A start is a port or the launching instance.
set tile_classes {
  "scan chain"        *                         {*/SI}
  "control bus"       {ctl_*}                   *
  "reset"             {rst}                     *
  "scan ports"        {scan_in*}                *
  "scan ports"        *                         {scan_out*}
  "lane inputs"       {rx_data*}                *
  "bank outputs"      *                         {bank_data*}
  "alignment"         *                         {u_lane_input.*}
  "staging write"     *                         {u_staging.*}
  "read multiplexer"  *                         {u_rotator.read_*}
  "rotator"           *                         {u_rotator.*}
  "tile control"      *                         {u_tile_control.*}
}
set top_classes {
  "scan chain"          *                       {*/SI}
  "scan ports"          {scan_in* u_tile*/scan_out*}  *
  "scan ports"          *                       {scan_out* u_tile*/scan_in*}
  "reset distribution"  *                       {u_tile*/rst}
  "reset distribution"  {rst_n u_reset_sync.* top_reset* g_tile_reset*}  *
  "control bus"         *                       {u_tile*/ctl_*}
  "lane inputs"         {rx_data*}              *
  "bank outputs"        {u_tile*/bank_data*}    *
  "port control inputs" {rx_valid* rx_sop* rx_addr*}  *
  "bank addresses"      *                       {bank_addr* bank_we*}
  "cell done"           *                       {done_* u_cell_done.*}
  "configuration"       {cfg_*}                 *
  "configuration"       *                       {cfg_* u_config.*}
  "start control"       *                       {u_start_control.* u_front_end.*}
  "address diagonal"    *                       {u_address_diagonal.* phase*}
}
set flat_classes {
  "scan chain"          *                       {*/SI}
  "scan ports"          {scan_in* u_tile*/scan_*}  *
  "scan ports"          *                       {scan_out* u_tile*/scan_*}
  "reset distribution"  {rst_n u_reset_sync.* top_reset* g_tile_reset*}  *
  "control bus"         {u_start_control.* u_front_end.* u_address_diagonal.* phase*}  {u_tile*}
  "lane inputs"         {rx_data*}              *
  "bank outputs"        *                       {bank_data*}
  "tile alignment"      {u_tile*}               {u_tile*/u_lane_input.*}
  "tile staging write"  {u_tile*}               {u_tile*/u_staging.*}
  "tile read multiplexer"  {u_tile*}            {u_tile*/u_rotator.read_*}
  "tile rotator"        {u_tile*}               {u_tile*/u_rotator.*}
  "tile control"        {u_tile*}               {u_tile*/u_tile_control.*}
  "port control inputs" {rx_valid* rx_sop* rx_addr*}  *
  "bank addresses"      *                       {bank_addr* bank_we*}
  "cell done"           *                       {done_* u_cell_done.*}
  "configuration"       {cfg_*}                 *
  "configuration"       *                       {cfg_* u_config.*}
  "start control"       *                       {u_start_control.* u_front_end.*}
  "address diagonal"    *                       {u_address_diagonal.* phase*}
}
set classes [set ${level}_classes]

proc value_or {entry key default} {
  if {[dict exists $entry $key]} {
    return [dict get $entry $key]
  }
  return $default
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# A path's pins run from the endpoint back to the clock port. Its start is
# the first register clock pin from that end, or the input port; from a
# tile's clock pin, the tile's output pin that follows it.
proc start_name {path} {
  set pins [lreverse [$path pins]]
  for {set index 0} {$index < [llength $pins]} {incr index} {
    set pin [lindex $pins $index]
    if {[$pin is_top_level_port]} continue
    if {![get_property $pin is_register_clock]} continue
    set instance [$pin instance]
    if {[get_name [$instance cell]] eq "xbar_tile"} {
      return [get_full_name [lindex $pins [expr {$index + 1}]]]
    }
    return [get_full_name $instance]
  }
  return [get_full_name [lindex $pins 0]]
}

# worst path to every endpoint
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
if {![llength $ends]} {
  error "no timed path"
}
set figures {}
set unclassified {}
foreach path_end $ends {
  set path [$path_end path]
  set start [start_name $path]
  set end [get_full_name [$path_end pin]]
  set slack [expr {[$path_end slack] * 1e12}]
  set class ""
  foreach {name start_patterns end_patterns} $classes {
    if {[matches $start $start_patterns] && [matches $end $end_patterns]} {
      set class $name
      break
    }
  }
  if {$class eq ""} {
    lappend unclassified "$start -> $end"
    continue
  }
  dict update figures $class entry {
    dict incr entry endpoints
    if {$slack < 0} {
      dict incr entry failing
      dict set entry tns [expr {[value_or $entry tns 0.0] + $slack}]
    }
    if {![dict exists $entry worst] || $slack < [dict get $entry worst]} {
      dict set entry worst $slack
      dict set entry pin [get_full_name [$path_end pin]]
      dict set entry start $start
    }
  }
}
if {[llength $unclassified]} {
  error "[llength $unclassified] endpoints in no class, the first: [lindex $unclassified 0]"
}

# worst path of each class
# Depth counts the cells from the launching register or port to the
# endpoint. Wire is the delay from each driver's output to the next input.
proc path_detail {pin} {
  set target [get_ports -quiet $pin]
  if {![llength $target]} {
    set target [get_pins $pin]
  }
  sta::redirect_string_begin
  report_checks -to $target -format json -group_path_count 1
  set text [sta::redirect_string_end]
  set check [lindex [dict get [json::json2dict $text] checks] 0]
  set points [dict get $check source_path]
  set cells 0
  set wire 0.0
  set cell_delay 0.0
  set vts {}
  set drives {}
  set previous ""
  if {[dict exists $check source_clock_path]} {
    set previous [dict get [lindex [dict get $check source_clock_path] end] arrival]
  }
  foreach point $points {
    set arrival [dict get $point arrival]
    set cell [dict get $point cell]
    if {$previous ne ""} {
      if {[dict exists $point capacitance]} {
        set cell_delay [expr {$cell_delay + $arrival - $previous}]
        if {[string match *ASAP7* $cell]} {
          incr cells
          if {![regexp {_([A-Z]+)$} $cell -> vt]} {
            set vt ?
          }
          dict incr vts $vt
          if {![regexp {x(\d+[a-z]*)_} $cell -> drive]} {
            set drive ?
          }
          dict incr drives $drive
        }
      } else {
        set wire [expr {$wire + $arrival - $previous}]
      }
    }
    set previous $arrival
  }
  set total [expr {$wire + $cell_delay}]
  return [list cells $cells delay [expr {$total * 1e12}] wire [expr {$wire * 1e12}] \
    wire_pct [expr {$total > 0 ? 100.0 * $wire / $total : 0}] vts $vts drives $drives]
}

set lines {}
lappend lines "level $level, period [get_property [get_clocks clk] period] ps, SS, mode func"
lappend lines [format "%-22s %9s %10s %8s %9s %6s %9s %6s  %-16s %s" class worst_ps tns_ps failing endpoints depth delay_ps wire% thresholds drives]
foreach {name start_patterns end_patterns} $classes {
  if {![dict exists $figures $name] || [dict exists $figures $name done]} continue
  dict set figures $name done 1
  set entry [dict get $figures $name]
  set detail [path_detail [dict get $entry pin]]
  lappend lines [format "%-22s %9.1f %10.1f %8d %9d %6d %9.1f %6.1f  %-16s %s" $name [dict get $entry worst] \
    [value_or $entry tns 0.0] [value_or $entry failing 0] [dict get $entry endpoints] \
    [dict get $detail cells] [dict get $detail delay] [dict get $detail wire_pct] \
    [join [lmap {key value} [dict get $detail vts] {string cat $key: $value}] ,] \
    [join [lmap {key value} [lsort -stride 2 -index 0 [dict get $detail drives]] {string cat x$key: $value}] ,]]
  lappend lines [format "%-22s worst from %s to %s" "" [dict get $entry start] [dict get $entry pin]]
}
with_output_to_variable summary {report_worst_slack -max}
lappend lines [string trim $summary]
with_output_to_variable summary {report_tns}
lappend lines [string trim $summary]

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
