# obc_tile floorplan: scan swap, die, pins, taps, power grid and register slots

source [file dirname [file normalize [info script]]]/../lib/setup.tcl
source $flow_lib/scan.tcl
load_netlist

# scan flops and clock gate test enables, so that the utilization counts the scan netlist
scan_swap
scan_tie_clock_gates

# die
initialize_floorplan -die_area $die_area -core_area $core_area -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
routing_layers
repair_tie_fanout -separation 5 [lindex [get_lib_pins [join [lrange $tie_cells 2 3] /]] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins [join [lrange $tie_cells 0 1] /]] 0]

set unit [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}
lassign $core_area core_west core_south core_east core_north
set utilization [expr {$cell_area / (($core_east - $core_west) * ($core_north - $core_south))}]
utl::info FLW 20 [format "Starting utilization %.1f%% of %.1f um2 (target %.0f%%)." \
  [expr {100 * $utilization}] $cell_area [expr {100 * $utilization_target}]]

# pins
source $level_dir/pins.tcl

# taps at the platform's distance
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# power grid
source $level_dir/pdn.tcl

# register slots
source $level_dir/slots.tcl

save_stage 2_floorplan
