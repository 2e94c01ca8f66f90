# obc_top clock measurements at global route, for the balance and repair stages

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
  utl::error FLW 130 "no routed trunk"
}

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
