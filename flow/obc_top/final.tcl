# obc_top hand-off: database, netlist, DEF and SDC of the routed top, then its extracted timing
source [file dirname [file normalize [info script]]]/../lib/setup.tcl
source $flow_lib/scan.tcl
source $level_dir/scan.tcl
source $level_dir/checks.tcl
# the ECO stage's third round, or the stage that FINAL_FROM names
set final_from 5_5_fix
if {[info exists ::env(FINAL_FROM)] && $::env(FINAL_FROM) ne ""} {
  set final_from $::env(FINAL_FROM)
}
load_stage $final_from

# A cell that the resizer copies inside a feeder's module gets a top-level name with a '/' in it
# (clone_1_u_feeder3/_504_, and its net clonenet_1_u_feeder3/_249_). A SPEF reader takes the '/'
# as the hierarchy divider and finds no such module instance, so every session that read the
# final SPEF of top-clock-eco-4 lost those two nets' parasitics (STA-1650). Such names, whose
# first part names no module instance, take '_' for each unescaped '/'.
set block [ord::get_db_block]
set module_names [lmap module [$block getModInsts] {$module getName}]
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  # an escaped '\/', as the tree builder's buffer names have, is no divider
  if {![regexp {^((?:[^/\\]|\\.)*)/} $name -> first] || $first in $module_names} continue
  $object rename [regsub -all {(^|[^\\])/} $name {\1_}]
  incr renamed
}
utl::info FLW 115 "$renamed cell and net names with a '/' outside the module instances renamed."
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

# The platform gives M8 and M9 no resistance, which stops any drop analysis on the mesh; these
# are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

top_scan_check $scan_chains
check_top_stage

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical_cells [concat $fill_cells [list $tap_cell]]
write_verilog -remove_cells $physical_cells $build_dir/6_final.v
write_sdc -no_timestamp $build_dir/6_final.sdc

# timing on extracted parasitics, one file a corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
# ASAP7 has one set of extraction rules, so every corner reads the same SPEF.
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
set file $build_dir/reports/6_final.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $file
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $file
utl::info FLW 80 [format "extracted: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
report_worst_slack -max -digits 1 >> $file
report_worst_slack -min -digits 1 >> $file
report_tns -digits 1 >> $file
report_clock_skew >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
report_design_area >> $file
utl::info FLW 33 [report_vt_share]
