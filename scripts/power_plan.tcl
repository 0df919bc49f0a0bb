source flow/lib/platform.tcl
source flow/lib/power_changes.tcl

# Power at TT of a level before and after its planned changes, with the
# activity and port loads of a sign-off run of the base, as the sum of every
# cell's power, which is how sign-off adds it up. The changes are made on
# the netlist alone, so a buffer taken out leaves its output wire behind.
# PLAN_BASE is the base's folder, PLAN_SIGNOFF the sign-off run's folder and
# PLAN_CHANGES the plan; a macro's power comes from PLAN_MACRO_LIB.
set base_dir $::env(PLAN_BASE)
set signoff_dir $::env(PLAN_SIGNOFF)
foreach file [list $base_dir/6_final.odb $signoff_dir/parasitics/TT.spef $signoff_dir/power/ports.sdc \
    $signoff_dir/activity/activity.tcl $::env(PLAN_CHANGES)] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

suppress_message STA 1212
foreach library [liberty_files TT {R L SL}] {
  read_liberty $library
}
if {[info exists ::env(PLAN_MACRO_LIB)]} {
  read_liberty $::env(PLAN_MACRO_LIB)
}
read_db $base_dir/6_final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $signoff_dir/parasitics/TT.spef] 1]
read_spef $signoff_dir/parasitics/TT.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff_dir/power/ports.sdc
namespace eval ::so {}
source $signoff_dir/activity/activity.tcl

proc total_power {} {
  set sums {0 0 0 0}
  foreach inst [sta::network_leaf_instances] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    set sums [lmap sum $sums value $power {expr {$sum + $value}}]
  }
  return $sums
}

# sizes of the change: cells, nets whose pins move or that go with a
# buffer taken out, and freed sites, which new fill cells take, at most one
# a site
set before [total_power]
set changes [read_changes $::env(PLAN_CHANGES)]
set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
set counts [dict create remove 0 resize 0 threshold 0]
set nets {}
set sites 0
foreach change $changes {
  lassign $change kind name master
  set inst [find_power_inst $name]
  set old [[$inst getMaster] getName]
  if {$kind eq "remove"} {
    dict set nets [[[$inst findITerm A] getNet] getName] 1
    dict set nets [[[$inst findITerm Y] getNet] getName] 1
    incr sites [expr {[[$inst getMaster] getWidth] / $site_width}]
    take_out $inst
    dict incr counts remove
    continue
  }
  if {[same_pins $old $master]} {
    dict incr counts threshold
  } else {
    dict incr counts resize
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      dict set nets [[$iterm getNet] getName] 1
    }
  }
  incr sites [expr {([[$inst getMaster] getWidth] - [[[ord::get_db] findMaster $master] getWidth]) / $site_width}]
  # The plan is a netlist; the flow's marks of clock and spare cells keep
  # nothing here.
  $inst setDoNotTouch 0
  replace_cell [sta_cell $inst] $master
}
set after [total_power]
puts [format "plan cells_removed %d cells_resized %d threshold_only %d nets_rerouted %d freed_sites %d" \
  [dict get $counts remove] [expr {[dict get $counts resize] + [dict get $counts threshold]}] \
  [dict get $counts threshold] [dict size $nets] $sites]
foreach label {before after} {
  lassign [set $label] internal switching leakage total
  puts [format "plan %s total_mw %.4f internal_mw %.4f switching_mw %.4f leakage_mw %.4f" $label \
    [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
}
puts "plan changes [llength $changes]"
