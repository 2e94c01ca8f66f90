# obc_top routing: global route and repair on its parasitics, fill, detailed route, antennas
source [file dirname [file normalize [info script]]]/../lib/setup.tcl
source $level_dir/checks.tcl
load_stage 4_cts
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

proc report_slack {label} {
  utl::info FLW 70 [format "%s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

# global route
# Signals stay on M2 to M7; M8 and M9 carry the supply mesh alone.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "global route"

# repair on global-route parasitics, with the repaired cells routed again incrementally.
# Buffer removal stays off: in the first run with the scripted trunk, setup repair removed
# buffers while its worst slack swung between -82 and -965 ps, and 70 moves in the incremental
# router stopped on an edge usage of 65535 (GRT-0228), an underflow.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin 20 -max_buffer_percent 40 -verbose
set_dont_use $hold_cells
repair_design
repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
report_slack "global route, repaired"
global_connect
check_placement -verbose
save_stage 5_1_grt

# Fill goes in ahead of the detailed route, so that the router sees the decap cells' metal.
filler_placement $fill_cells
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt -verbose 1

# ASAP7's technology LEF carries no antenna rules, so this finds nothing today. The library has
# no diode cell either, so a violation would be repaired by layer jumpers and routed again.
set antennas [check_antennas -report_file $build_dir/reports/5_3_antenna.rpt]
utl::info FLW 71 "$antennas antenna violations after detailed route"
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_placement
  check_placement -verbose
  detailed_route -output_drc $build_dir/reports/5_3_route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $build_dir/reports/5_3_antenna.rpt]
  utl::info FLW 72 "$antennas antenna violations after the second detailed route"
}

global_connect
check_top_stage
save_stage 5_route
