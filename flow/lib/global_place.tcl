# Global placement, then scan chains by location

source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_lib/scan.tcl
load_stage 2_floorplan

# Synthesis buffers go, since repair after placement buffers on real distances.
remove_buffers

global_placement -timing_driven -density $place_density

if {$scan_chains > 0} {
  scan_stitch $scan_chains
  scan_buffer_enable
}

# Port buffers come after the chains, so that the scan ports get theirs too.
buffer_ports -inputs -outputs
global_connect

report_stage 3_1_place_gp
check_stage
save_stage 3_1_place_gp
