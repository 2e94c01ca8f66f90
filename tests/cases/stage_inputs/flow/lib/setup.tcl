set flow_lib [file dirname [file normalize [info script]]]
set level_dir [file dirname $flow_lib]/demo
