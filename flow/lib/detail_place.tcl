# Electrical repair and detailed placement

source [file dirname [file normalize [info script]]]/setup.tcl
load_stage 3_1_place_gp

estimate_parasitics -placement
repair_design
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

report_stage 3_place
check_stage
save_stage 3_place
