source flow/lib/common.tcl
source flow/$block/back_end.tcl
source flow/lib/layout.tcl
source flow/lib/spare_sites.tcl

foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_DEF)
set block [ord::get_db_block]
set routed_nets [split [string trim [exec cat $::env(METAL_NETS)]] "\n"]

# every other net held as special wiring, shape for shape
set held [hold_other_nets $routed_nets]
puts "nets held as special wiring $held, nets to route [llength $routed_nets]"

# keep-outs where an earlier round broke a rule that the router does not
# check against special wiring
set keepouts 0
foreach line [split [string trim [exec cat $::env(METAL_KEEPOUTS)]] "\n"] {
  if {$line eq ""} continue
  lassign $line layer_name x0 y0 x1 y1
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "keep-out on unknown layer $layer_name"
  }
  odb::dbObstruction_create $block $layer [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  incr keepouts
}
puts "keep-outs $keepouts"

if {[route_alone $::env(METAL_LAYERS) $::env(METAL_DRC_REPORT)]} {
  error "the changed nets are not routed clean"
}
write_def $::env(METAL_ROUTED_DEF)
