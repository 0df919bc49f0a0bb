yosys -import

set block $::env(BLOCK)
set out $::env(BUILD_DIR)
source flow/lib/platform.tcl
source flow/$block/setup.tcl
if {[info exists ::env(RTL_LIST)] && $::env(RTL_LIST) ne ""} {
  set rtl_list $::env(RTL_LIST)
}
# a level may be built from a module of another name
if {![info exists module]} {
  set module $design
}

# kit cells as black boxes
set libraries [liberty_files $corner $flavors]
foreach library $libraries {
  read_liberty -overwrite -setattr liberty_cell -lib $library
}

# sources in compile order
set sources {}
set list_dir [file dirname $rtl_list]
set handle [open $rtl_list]
foreach line [split [read $handle] \n] {
  set line [string trim [regsub {//.*|#.*} $line ""]]
  if {$line eq ""} continue
  if {[file exists $line]} {
    lappend sources $line
  } elseif {[file exists $list_dir/$line]} {
    lappend sources $list_dir/$line
  } else {
    error "$rtl_list names $line, which does not exist"
  }
}
close $handle

set slang_args [list --top $module -D SYNTHESIS --ignore-assertions]
foreach {name value} $rtl_parameters {
  lappend slang_args -G $name=$value
}
foreach name $black_boxes {
  lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $module

# registers that share a D input but drive separate branches
# opt_merge folds equal registers into one unless they carry keep, and the
# attribute must be set on the flop cells, which exist only after proc.
if {[info exists kept_registers] && $kept_registers ne ""} {
  yosys proc
  setattr -set keep 1 {*}$kept_registers
}

# generic synthesis
if {$flatten} {
  synth -top $module -flatten
} else {
  synth -top $module
}
yosys rename -wire

# Black boxes keep the parameters of their RTL, which a netlist reader
# would reject.
foreach name $black_boxes {
  set dump [tee -q -s result.string dump $module/t:$name]
  foreach {line parameter} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $parameter $module/t:$name
  }
}
opt_clean -purge

# flops from the first flavor
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [sequential_liberty $corner [lindex $flavors 0]] {*}$dont_use_args
opt

# logic
set liberty_args {}
foreach library $libraries {
  lappend liberty_args -liberty $library
}
set first [lindex $flavors 0]
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$first"
puts $handle "set_load 3.898"
close $handle
abc -D $clock_period -script $::env(FLOW_HOME)/scripts/abc_speed.script \
  -constr $constraints {*}$liberty_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$first H -locell TIELOx1_ASAP7_75t_$first L
insbuf -buf BUFx2_ASAP7_75t_$first A Y
check -assert -mapped

# counts
tee -q -o $out/synth_stat.txt stat {*}$liberty_args
set cells [llength [tee -q -s result.string select -list $module/t:*]]
set flops [llength [tee -q -s result.string select -list $module/t:DFF*_ASAP7_75t_* $module/t:SDF*_ASAP7_75t_*]]
set gates [llength [tee -q -s result.string select -list $module/t:ICG*_ASAP7_75t_*]]
set handle [open $out/synth_stat.txt a]
puts $handle "\n$design cells $cells flops $flops clock_gates $gates"
close $handle
puts "$design cells $cells flops $flops clock_gates $gates"

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v.tmp
file rename -force $out/1_synth.v.tmp $out/1_synth.v
