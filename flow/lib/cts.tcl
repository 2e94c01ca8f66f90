# Clock tree, then setup and hold repair against the propagated clock

source [file dirname [file normalize [info script]]]/setup.tcl
load_stage 3_place

# The platform's clock wire estimate (51 ohm/um) is for thin layers; the tree runs on M5.
set_wire_rc -clock -layer M5

repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]

# Port budgets count from the tree's mean arrival, so the SDC is read again now.
set ::clock_tree_built 1
read_constraints

estimate_parasitics -placement
repair_clock_nets
detailed_placement

estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

report_stage 4_cts
report_clock_skew
report_worst_slack -min -digits 1
check_stage
save_stage 4_cts
