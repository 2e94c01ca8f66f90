# obc_top global route, the leaf trees balanced on the routed trunk, and repair
source [file dirname [file normalize [info script]]]/../lib/setup.tcl
source $level_dir/checks.tcl
source $level_dir/clock.tcl
source $flow_lib/clock.tcl
source $level_dir/clock_eco.tcl
load_stage 4_2_trunk
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

proc report_slack {label} {
  utl::info FLW 70 [format "%s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the trunk: the only nets with wires at this stage
set trunk {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend trunk [$net getName]
  }
}
if {[llength $trunk] == 0} {
  utl::error FLW 130 "no routed trunk in 4_2_trunk"
}

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose

# The trunk's wires stay, so they are extracted once. Every measurement below reads one merged
# SPEF a corner: the global-route estimate of every other net, made again each time, with the
# trunk's extracted nets. The estimate alone drops the trunk, and a SPEF read after it replaces
# the whole set.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef -nets $trunk $build_dir/5_1_trunk.spef

proc merged_parasitics {} {
  global build_dir corners flow_lib
  estimate_parasitics -global_routing -spef_file $build_dir/5_1_estimate.spef
  foreach corner $corners {
    set estimate $build_dir/5_1_estimate_$corner.spef
    if {![file exists $estimate]} {
      utl::error FLW 131 "estimate_parasitics wrote no $estimate"
    }
    exec python3 $flow_lib/spef_merge.py $estimate $build_dir/5_1_trunk.spef \
      --out $build_dir/5_1_merged_$corner.spef
    read_spef -corner $corner $build_dir/5_1_merged_$corner.spef
    file delete $estimate
  }
}

set tiles {}
foreach inst [clock_macros] {
  if {[[$inst getMaster] getName] eq "obc_tile"} {
    lappend tiles [$inst getName]
  }
}

proc report_tile_pins {label file} {
  set handle [open $file a]
  puts $handle "$label: tile clock pins, late arrival at SS (ps)"
  set times {}
  foreach name $::tiles {
    set time [clock_late_arrival $name/clk]
    lappend times $time
    puts $handle [format "  %-10s %8.1f" $name $time]
  }
  close $handle
  utl::info FLW 132 [format "%s: tile pins at %.1f to %.1f ps." $label \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  return $times
}

# every clock unit's mean register arrival and each SRAM's pin, for the comparison with the
# routed top's extraction
proc report_units {file} {
  set handle [open $file w]
  puts $handle "unit, sinks, mean late arrival at SS (ps)"
  foreach unit [clock_eco_units clk 0.0 {root gate macro}] {
    lassign $unit pin mean target count
    puts $handle [format "%s %d %.1f" $pin $count $mean]
  }
  close $handle
}

proc report_spread {label} {
  lassign [clock_register_spread] count first low median high last
  utl::info FLW 133 [format "%s: %d top register clock pins, %.1f, 1%% %.1f, median %.1f, 99%% %.1f, max %.1f ps" \
    $label $count $first $low $median $high $last]
}

merged_parasitics
file delete $build_dir/reports/5_1_repair.tile_pins.rpt $build_dir/reports/5_1_repair.clock.rpt
report_slack "global route, trunk extracted"
set pin_times [report_tile_pins "global route" $build_dir/reports/5_1_repair.tile_pins.rpt]
report_spread "global route"

# Clock rules, from this session's cells and wires (the specification's clock closure section):
# a balance step is one delay cell of the tree stage's chains as it stands here at SS; a unit
# moves to an earlier net only when it is three quarters of a step late, since a move's arrival
# is an estimate; reach is twice the leaf clusters' diameter.
set delays {}
foreach inst [$block getInsts] {
  if {[string match clock_delay_* [$inst getName]]} {
    lappend delays [expr {[clock_late_arrival [$inst getName]/Y] - [clock_late_arrival [$inst getName]/A]}]
  }
}
if {[llength $delays] == 0} {
  utl::error FLW 134 "no delay cell of the tree stage to measure a balance step on"
}
set clock_eco_step [clock_mean $delays]
set clock_eco_move_above [expr {0.75 * $clock_eco_step}]
set clock_reach 60.0
set clock_delay_buffer BUFx8_ASAP7_75t_L
set clock_macro_lead {default 22.0 obc_tile 0.0}
set clock_eco_feed_cell BUFx12f_ASAP7_75t_SL
set clock_eco_feed_above [expr {$clock_reach / 2.0}]
set clock_eco_feed_delay [expr {0.75 * $clock_eco_step}]
set clock_target [expr {[clock_mean $pin_times] + [clock_insertion obc_tile]}]

# The wire figure of a move: the delay from a leaf buffer's output to its register pins against
# their distance, fitted on this session's leaf nets with the wire's own square term fixed at
# half of M5's resistance times its capacitance.
set square [expr {0.5 * 19.3005 * 0.171593 / 1000.0}]
set sums {0.0 0.0 0.0 0.0 0}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_register_clock == 1"] {
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set driver_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
  lassign [clock_pin_xy $driver_name] x0 y0
  lassign [clock_pin_xy [get_full_name $pin]] x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set delay [expr {[get_property $pin arrival_max_rise] - [clock_late_arrival $driver_name] - $square * $distance * $distance}]
  lassign $sums sx sy sxx sxy count
  set sums [list [expr {$sx + $distance}] [expr {$sy + $delay}] [expr {$sxx + $distance * $distance}] \
    [expr {$sxy + $distance * $delay}] [expr {$count + 1}]]
}
lassign $sums sx sy sxx sxy count
set slope [expr {($count * $sxy - $sx * $sy) / ($count * $sxx - $sx * $sx)}]
set offset [expr {($sy - $slope * $sx) / $count}]
set clock_wire_fit [list $offset $slope $square]
utl::info FLW 149 [format "leaf wire fit on %d register pins: %.2f ps + %.3f ps/um + %.4f ps/um2" $count $offset $slope $square]

# Skew: the aim is 85 ps over every clk sink at SS, and the trunk holds the tile pins to 5 ps, so
# each top register must stay within the aim's half less 5 ps of the target. Port registers aim
# at 40 ps about their mean, less the same 5 ps.
set skew_aim 85.0
set port_aim 40.0
set guard 5.0
set ceiling [expr {$clock_target + $skew_aim / 2.0 - $guard}]
set floor [expr {$clock_target - $skew_aim / 2.0 + $guard}]
utl::info FLW 135 [format "clock rules: step %.1f ps (%d delay cells), move above %.1f ps, reach %.0f um, target %.1f ps, registers within %.1f to %.1f ps, port registers within %.1f ps" \
  $clock_eco_step [llength $delays] $clock_eco_move_above $clock_reach $clock_target $floor $ceiling [expr {$port_aim - $guard}]]

# the balance, each changed net routed again incrementally. The placer is set up first: a buffer
# inserted in incremental mode is legalized at once, and with the placer not yet set up that
# stopped the session (SIGFPE in dpl::Opendp::pointOffMacro).
detailed_placement
global_route -start_incremental
clock_report_slews 10
clock_eco_repair_slew 45.0 BUFx12f_ASAP7_75t_SL ICGx4_ASAP7_75t_SL
set clock_eco_leaf_limit 2
for {set pass 1} {$pass <= 2} {incr pass} {
  if {$pass == 1} {
    clock_eco_balance clk $clock_target $clock_reach
  }
  clock_eco_late_leaves clk $ceiling $clock_target $clock_reach
  clock_eco_late_registers clk $ceiling $clock_target $clock_reach
  clock_eco_early_registers clk $floor $clock_delay_buffer
  clock_eco_port_skew clk ss [expr {$port_aim - $guard}] $clock_reach
  utl::info FLW 136 "[clock_eco_drop_idle_buffers] buffers that drive nothing taken out."
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_balance.rpt

  merged_parasitics
  report_slack "balance pass $pass, trunk extracted"
  set pin_times [report_tile_pins "balance pass $pass" $build_dir/reports/5_1_repair.tile_pins.rpt]
  report_spread "balance pass $pass"
  clock_report_latest 5
  lassign [clock_register_spread] count first low median high last
  if {$pass == 2 || ($last <= $ceiling && $first >= $floor)} break
  global_route -start_incremental
}
clock_report_arrivals $build_dir/reports/5_1_repair.clock.rpt
report_units $build_dir/reports/5_1_repair.units.rpt
save_stage 5_1_balanced

# The trunk during repair. The resizer must run on the global-route estimate, which leaves the
# trunk without parasitics, so each trunk net gets its extracted wire capacitance as a load and
# each of its pin-to-pin wire delays as an annotated interconnect delay, one SDF a corner.
set trunk_sdf {}
foreach corner $corners {
  dict set trunk_sdf $corner {}
}
foreach name $trunk {
  set net [get_nets $name]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 1} {
    set driver [get_full_name $drivers]
  } else {
    set driver [get_full_name [get_ports -of_objects $net]]
  }
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set load [get_full_name $load]
    foreach corner $corners property {arrival_max_rise arrival_min_rise} {
      # the clock port itself carries no source latency
      set from [expr {[llength $drivers] == 1 ? [get_property [get_pins $driver] $property] : 0.0}]
      set delay [expr {[get_property [get_pins $load] $property] - $from}]
      dict lappend trunk_sdf $corner [list $driver $load $delay]
    }
  }
}
# the trunk's cells too, so that the load's lumped capacitance does not change their delay
set trunk_cells {}
foreach name $trunk {
  set drivers [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
  if {[llength $drivers] != 1} continue
  set cell [get_full_name [get_cells -of_objects $drivers]]
  foreach corner $corners property {arrival_max_rise arrival_min_rise} {
    dict lappend trunk_cells $corner [list $cell [expr {[get_property $drivers $property] - [get_property [get_pins $cell/A] $property]}]]
  }
}
# The SDC's derates apply to annotated delays too, so the measured ones are written underated:
# the late one at the slow corner, the early one at the fast corner.
set handle [open $sdc_file]
set sdc [read $handle]
close $handle
if {![regexp -line {^set_timing_derate -late -cell_delay ([0-9.]+)$} $sdc -> late_cell]
    || ![regexp -line {^set_timing_derate -late -net_delay ([0-9.]+)$} $sdc -> late_net]
    || ![regexp -line {^set_timing_derate -early -cell_delay ([0-9.]+)$} $sdc -> early_cell]
    || ![regexp -line {^set_timing_derate -early -net_delay ([0-9.]+)$} $sdc -> early_net]} {
  utl::error FLW 167 "no design-wide late and early derates in $sdc_file"
}
set derates [dict create ss [list $late_cell $late_net] ff [list $early_cell $early_net]]
set merged_times $pin_times
foreach corner $corners {
  lassign [dict get $derates $corner] cell_derate net_derate
  set handle [open $build_dir/5_1_trunk_$corner.sdf w]
  puts $handle "(DELAYFILE (SDFVERSION \"3.0\") (DESIGN \"obc_top\") (DIVIDER /) (TIMESCALE 1ps)"
  puts $handle "(CELL (CELLTYPE \"obc_top\") (INSTANCE) (DELAY (ABSOLUTE"
  foreach arc [dict get $trunk_sdf $corner] {
    lassign $arc from to delay
    set value [format %.3f [expr {$delay / $net_derate}]]
    puts $handle "  (INTERCONNECT $from $to ($value:$value:$value) ($value:$value:$value))"
  }
  puts $handle ")))"
  foreach entry [dict get $trunk_cells $corner] {
    lassign $entry cell delay
    set value [format %.3f [expr {$delay / $cell_derate}]]
    puts $handle "(CELL (CELLTYPE \"[get_property [get_cells $cell] ref_name]\") (INSTANCE $cell)"
    puts $handle "  (DELAY (ABSOLUTE (IOPATH A Y ($value:$value:$value) ($value:$value:$value)))))"
  }
  puts $handle ")"
  close $handle
}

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
# 30% and 20% back for the route, since data slew grew by up to half from the estimate. Gate
# cloning stays off: a clone of a clock gate landed on a scan_en bin net, 255 um from the bin.
set hold_margin 22.0
set mode_ports [get_ports {scan_en test_mode}]
global_route -start_incremental
unset_case_analysis $mode_ports
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 $mode_ports
repair_timing -setup -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -verbose
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin 20 -max_buffer_percent 40 -skip_gate_cloning -verbose
set_dont_use $hold_cells
unset_case_analysis $mode_ports
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 $mode_ports
repair_timing -setup -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -verbose
detailed_placement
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
