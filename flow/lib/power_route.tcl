source flow/lib/common.tcl
source flow/$block/back_end.tcl
source flow/lib/layout.tcl
source flow/lib/spare_sites.tcl

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)
set block [ord::get_db_block]
set routed_nets [split [string trim [exec cat $::env(POWER_NETS)]] "\n"]

# every other net held as special wiring, shape for shape
set held [hold_other_nets $routed_nets]
puts "nets held as special wiring $held, nets to route [llength $routed_nets]"

# keep-outs where an earlier round broke a rule that the router does not
# check against special wiring
set keepouts 0
foreach line [split [string trim [exec cat $::env(POWER_KEEPOUTS)]] "\n"] {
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

# The routes are written even when some nets are not clean, so that the
# stage keeps the nets that are and gives up only the others. Nets left
# without a wire are listed beside the router's report.
set failed [route_alone $::env(POWER_LAYERS) $::env(POWER_DRC_REPORT)]
set handle [open $::env(POWER_DRC_REPORT).open w]
foreach name $routed_nets {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    puts $handle $name
  }
}
close $handle
write_def $::env(POWER_ROUTED_DEF)
if {$failed} {
  error "the changed nets are not routed clean"
}
