source [file dirname [file normalize [info script]]]/../lib/setup.tcl
source $level_dir/helper.tcl
