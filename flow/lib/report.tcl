# Timing of a stage in the flow's mode, with its worst paths

source [file dirname [file normalize [info script]]]/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
load_stage $stage
if {[string index $stage 0] > 3} {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_constraints
}

estimate_parasitics -placement
set file $build_dir/reports/$stage.timing.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $file
report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1 >> $file
report_tns -digits 1 >> $file
report_worst_slack -min -digits 1 >> $file
