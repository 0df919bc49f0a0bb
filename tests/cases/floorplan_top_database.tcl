# deliberately damaged database: u_tile1 moved onto u_tile0 and u_tile3 moved 4 um east,
# which overlaps two tiles and widens a channel to about 14 um
set block_db [ord::get_db_block]
set tile0 [$block_db findInst u_tile0]
set tile1 [$block_db findInst u_tile1]
set tile3 [$block_db findInst u_tile3]
lassign [$tile0 getLocation] x y
$tile1 setPlacementStatus PLACED
$tile1 setLocation [expr {$x + 1000}] $y
lassign [$tile3 getLocation] x y
$tile3 setPlacementStatus PLACED
$tile3 setLocation [expr {$x + 4000}] $y
[[$block_db findInst u_tile5] findITerm VSS] disconnect
