# obc_top global route, and the leaf trees balanced on the routed trunk
source [file dirname [file normalize [info script]]]/../lib/setup.tcl
source $level_dir/checks.tcl
source $level_dir/clock.tcl
source $flow_lib/clock.tcl
source $level_dir/clock_eco.tcl
load_stage 4_2_trunk
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
source $level_dir/measure.tcl
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose

# The trunk's wires stay, so they are extracted once, from the saved trunk stage in a session of
# its own. Every measurement below reads one merged SPEF a corner: the global-route estimate of
# every other net, made again each time, with the trunk's extracted nets. The estimate alone
# drops the trunk, and a SPEF read after it replaces the whole set.
set ::env(EXTRACT_STAGE) 4_2_trunk
set ::env(EXTRACT_SPEF) $build_dir/5_1_trunk.spef
exec openroad -no_init -exit -threads $thread_count $level_dir/extract.tcl >@ stdout 2>@ stderr

merged_parasitics
file delete $build_dir/reports/5_1_repair.tile_pins.rpt $build_dir/reports/5_1_repair.clock.rpt
report_slack "global route, trunk extracted"
set pin_times [report_tile_pins "global route" $build_dir/reports/5_1_repair.tile_pins.rpt]
report_spread "global route"

# Clock rules, from this session's cells and wires (the specification's clock closure section):
# a balance step is one delay cell of the tree stage's chains as it stands here at SS; a unit
# moves to an earlier net only when it is three quarters of a step late, since a move's arrival
# is an estimate; reach is twice the leaf clusters' diameter.
lassign [clock_eco_measure_step] clock_eco_step delay_count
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
  $clock_eco_step $delay_count $clock_eco_move_above $clock_reach $clock_target $floor $ceiling [expr {$port_aim - $guard}]]

# the balance, each changed net routed again incrementally. The placer is set up first: a buffer
# inserted in incremental mode is legalized at once, and with the placer not yet set up that
# stopped the session (SIGFPE in dpl::Opendp::pointOffMacro).
detailed_placement
# The trunk's wires are fixed, and the incremental router would take them out of a net that
# gains a pin: no unit moves onto a trunk net.
set clock_eco_exclude [dict create]
foreach name $trunk {
  dict set clock_eco_exclude $name 1
}
global_route -start_incremental
set register_gates [clock_eco_register_gates]
set clock_eco_leaf_limit 2
for {set pass 1} {$pass <= 2} {incr pass} {
  # clock slew first in each pass, since the first pass's moves add wire to leaf nets
  clock_report_slews 10
  clock_eco_repair_slew 45.0 BUFx12f_ASAP7_75t_SL ICGx4_ASAP7_75t_SL
  # The units move in the first pass only: moved again in the second, on top-1.1-balance-4, the
  # top registers' 99th percentile went from 448.8 to 457.6 ps and the latest to 476.7 ps.
  if {$pass == 1} {
    clock_eco_balance clk $clock_target $clock_reach
  }
  clock_eco_late_leaves clk $ceiling $clock_target $clock_reach
  clock_eco_late_registers clk $ceiling $clock_target $clock_reach
  # When the late end stays over the ceiling (whole gated units with no earlier net within
  # reach), the early end follows it, so that the spread keeps to the skew aim less both guards.
  set early_floor $floor
  if {$pass > 1 && $last > $ceiling} {
    set early_floor [expr {max($floor, $last - ($skew_aim - 2.0 * $guard))}]
    utl::info FLW 188 [format "latest top register at %.1f ps, over the ceiling: early registers under %.1f ps get a delay cell" \
      $last $early_floor]
  }
  clock_eco_early_registers clk $early_floor $clock_delay_buffer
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
clock_eco_check_gates $register_gates "balance"
clock_report_arrivals $build_dir/reports/5_1_repair.clock.rpt
report_units $build_dir/reports/5_1_repair.units.rpt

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

foreach name $trunk {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    utl::error FLW 169 "trunk net $name lost its wires in the balance"
  }
}

# the tile pins as measured, for the repair session's check of its annotation
set handle [open $build_dir/5_1_balanced.tile_pins w]
puts $handle $merged_times
close $handle
save_stage 5_1_balanced
