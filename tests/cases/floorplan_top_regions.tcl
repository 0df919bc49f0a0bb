# deliberately wrong top region: sized at 75%, one configuration register moved
# west into the spine, and 2,500 extra cells piled into the region
set top_utilization 0.75
set block_db [ord::get_db_block]
foreach moved [[$block_db findRegion east_region] getRegionInsts] {
  if {[string match u_config.* [$moved getName]]} break
}
$moved setLocation [ord::microns_to_dbu 100.0] [ord::microns_to_dbu 2.16]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set box [lindex [[$block_db findRegion top_region] getBoundaries] 0]
for {set i 0} {$i < 2500} {incr i} {
  set inst [odb::dbInst_create $block_db $master extra_$i]
  $inst setLocation [expr {[$box xMin] + $i % 40 * 1200}] [expr {[$box yMin] + $i / 40 * 270}]
  $inst setPlacementStatus PLACED
}
