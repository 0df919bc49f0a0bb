set block $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
source flow/lib/platform.tcl
source flow/$block/setup.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl

set_thread_count $thread_count
file mkdir $build_dir/reports

proc read_kit {} {
  global tech_lef flavors corner
  suppress_message STA 1212
  read_lef $tech_lef
  foreach lef [cell_lefs $flavors] {
    read_lef $lef
  }
  foreach library [liberty_files $corner $flavors] {
    read_liberty $library
  }
}

# A name in an SDC that matches nothing is only a warning in OpenSTA, so
# the log of read_sdc is searched and the stage stops on the first one.
proc read_constraints {mode {sdc ""}} {
  global design
  if {$sdc eq ""} {
    set sdc constraints/$design.$mode.sdc
  }
  tee -variable sdc_log [list read_sdc $sdc]
  set misses [regexp -all -inline -line {^.*(?:not found|matched no|no \S+ matched).*$} $sdc_log]
  if {[llength $misses]} {
    foreach line $misses {
      puts stderr "FLOW-SDC $line"
    }
    error "$sdc: [llength $misses] names match nothing"
  }
}

proc set_layer_parasitics {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb.tmp
  file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
}
