# Late clock arrival at register clock pins, by clock and scene. A path's
# tag names its scene and clock, as in "24 SS ^max clk ^ (clock prop) ...".
namespace eval clock_arrival {
  proc at_vertex {vertex rf} {
    set times {}
    set paths [$vertex path_iterator $rf max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\d+ (\S+) \S+ (\S+) } [$path tag] -> scene clock]} {
        dict set times $clock $scene [$path arrival]
      }
    }
    $paths finish
    return $times
  }

  proc latencies {{skip_masters {}}} {
    sta::update_timing 1
    set latencies {}
    foreach pin [all_registers -clock_pins] {
      if {[lsearch -exact $skip_masters [get_property [get_cells -of_objects $pin] ref_name]] >= 0} continue
      set name [get_full_name $pin]
      dict for {clock by_scene} [at_vertex [lindex [$pin vertices] 0] rise] {
        dict for {scene time} $by_scene {
          dict set latencies $clock $name $scene $time
        }
      }
    }
    return $latencies
  }
}

# mean late arrival of a clock over its registers, in ps, at the one scene loaded
proc mean_clock_arrival {clock} {
  set times {}
  dict for {pin by_scene} [dict get [::clock_arrival::latencies] $clock] {
    dict for {scene time} $by_scene {
      lappend times [sta::time_sta_ui $time]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
