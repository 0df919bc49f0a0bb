proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# DFFHQNxN becomes SDFHxN of the same flavor. The scan input stays open
# until the chains are stitched after global placement.
proc replace_scan_flops {enable_port skip_patterns} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $enable_port]
  set replaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} continue
    set name [$inst getName]
    set skip 0
    foreach pattern $skip_patterns {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
      error "no scan flop for [$master getName]"
    }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable
    incr replaced
  }
  return $replaced
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Flops are ordered in a serpentine over bands of rows and cut into equal
# chains, so each chain covers a band of the block and its hops are short.
proc stitch_scan_chains {in_format out_format chains limit} {
  set block [ord::get_db_block]
  set flops [scan_flops]
  set count [llength $flops]
  if {$count > $chains * $limit} {
    error "$count scan flops exceed $chains chains of $limit"
  }
  set band [expr {[ord::microns_to_dbu 10.8]}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  set lengths {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $chains}]
    set previous [port_net [format $in_format $chain]]
    for {set i $start} {$i < $end} {incr i} {
      set inst [lindex $ordered $i 2]
      set scan_in [$inst findITerm SI]
      if {[$scan_in getNet] ne "NULL"} {
        $scan_in disconnect
      }
      $scan_in connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    connect_scan_out [format $out_format $chain] $previous
    lappend lengths [expr {$end - $start}]
    set start $end
  }
  return $lengths
}

# The port's old net is left with the constant cell of the netlist and its
# buffer, which are removed once they drive nothing else.
proc connect_scan_out {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old eq $net} return
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead_net $old
  }
  $bterm connect $net
}

proc remove_dead_net {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_net $input
    }
  }
}

# A chain is followed from its scan input through buffers and inverters
# that repair may have put between a flop and the next one's SI.
proc next_scan_flop {net} {
  set nets [list $net]
  for {set hop 0} {$hop < 16 && [llength $nets]} {incr hop} {
    set following {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend following [$output getNet]
            }
          }
        }
      }
    }
    set nets $following
  }
  return ""
}

proc scan_chain_lengths {in_format chains} {
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [port_net [format $in_format $chain]]
    set length 0
    set seen {}
    while {$net ne "NULL"} {
      set next [next_scan_flop $net]
      if {$next eq "" || [dict exists $seen $next]} break
      dict set seen $next 1
      incr length
      set net [[$next findITerm QN] getNet]
    }
    lappend lengths $length
  }
  return $lengths
}
