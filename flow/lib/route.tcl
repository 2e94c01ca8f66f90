# Global routing and repair on its parasitics, detailed routing, then fill

source [file dirname [file normalize [info script]]]/setup.tcl
load_stage 4_cts
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repaired cells are routed again incrementally
global_route -start_incremental
repair_timing -setup -hold -hold_margin $hold_margin -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose
check_stage
save_stage 5_route
