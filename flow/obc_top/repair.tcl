# obc_top repair at global route, on the estimate with the trunk annotated
source [file dirname [file normalize [info script]]]/../lib/setup.tcl
source $level_dir/checks.tcl
source $level_dir/clock.tcl
source $flow_lib/clock.tcl
source $level_dir/clock_eco.tcl
load_stage 5_1_balanced
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
source $level_dir/measure.tcl

# A session of its own: once a SPEF has been read, as the balance does, the estimator kept
# nets marked invalid and repair_design stopped with EST-0104 (inconsistent parasitics state).
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $build_dir/reports/5_1_congestion_repair_start.rpt
set handle [open $build_dir/5_1_balanced.tile_pins]
set merged_times [read -nonewline $handle]
close $handle

proc trunk_annotation {} {
  global build_dir corners trunk_caps
  estimate_parasitics -global_routing
  foreach corner $corners {
    read_sdf -scene $corner $build_dir/5_1_trunk_$corner.sdf
  }
  dict for {name cap} $trunk_caps {
    set_load $cap [get_nets $name]
  }
}

# trunk wire capacitance from its SPEF, in fF
set trunk_caps [dict create]
set handle [open $build_dir/5_1_trunk.spef]
set spef [read $handle]
close $handle
if {![regexp -line {^\*C_UNIT\s+([0-9.]+)\s+(\w+)} $spef -> scale unit]} {
  utl::error FLW 137 "no capacitance unit in the trunk's SPEF"
}
set scale [expr {$scale * [dict get {FF 1.0 PF 1000.0} [string toupper $unit]]}]
set map [dict create]
foreach {all index name} [regexp -all -line -inline {^\*(\d+)\s+(\S+)$} $spef] {
  dict set map $index $name
}
foreach {all key cap} [regexp -all -line -inline {^\*D_NET\s+(\S+)\s+([0-9.eE+-]+)} $spef] {
  set name [expr {[string match {\**} $key] ? [dict get $map [string range $key 1 end]] : $key}]
  dict set trunk_caps $name [expr {$cap * $scale}]
}
if {[dict size $trunk_caps] != [llength $trunk]} {
  utl::error FLW 138 "[dict size $trunk_caps] trunk nets in the SPEF, [llength $trunk] routed"
}

trunk_annotation
set annotated_times [lmap name $tiles {clock_late_arrival $name/clk}]
set worst 0.0
foreach merged $merged_times annotated $annotated_times {
  set worst [expr {max($worst, abs($merged - $annotated))}]
}
utl::info FLW 139 [format "Trunk annotated on the estimate: tile pins within %.1f ps of the merged SPEF." $worst]
if {$worst > 2.0} {
  utl::error FLW 140 [format "the trunk's annotation moves a tile pin by %.1f ps" $worst]
}
report_slack "global route, trunk annotated"

# Repair. Hold works to 22 ps at FF: hold lost 13 to 16 ps between the global-route estimate and
# extraction in the 1.0 runs, against the aim of 5 ps at sign-off. Slew and capacitance keep
# 40% and 20% back for the route, since data slew grew by up to half from the estimate. Gate
# cloning stays off: a clone of a clock gate landed on a scan_en bin net, 255 um from the bin.
set hold_margin 22.0
set mode_ports [get_ports {scan_en test_mode}]
detailed_placement
global_route -start_incremental
unset_case_analysis $mode_ports
repair_design -slew_margin 40 -cap_margin 20
set_case_analysis 0 $mode_ports
# Clock gate enables whose driver lies 40 um or more away get a copy of it beside the gate
# (clock_eco.tcl), here ahead of the route: on top-1.1-1 the fill unit's gate enable, driven by
# an AND gate 130 um west of it, read -28 ps after repair at global route and -48.5 ps after the
# route. The margin is the ECO stage's setup margin.
utl::info FLW 185 "[eco_copy_enable_drivers 15.0 40.0] enable drivers copied beside their clock gates."
repair_timing -setup -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -verbose
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin 20 -max_buffer_percent 40 -skip_gate_cloning -verbose
set_dont_use $hold_cells
unset_case_analysis $mode_ports
repair_design -slew_margin 40 -cap_margin 20
set_case_analysis 0 $mode_ports
repair_timing -setup -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -verbose
# The later slew and setup repairs took hold from 22.0 back to 8.7 ps on top-1.1-1: a last hold
# pass restores the margin, with the same setup guard.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin 20 -max_buffer_percent 40 -skip_gate_cloning -verbose
set_dont_use $hold_cells
report_slack "repaired, last hold pass"
# A repeater that repair_design puts on a long wire over a tile can lie 63 um from the nearest
# row outside it, past the placer's default reach (500 sites, 100 rows): one did (DPL-0036).
detailed_placement -max_displacement {70 30}
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt
trunk_annotation
report_slack "repaired, trunk annotated"

merged_parasitics
report_slack "repaired, trunk extracted"
report_tile_pins "repaired" $build_dir/reports/5_1_repair.tile_pins.rpt
report_spread "repaired"
foreach corner $corners {
  file delete $build_dir/5_1_merged_$corner.spef
}

global_connect
check_placement -verbose
check_top_stage
save_stage 5_1_repair
