source flow/lib/common.tcl
source flow/xbar_top/back_end.tcl
source flow/lib/layout.tcl
source flow/xbar_top/spares.tcl

# Setup slack and late arrival of every cell pin of the spare top in
# BASE_DIR, for the choice of the point where the metal change joins.
set base_dir $::env(BASE_DIR)
read_spare_libraries
read_db $base_dir/6_final.odb
set ::clock_tree_built 1
read_constraints func
set_layer_parasitics
foreach corner $corners {
  read_spef -corner $corner $base_dir/6_final.spef
}
report_corners metal_timing

set count 0
set handle [open $build_dir/metal_timing.txt.tmp w]
puts $handle "# pin slack_max_ps arrival_max_ps"
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isFiller] || [[$inst getMaster] getType] ne "CORE"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      error "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set slack [get_property $pin slack_max]
    set arrival [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    puts $handle "[$inst getName]/[[$iterm getMTerm] getName] $slack $arrival"
    incr count
  }
}
close $handle
file rename -force $build_dir/metal_timing.txt.tmp $build_dir/metal_timing.txt
puts "pins written $count"
