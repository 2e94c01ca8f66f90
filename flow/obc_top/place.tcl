# obc_top detailed placement: electrical and setup repair on the placed cells, then legal sites
source [file dirname [file normalize [info script]]]/../lib/setup.tcl
source $level_dir/checks.tcl
load_stage 3_1_place_gp

estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
global_connect

# Global placement has kept the channels at a fifth of their sites. The legalizer treats any
# hard blockage as full, so the blockages turn soft, and the port buffers above the middle
# channel find their sites.
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}

detailed_placement

# a second round on the legal positions, and legal sites for what it changed
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

report_stage 3_place
check_top_stage
save_stage 3_place

source $level_dir/paths.tcl
