# threshold swaps on the routed top of release 1.6.1
# Each line of RESET_SWAPS names a cell and the master it takes, of the same
# footprint and pins, so no cell moves and no wire changes. Sign-off of run
# top-reset-9 read a slew of 330.9 ps at SS against the limit of 320 ps on
# the read nets of ports 17 and 4 of the start control, whose INVx1 cells
# gained the patch's loads; a faster threshold of the same size drives them
# harder.
source flow/lib/common.tcl

read_db $build_dir/5_eco2.odb
set block [ord::get_db_block]
set handle [open $::env(RESET_SWAPS)]
set swapped 0
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "$master_name is not of the size of [$old getName] ($name)"
  }
  $inst swapMaster $master
  puts "$name: [$old getName] to $master_name"
  incr swapped
}
close $handle
if {!$swapped} {
  error "no swap in $::env(RESET_SWAPS)"
}
save_stage 5_swaps
