# Yosys synthesis of one level, run as: yosys -c flow/lib/synth.tcl
yosys -import

set flow_lib [file dirname [file normalize [info script]]]
source $flow_lib/platform.tcl
source $flow_lib/defaults.tcl
source [file dirname $flow_lib]/$::env(LEVEL)/setup.tcl
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports

# unpacked slow-corner Liberty, for ABC
set liberty_dir $build_dir/liberty
file mkdir $liberty_dir
set liberty {}
foreach file [liberty_files ss] {
  set target $liberty_dir/[file rootname [file tail $file]]
  if {[file extension $file] ne ".gz"} {
    set target $liberty_dir/[file tail $file]
  }
  if {![file exists $target]} {
    if {[file extension $file] eq ".gz"} {
      exec gzip -dc $file > $target
    } else {
      file copy $file $target
    }
  }
  lappend liberty $target
}
set seq_liberty [lsearch -inline -glob $liberty *SEQ_LVT_SS*]

# cells and macros as black boxes
set macro_ss {}
if {[dict exists $macro_liberty ss]} {
  set macro_ss [dict get $macro_liberty ss]
}
foreach file [concat $liberty $macro_ss] {
  read_liberty -lib -overwrite $file
}

# design
set slang_args [list --top $design --keep-hierarchy --ignore-assertions]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $design

# kept modules under their own names; the front end appends the instance path
foreach module $synth_keep_modules {
  set names [tee -q -s result.string select -list-mod "$module\$*"]
  if {[llength $names] == 1} {
    yosys rename [lindex $names 0] $module
    chtype -map [lindex $names 0] $module
  }
  setattr -mod -set keep_hierarchy 1 $module
}

# generic synthesis
synth -flatten -top $design -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# registers named after the signals that they hold, for the placement and scan scripts
yosys rename -wire -suffix _reg t:\$_*DFF*

# Register enables become clock gates. Their SE pins are tied low here and taken to scan_en by
# the scan script.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# flops, only those with a scan twin
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
set handle [open $seq_liberty]
set flop_dont_use {}
foreach {match cell} [regexp -all -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} [read $handle]] {
  if {$cell ni $flop_cells} {
    lappend flop_dont_use -dont_use $cell
  }
}
close $handle
dfflibmap -liberty $seq_liberty {*}$flop_dont_use
opt

# logic
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver_cell"
puts $handle "set_load $abc_load"
close $handle
set liberty_args {}
foreach file $liberty {
  lappend liberty_args -liberty $file
}
setundef -zero
abc -D $abc_delay_target -constr $constraints {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# constants and feedthroughs
hilomap -singleton -hicell {*}[lrange $tie_cells 0 1] -locell {*}[lrange $tie_cells 2 3]
insbuf -buf {*}$feedthrough_buffer
opt_clean -purge

# reports and netlist
tee -o $build_dir/reports/synth_check.txt check -assert -mapped
foreach file $macro_ss {
  lappend liberty_args -liberty $file
}
tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noexpr -noattr -nohex -nodec $build_dir/1_synth.v
