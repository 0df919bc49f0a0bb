# The tile's setup raises the thread count to 6, so the count that
# openroad -threads gave is set again after it.
set threads [thread_count]
source flow/lib/common.tcl
source flow/$block/back_end.tcl
source flow/lib/layout.tcl
source flow/lib/timing_model.tcl
set_thread_count $threads

# A speed grade's level hands off views named by its module.
set view_name [expr {[info exists module] ? $module : $design}]

set step $::env(HANDOFF_STEP)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set spef $handoff_dir/$view_name.spef
file mkdir $handoff_dir $work_dir

# A corner step writes one Liberty corner, and the SS step also the layout
# views and the parasitics. A mode step writes that mode's SDC at SS and FF,
# the flow's own corners.
if {$step in {SS TT FF}} {
  set step_corners [list $step]
} elseif {$step in {func shift}} {
  set step_corners $corners
} else {
  error "handoff: unknown step $step"
}

# inputs
set inputs [list $build_dir/6_final.odb]
if {$step eq "SS"} {
  lappend inputs $build_dir/6_final.gds $build_dir/6_final.v
} else {
  lappend inputs $spef
}
foreach corner $step_corners {
  lappend inputs {*}[liberty_files $corner [concat $flavors $clock_flavors]]
  foreach box $black_boxes {
    lappend inputs $::env(TILE_VIEWS)/${box}_$corner.lib
  }
}
foreach input $inputs {
  if {![file isfile $input] || [file size $input] == 0} {
    error "handoff: $design needs $input, which is missing or empty"
  }
}

# libraries
# The tile is a hard block of the top, timed by its own model of the same corner.
read_libraries $step_corners
foreach corner $step_corners {
  foreach box $black_boxes {
    read_liberty -corner $corner $::env(TILE_VIEWS)/${box}_$corner.lib
  }
}
read_db $build_dir/6_final.odb

# layout, netlist and pins
# They are written ahead of extraction, which drops the router's patches.
if {$step eq "SS"} {
  file copy -force $build_dir/6_final.gds $handoff_dir/$view_name.gds
  file copy -force $build_dir/6_final.v $handoff_dir/$view_name.v
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$view_name.lef.tmp
  file rename -force $handoff_dir/$view_name.lef.tmp $handoff_dir/$view_name.lef

  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set edges {north {} south {} east {} west {}}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
      error "handoff: pin $name has [llength $bpins] shapes"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMax] == [$die yMax]} {
      set side north
      set along $x
    } elseif {[$box yMin] == [$die yMin]} {
      set side south
      set along $x
    } elseif {[$box xMax] == [$die xMax]} {
      set side east
      set along $y
    } elseif {[$box xMin] == [$die xMin]} {
      set side west
      set along $y
    } else {
      error "handoff: pin $name lies on no edge of the die"
    }
    dict lappend edges $side [list $along $name [string tolower [$bterm getIoType]] \
      [[$box getTechLayer] getName] [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  }
  set table [open $handoff_dir/$view_name.pins.csv.tmp w]
  puts $table "pin,direction,side,layer,x_um,y_um,order"
  dict for {side pins} $edges {
    set order 0
    foreach pin [lsort -integer -index 0 [lsort -dictionary -index 1 $pins]] {
      lassign $pin along name direction layer x y
      puts $table [format "%s,%s,%s,%s,%.3f,%.3f,%d" $name $direction $side $layer $x $y [incr order]]
    }
  }
  close $table
  file rename -force $handoff_dir/$view_name.pins.csv.tmp $handoff_dir/$view_name.pins.csv

  # parasitics
  # The kit's extraction rules hold one process corner, so this one
  # extraction serves SS, TT and FF alike.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef.tmp
  file rename -force $spef.tmp $spef
}

foreach corner $step_corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1

if {$step in {func shift}} {
  # sdc of the mode
  read_constraints $step
  write_sdc -no_timestamp -digits 3 $handoff_dir/$view_name.$step.sdc.tmp
  file rename -force $handoff_dir/$view_name.$step.sdc.tmp $handoff_dir/$view_name.$step.sdc
} else {
  # timing model
  # The model is read from a copy of the functional SDC without
  # set_driving_cell, because write_timing_model adds a port driver's delay
  # to every arc. The tile's SDC leaves its drivers out by itself, the top's
  # does not.
  set ::view_without_drivers 1
  set source [open constraints/$design.func.sdc]
  set lines [split [read $source] \n]
  close $source
  set sdc $work_dir/$design.func.no_drivers.sdc
  set copy [open $sdc w]
  puts -nonewline $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
  close $copy
  read_constraints func $sdc

  write_sdc -no_timestamp $work_dir/$design.$step.model.sdc
  set written [open $work_dir/$design.$step.model.sdc]
  set model_sdc [read $written]
  close $written
  if {[string first set_driving_cell $model_sdc] >= 0} {
    error "handoff: $design still has port drivers for its timing model"
  }

  write_timing_model -library_name ${view_name}_$step -cell_name $view_name $handoff_dir/${view_name}_$step.lib.tmp
  add_derates_to_checks $handoff_dir/${view_name}_$step.lib.tmp $step
  file rename -force $handoff_dir/${view_name}_$step.lib.tmp $handoff_dir/${view_name}_$step.lib
}
