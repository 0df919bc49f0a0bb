source flow/lib/common.tcl
source flow/$block/back_end.tcl
source flow/lib/layout.tcl

foreach lef $::env(SPARE_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]

# every net of the base held as special wiring, shape for shape
set held 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set tie_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[string match spare_low_* [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      error "tie net [$net getName] is routed already"
    }
    lappend tie_nets $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          if {[$shape getTechVia] eq "NULL"} {
            error "[$net getName] has a via that is not a technology via"
          }
          set point [odb::dbWirePathShape_point_get $path_shape]
          odb::dbSBox_create $special [$shape getTechVia] [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    odb::dbWire_destroy [$net getWire]
  }
  $net setSpecial
  incr held
}
puts "nets held as special wiring $held, tie nets [llength $tie_nets]"

# tie wires on M2 and M3 only, so that they stay inside their group
set_routing_layers -signal M2-M3
global_route -verbose
set drc_report $build_dir/reports/5_spare.tie_route.drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 12 -verbose 1
if {![file exists $drc_report]} {
  close [open $drc_report w]
}
if {[check_routes $drc_report]} {
  error "tie nets are not routed clean"
}
write_def $::env(SPARE_ROUTED_DEF)
