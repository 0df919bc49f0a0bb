# deliberately damaged spine: every tile raised by 3 um, tile 3's ctl_write[0]
# repeater moved under tile 4, and tile 2's rst taken from tile 3's register
set block_db [ord::get_db_block]
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + [ord::microns_to_dbu 3.0]}]
    $inst setPlacementStatus FIRM
  }
}
set repeater [$block_db findInst spine_ctl_write_0_tile3]
lassign [$repeater getLocation] x y
$repeater setPlacementStatus PLACED
$repeater setLocation [expr {$x + [ord::microns_to_dbu 81.648]}] $y
$repeater setPlacementStatus FIRM
set pin [[$block_db findInst u_tile2] findITerm rst]
$pin disconnect
$pin connect [[[$block_db findInst u_tile3] findITerm rst] getNet]
