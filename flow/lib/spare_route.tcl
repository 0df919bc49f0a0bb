source flow/lib/common.tcl
source flow/$block/back_end.tcl
source flow/lib/layout.tcl
source flow/lib/spare_sites.tcl

foreach lef $::env(SPARE_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]

# every net of the base held as special wiring, shape for shape
set tie_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [string match spare_low_* [$net getName]]} {
    lappend tie_nets [$net getName]
  }
}
set held [hold_other_nets $tie_nets]
puts "nets held as special wiring $held, tie nets [llength $tie_nets]"

# tie wires on M2 and M3 only, so that they stay inside their group
if {[route_alone M2-M3 $build_dir/reports/5_spare.tie_route.drc.rpt]} {
  error "tie nets are not routed clean"
}
write_def $::env(SPARE_ROUTED_DEF)
