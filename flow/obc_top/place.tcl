# obc_top placement: global, electrical repair, detailed
source [file dirname [file normalize [info script]]]/../lib/setup.tcl
load_stage 2_floorplan

# every switching port gets its own buffer next to the pin
buffer_ports

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
repair_design
save_stage 3_1_place_gp

detailed_placement
check_placement -verbose
save_stage 3_place

report_stage 3_place
source $level_dir/paths.tcl
