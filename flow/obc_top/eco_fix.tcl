# obc_top ECO stage on the routed top's extraction: slew, setup and hold, and only the changed
# nets routed again
source [file dirname [file normalize [info script]]]/../lib/setup.tcl
source $level_dir/checks.tcl
source $level_dir/clock.tcl
source $flow_lib/clock.tcl
source $level_dir/clock_eco.tcl
source $level_dir/rails.tcl
set eco_route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "changed"}]
if {$eco_route ni {changed guided}} {
  utl::error FLW 150 "ECO_ROUTE is $eco_route: changed or guided"
}
# ECO_FROM and ECO_TO name the stage read and the one saved: the route (5_2_route) and 5_3_fix
# for the first round, 5_3_fix and 5_4_fix for the second, which runs the same steps on the first
# round's routed database
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_2_route"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_3_fix"}]
# ECO_FLAT_SKEW = 1 adds the flat skew rule (eco_flat_skew.tcl), which reads the input stage's
# extraction again in a session of its own; the third round sets it
set eco_flat_skew [expr {[info exists ::env(ECO_FLAT_SKEW)] && $::env(ECO_FLAT_SKEW)}]
if {$eco_flat_skew} {
  source $level_dir/eco_flat_skew.tcl
}
load_stage $eco_from
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

proc report_slack {label} {
  utl::info FLW 90 [format "%s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

# A saved stage's parasitics, extracted in a session of its own: extract_parasitics reorders
# every wire and drops the router's patches, and the kept wires of release 1.0's incremental
# ECO routes met hundreds of thousands of violations after an in-session extraction.
proc extracted {stage label} {
  global build_dir corners level_dir thread_count
  set ::env(EXTRACT_STAGE) $stage
  set ::env(EXTRACT_SPEF) $build_dir/$stage.extracted.spef
  exec openroad -no_init -exit -threads $thread_count $level_dir/extract.tcl >@ stdout 2>@ stderr
  foreach corner $corners {
    read_spef -corner $corner $build_dir/$stage.extracted.spef
  }
  if {!$::eco_flat_skew || $stage ne $::eco_from} {
    file delete $build_dir/$stage.extracted.spef
  }
  report_slack $label
}

set block [ord::get_db_block]
extracted $eco_from "routed, extracted"

# the clock as routed, against the balance at global route; the SRAMs lead by 22 ps, as there
set clock_macro_lead {default 22.0 obc_tile 0.0}
set tiles {}
foreach inst [clock_macros] {
  if {[[$inst getMaster] getName] eq "obc_tile"} {
    lappend tiles [$inst getName]
  }
}
set handle [open $build_dir/reports/$eco_to.tile_pins.rpt w]
puts $handle "routed, extracted: tile clock pins, late arrival at SS (ps)"
set pin_times {}
foreach name $tiles {
  lappend pin_times [clock_late_arrival $name/clk]
  puts $handle [format "  %-10s %8.1f" $name [lindex $pin_times end]]
}
close $handle
utl::info FLW 151 [format "routed, extracted: tile pins at %.1f to %.1f ps." \
  [tcl::mathfunc::min {*}$pin_times] [tcl::mathfunc::max {*}$pin_times]]
set handle [open $build_dir/reports/$eco_to.units.rpt w]
puts $handle "unit, sinks, mean late arrival at SS (ps)"
foreach unit [clock_eco_units clk 0.0 {root gate macro}] {
  lassign $unit pin mean target count
  puts $handle [format "%s %d %.1f" $pin $count $mean]
}
close $handle
lassign [clock_register_spread] count first low median high last
utl::info FLW 152 [format "routed, extracted: %d top register clock pins, %.1f, 1%% %.1f, median %.1f, 99%% %.1f, max %.1f ps" \
  $count $first $low $median $high $last]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# every net's pins: repair_timing swaps the inputs of commutative gates in place, and on
# top-1.1-1 a swap on an AND2 that was neither resized nor moved left both of its nets' kept
# wires ending on the other pin (two opens at sign-off)
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
# the trunk: every net whose wire is FIXED
set fixed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != 12 && $op != 0} {}
  if {$op == 0 && [$decoder getWireType] eq "FIXED"} {
    lappend fixed [$net getName]
  }
}
utl::info FLW 163 "[llength $fixed] trunk nets with fixed wires."
remove_fillers

# every net's guides as routed: the nets that the ECO leaves alone get them back after the
# global route that gives the changed nets theirs
set saved_guides [dict create]
foreach net [$block getNets] {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
      [$box yMax] [$guide isCongested]]
  }
  dict set saved_guides [$net getName] $guides
}

# Repair rules (the specification's closure section): data slew to 280 ps, the aim of 290 ps
# less 10 ps for the changed nets' new wires; setup to 15 ps and hold to 10 ps, the aims of
# 10 ps and 5 ps plus 5 ps for the same. The flow's extraction read the same slack as
# sign-off's on release-1's final top.
set slew_limit 280.0
set setup_margin 15.0
set hold_margin 10.0
set mode_ports [get_ports {scan_en test_mode}]

# The clock first, since its changes move setup and hold. Clock pins over 55 ps at SS: sign-off
# limits clock slew to 60 ps at TT. A slew that the wire sets reads the same at both corners
# (134.1 ps at SS, 132.5 ps at TT at one register of top-1.1-1, behind a leaf net that the router
# took 37 um out of its way), and one that a cell sets reads higher at SS, so the limit read at
# SS is on the safe side; 5 ps are kept for the new wires. The drivers are sized up to the
# strongest tree cells, and a net still slow is split in two by position, each half behind a
# buffer of its own at its centre.
set clock_slew_limit 55.0
set register_gates [clock_eco_register_gates]
clock_report_slews 5
clock_eco_repair_slew $clock_slew_limit BUFx12f_ASAP7_75t_SL ICGx4_ASAP7_75t_SL
lassign [clock_worst_slew] worst_clock_slew worst_clock_pin
utl::info FLW 178 [format "clock slew repaired: worst clock pin %.1f ps at %s, the new nets not yet routed" \
  $worst_clock_slew $worst_clock_pin]

# A balance step: one delay cell of the tree stage, measured here.
lassign [clock_eco_measure_step] clock_step delay_count
utl::info FLW 179 [format "balance step %.1f ps (%d delay cells)" $clock_step $delay_count]

# The flat skew rule, on the input stage's extraction, ahead of the rules below, which then read
# its delay cells
if {$eco_flat_skew} {
  eco_flat_skew $eco_from $build_dir/$eco_from.extracted.spef 100.0 BUFx8_ASAP7_75t_L
  file delete $build_dir/$eco_from.extracted.spef
}

# Skew: the route moves the top registers' late end (from 451.3 to 474.2 ps at SS on
# top-1.1-2), and nothing after the route can make a whole gated unit earlier. As at the
# balance, the early end follows: registers more than the skew aim (85 ps) less both 5 ps
# guards before the routed late end, port registers aside, go behind a delay cell a leaf net.
# The late end is the one read on the routed extraction above, before any change here.
set routed_last $last
set skew_floor [expr {$routed_last - (85.0 - 2.0 * 5.0)}]
utl::info FLW 189 [format "latest top register at %.1f ps after the route: early registers under %.1f ps get a delay cell" \
  $routed_last $skew_floor]
clock_eco_early_registers clk $skew_floor BUFx8_ASAP7_75t_L

# SRAM clock pins: the flat skew check counts each of them, and the balance's long moves can
# overshoot: u_bank4 to u_bank6 came 38 to 40 ps before their target on top-1.1-2 (a 73.8 um
# move behind a feed buffer), and that run's flat skew read 133.9 ps at SS from u_bank6. An SRAM
# more than half a step before its target (the tiles' mean pin plus the tile's insertion delay,
# less the SRAMs' 22 ps lead, as at the balance) gets as many delay cells as bring it nearest.
set clock_target [expr {[clock_mean $pin_times] + [clock_insertion obc_tile]}]
set delayed_srams 0
foreach unit [clock_eco_units clk $clock_target {macro}] {
  lassign $unit pin mean unit_target count
  set error [expr {$mean - $unit_target}]
  if {$error > -$clock_step / 2.0} continue
  set cells [expr {int(floor(-$error / $clock_step + 0.5))}]
  set term [clock_eco_unit_term $pin]
  clock_delay_in_front [[$term getInst] getName]/[[$term getMTerm] getName] $cells BUFx8_ASAP7_75t_L clock_eco_delay
  incr delayed_srams
  utl::info FLW 191 [format "SRAM clock %s at %.1f ps for %.1f: %d delay cells in front of %s" $pin $mean $unit_target \
    $cells [[$term getInst] getName]]
}
utl::info FLW 192 [format "target %.1f ps: %d SRAM clocks delayed" $clock_target $delayed_srams]

# Port registers: sign-off limits their spread about their mean to 44.45 ps, and the aim is
# 40 ps. Early ones get delay cells to within the aim less 3 ps for the new wires, less 10 ps
# for the gap between this stage's reading and sign-off's: the earliest port register read
# 7.6 ps (top-1.1-1) and 10.5 ps (top-1.1-2) further from the mean at sign-off than here.
clock_eco_early_port_registers clk 27.0 $clock_step BUFx8_ASAP7_75t_L
clock_eco_check_gates $register_gates "ECO clock repair"
report_slack "clock repaired"

# Clock gate enables whose driver lies 40 um or more away and whose slack is under the setup
# margin: the driver gets a copy beside the gate (clock_eco.tcl). On top-1.1-1 the enable of
# the fill unit's gate read -48.5 ps after the route, from an AND gate 130 um west of it.
utl::info FLW 184 "[eco_copy_enable_drivers $setup_margin 40.0] enable drivers copied beside their clock gates."
report_slack "enable drivers copied"

# The sinks below the clock cells that this stage added (splits, delay cells): their new clock
# nets have no wires until the route, so their capture arrival reads early here and hold on
# paths into them reads too well. On top-1.1-3 the four worst hold endpoints at sign-off were
# such sinks: u_feeder0/tile_ray[94]_reg behind a split buffer (-2.0 ps at FF, while the whole
# design read +10.0 ps before the route), u_bank5 behind a delay cell (+6.7 ps), and two feeder
# registers behind early-register delay cells (+7.1 and +8.1 ps).
proc eco_new_clock_sinks {before} {
  set sinks [dict create]
  set stack {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend stack $inst
    }
  }
  set seen [dict create]
  while {[llength $stack]} {
    set inst [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      foreach load [[$out getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        set term [[$load getMTerm] getName]
        if {[string match BUF* $master] && $term eq "A" || [string match ICG* $master] && $term eq "CLK"} {
          lappend stack $cell
        } elseif {$term in {CLK clk} && ![$cell isBlock] || [string match fakeram* $master] && $term eq "clk"} {
          dict set sinks [$cell getName] $term
        }
      }
    }
  }
  return $sinks
}
set new_clock_sinks [eco_new_clock_sinks $before]
set new_clock_data {}
dict for {name clock_term} $new_clock_sinks {
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne $clock_term} {
      lappend new_clock_data $pin
    }
  }
}
utl::info FLW 193 "[dict size $new_clock_sinks] sinks below this stage's new clock cells, [llength $new_clock_data] data pins."

# slow load pins: a buffer for each group of nearby pins, and repeaters on the wire to it
proc eco_pin_groups {pins width} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [clock_pin_xy $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] < 2 || max($dx, $dy) <= $width} {
    return [list $pins]
  }
  set keyed {}
  foreach pin $pins x $xs y $ys {
    lappend keyed [list [expr {$dx >= $dy ? $x : $y}] $pin]
  }
  set keyed [lsort -real -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set first [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 1}]
  set second [lmap entry [lrange $keyed $half end] {lindex $entry 1}]
  return [concat [eco_pin_groups $first $width] [eco_pin_groups $second $width]]
}

proc eco_repeaters_to {load x0 y0 cell spacing} {
  lassign [clock_pin_xy $load] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / $spacing)) - 1}]
  for {set i $count} {$i >= 1} {incr i -1} {
    set along [expr {$length * $i / double($count + 1)}]
    set dx [expr {abs($x1 - $x0)}]
    if {$along <= $dx} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? $along - $dx : $dx - $along)}]
    }
    lassign [clock_free_point $x $y 1.0] x y
    set load_net [get_nets -of_objects [get_pins $load]]
    insert_buffer -buffer_cell $cell -net [get_full_name $load_net] -load_pins [get_pins $load] \
      -location [list $x $y] -buffer_name eco_repeat -net_name eco_repeat_net
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $load]] -filter "direction == output"]
    set load [get_full_name [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
  }
  return [list [expr {max($count, 0)}] $length]
}

proc eco_repair_load_slew {limit cell spacing width} {
  set_max_transition $limit [current_design]
  utl::teeStringBegin
  report_check_types -max_slew -violators -digits 4
  set text [utl::teeStringEnd]
  set_max_transition 320.0 [current_design]
  set by_net [dict create]
  set total 0
  set left 0
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} [string trim $line] -> pin lim slew slack]} {
      incr total
      if {[get_pins -quiet $pin] eq ""} {
        utl::info FLW 153 "slew $slew ps at port $pin left: its driving cell sets it."
        incr left
        continue
      }
      if {[get_property [get_pins $pin] direction] eq "output"} {
        incr left
        continue
      }
      set net [get_nets -of_objects [get_pins $pin]]
      set drivers [get_pins -of_objects $net -filter "direction == output"]
      if {[llength $drivers] != 1 || [get_ports -quiet -of_objects $net] ne ""} {
        utl::info FLW 154 "slew $slew ps at $pin left: its net [get_full_name $net] has no single cell driver."
        incr left
        continue
      }
      dict lappend by_net [get_full_name $net] $pin
    } elseif {[string match *VIOLATED* $line]} {
      utl::error FLW 155 "unread slew line: $line"
    }
  }
  set buffers 0
  set repeaters 0
  dict for {net_name pins} $by_net {
    set pins [lsort -unique $pins]
    set driver [get_full_name [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]]
    lassign [clock_pin_xy $driver] x0 y0
    set members [llength [get_pins -of_objects [get_nets $net_name]]]
    foreach group [eco_pin_groups $pins $width] {
      if {$members == 2} {
        set load [lindex $group 0]
      } else {
        set sx 0.0
        set sy 0.0
        foreach pin $group {
          lassign [clock_pin_xy $pin] x y
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
        }
        lassign [clock_free_point [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}] 1.0] x y
        set net [get_nets -of_objects [get_pins [lindex $group 0]]]
        insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins [get_pins $group] \
          -location [list $x $y] -buffer_name eco_split -net_name eco_split_net
        incr buffers
        set new_driver [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $group 0]]] -filter "direction == output"]
        set load [get_full_name [get_pins -of_objects [get_cells -of_objects $new_driver] -filter "direction == input"]]
      }
      lassign [eco_repeaters_to $load $x0 $y0 $cell $spacing] count length
      incr repeaters $count
      utl::info FLW 156 [format "net %s (%d pins): %d load pins over %s ps, %d repeaters on %.1f um from %s." \
        $net_name $members [llength $group] $limit $count $length $driver]
    }
  }
  utl::info FLW 157 "$total pins over $limit ps: $buffers group buffers and $repeaters repeaters added, $left left."
}

# Repeaters every 70 um: a BUFx8 at SS (0.81 ps/fF) driving 70 um of signal wire (0.173 fF/um,
# 12 fF) and a few loads keeps its output near 100 ps, under half the limit.
unset_case_analysis $mode_ports
eco_repair_load_slew $slew_limit BUFx8_ASAP7_75t_R 70.0 40.0
repair_design -slew_margin [expr {100.0 * (1.0 - $slew_limit / 320.0)}] -cap_margin 10
set_case_analysis 0 $mode_ports
report_slack "slew repaired"

# No pin swaps here: the swapped pins' nets keep their extracted parasitics under the old pin
# names, so a swap reads as a gain that the route does not keep. In the ECO stage one
# swap and 19 resizes read a -48.5 ps enable path as +5.5 ps before the route and -53.0 ps after
# (top-1.1-1-eco-2, the ECO stage run again on top-1.1-1's route).
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 -verbose
set_dont_use $hold_cells
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose

# Hold endpoints that repair leaves get a delay cell of their own in front of the pin, where
# setup has room for it.
proc eco_hold_cells {margin setup_room small_cell big_cell passes {from {}} {to {}}} {
  set added 0
  set skipped {}
  set from_args [expr {[llength $from] ? [list -from $from] : {}}]
  if {[llength $to]} {
    lappend from_args -to $to
  }
  for {set pass 1} {$pass <= $passes} {incr pass} {
    # -slack_max is in the session's time unit: find_timing_paths converts it itself, and a
    # value converted here found only negative slack on top-1.1-1
    set ends [find_timing_paths {*}$from_args -path_delay min -slack_max $margin \
      -group_path_count 5000 -endpoint_path_count 1]
    set names {}
    set slacks {}
    foreach end $ends {
      lappend names [get_full_name [$end pin]]
      lappend slacks [sta::time_sta_ui [$end slack]]
    }
    set done 0
    foreach name $names slack $slacks {
      if {[dict exists $skipped $name]} continue
      set pin [get_pins $name]
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup < $setup_room} {
        dict set skipped $name $setup
        continue
      }
      set net [get_nets -of_objects $pin]
      lassign [clock_pin_xy $name] x y
      # an HB2 where one HB1 (about 12 ps at FF) would not do
      set cell [expr {$slack < $margin - 12.0 ? $big_cell : $small_cell}]
      insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins $pin -location [list $x $y] \
        -buffer_name eco_hold -net_name eco_hold_net
      incr done
    }
    incr added $done
    utl::info FLW 102 [format "hold cells, pass %d: %d endpoints under %.1f ps, %d cells added." $pass [llength $names] $margin $done]
    if {$done == 0} break
  }
  dict for {name setup} $skipped {
    utl::info FLW 103 [format "hold endpoint %s left: setup slack %s ps" $name $setup]
  }
  utl::info FLW 104 "$added hold cells added, [dict size $skipped] endpoints left for setup."
}
unset_dont_use $hold_cells
eco_hold_cells $hold_margin [expr {2.0 * $setup_margin}] HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R 4

# Paths into the sinks below the new clock cells keep 15 ps more: top-1.1-3's worst such
# endpoint lost at least 12.0 ps from this stage's reading to sign-off's, and the worst hold of
# top-1.1-1-eco-3 10.9 ps.
set new_clock_hold_margin [expr {$hold_margin + 15.0}]
if {[llength $new_clock_data]} {
  set ends [find_timing_paths -to $new_clock_data -path_delay min -group_path_count 5 -endpoint_path_count 1]
  foreach end $ends {
    utl::info FLW 194 [format "hold into a sink below a new clock cell: %s at %.1f ps" \
      [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]]
  }
  eco_hold_cells $new_clock_hold_margin [expr {2.0 * $setup_margin}] HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R 4 \
    {} $new_clock_data
}

# Input ports' budgets count from one register's clock, the SDC's reference pin: the register
# nearest the mean arrival over the session's corners, here SS and FF. Sign-off times one corner
# a session, so its reference is the register nearest that corner's mean. On top-1.1-1 the
# flow's reference came 8.0 ps later at FF than sign-off's, and an input's hold slack of 8.7 ps
# here read 0.7 ps at sign-off. The offset is measured here as sign-off would choose, and input
# ports' hold endpoints get it on top of the margin.
proc port_reference_offsets {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set flow_pin ""
  foreach key [array names ::clock_arrival::chosen $clock,*] {
    set name [sta::get_full_name $::clock_arrival::chosen($key)]
    if {$flow_pin ne "" && $flow_pin ne $name} {
      utl::error FLW 180 "two reference pins of $clock in this session: $flow_pin and $name"
    }
    set flow_pin $name
  }
  if {$flow_pin eq ""} {
    utl::error FLW 181 "the SDC named no reference pin of $clock"
  }
  set offsets {}
  foreach corner {ss ff} property {arrival_max_rise arrival_min_rise} {
    set mean [dict get $means $corner]
    set best ""
    set best_off 1.0
    dict for {pin times} $pins {
      if {![dict exists $times $corner]} continue
      set off [expr {abs([dict get $times $corner] - $mean)}]
      if {$off < $best_off} {
        set best_off $off
        set best [sta::get_full_name $pin]
      }
    }
    set flow_time [get_property [get_pins $flow_pin] $property]
    set signoff_time [get_property [get_pins $best] $property]
    lappend offsets [expr {$flow_time - $signoff_time}]
    utl::info FLW 182 [format "%s reference of %s: the flow's %s at %.1f ps, the one-corner choice %s at %.1f ps" \
      $corner $clock $flow_pin $flow_time $best $signoff_time]
  }
  return $offsets
}
lassign [port_reference_offsets clk] ss_offset ff_offset
set input_hold_margin [expr {$hold_margin + max(0.0, $ff_offset)}]
utl::info FLW 183 [format "input ports' hold margin %.1f ps (reference %.1f ps later at FF than sign-off's); setup reference %.1f ps later at SS" \
  $input_hold_margin $ff_offset $ss_offset]
set data_inputs [get_ports -filter "direction == input"]
set data_inputs [lsearch -all -inline -not -regexp [lmap port $data_inputs {get_full_name $port}] {^(clk|pclk|rst_n|presetn|scan_en|test_mode)$}]
eco_hold_cells $input_hold_margin [expr {2.0 * $setup_margin}] HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R 4 \
  [get_ports $data_inputs]
set_dont_use $hold_cells
report_slack "repaired, before the route"
# ECO_STOP=before_route ends the stage here, without a database, to judge its repairs alone
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "before_route"} {
  lassign [clock_register_spread] count first low median high last
  utl::info FLW 190 [format "before the route, new wires unrouted: %d top register clock pins, %.1f, 1%% %.1f, median %.1f, 99%% %.1f, max %.1f ps" \
    $count $first $low $median $high $last]
  exit
}

# The weak supply rows (rails.tcl): the cells on them move off, under a blockage that lasts for
# the legalization.
set rail_bands [rail_bands $block]
set rail_blockages [rail_blockages $block $rail_bands]

# Only new and changed cells, and those on the weak rows, move in legalization.
set changed {}
set off_rail 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED" && [on_rail_band $inst $rail_bands]} {
    incr off_rail
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
utl::info FLW 170 "[llength $rail_bands] weak rail bands, $off_rail cells moved off them."
detailed_placement
foreach blockage $rail_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [$inst getLocation] && $inst ni $changed} {
    lappend changed $inst
  }
}

# the changed nets: every net of a new, resized or moved cell, and every net that the repair made
set nets [dict create]
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set rewired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {![dict exists $saved_guides [$net getName]]} {
    dict set nets [$net getName] $net
  } elseif {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net]} {
    if {![dict exists $nets [$net getName]]} {
      incr rewired
    }
    dict set nets [$net getName] $net
  }
}
utl::info FLW 173 "$rewired nets of unchanged cells have other pins than before (pin swaps)."
foreach name $fixed {
  if {[dict exists $nets $name]} {
    utl::error FLW 158 "the ECO changed trunk net $name"
  }
}

# A kept wire keeps a zero extension where an earlier route cut it at a worker's edge. The
# router's first pass cuts the die every 7 gcells from the grid's origin, and when such an end
# lies on one of those edges the worker on the near side can take in a pin whose access points
# all lie beyond it: the route then stops with DRT-1231. Such nets are routed again.
set grid [$block getGCellGrid]
set edges_x [dict create]
set edges_y [dict create]
foreach axis {x y} list [list [$grid getGridX] [$grid getGridY]] {
  set index 0
  foreach coord $list {
    if {$index % 7 == 0} {
      dict set edges_$axis $coord 1
    }
    incr index
  }
}
set edge_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $fixed || [dict exists $nets [$net getName]]} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != 12} {
    if {$op != 5} continue
    lassign [$decoder getPoint] x y
    if {[dict exists $edges_x $x] || [dict exists $edges_y $y]} {
      dict set nets [$net getName] $net
      incr edge_nets
      break
    }
  }
}
set wires 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
utl::info FLW 159 "ECO: [llength $changed] cells new, resized or moved; [dict size $nets] nets changed ($edge_nets of them for a cut end on a first-pass edge), $wires of them lose their wires."

# guides for the changed nets from a global route of the top; every other net gets its saved
# guides back
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $build_dir/reports/${eco_to}_congestion.rpt
set restored 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $nets [$net getName]] || ![dict exists $saved_guides [$net getName]]} continue
  $net clearGuides
  foreach guide [dict get $saved_guides [$net getName]] {
    lassign $guide layer via_layer x0 y0 x1 y1 congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
  }
  incr restored
}
utl::info FLW 168 "$restored kept nets have their guides back."
if {$eco_route eq "guided"} {
  # fallback: every wire but the trunk's goes, and every net is routed again on its guides
  set wires 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $fixed} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wires
    }
  }
  utl::info FLW 160 "ECO_ROUTE=guided: $wires more nets lose their wires and are routed again on their guides."
}

# Read back from the database, a kept clock wire's tapered pin access is checked against its
# rule's double spacing: on release-1's last ECO database the first pass counted 288 such
# markers, and only the fourth cleared them, by routing most of the kept clock nets again. Kept
# nets route without their rule; the changed clock nets keep theirs.
set kept_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
    lappend kept_rules $net $rule
    $net setNonDefaultRule NULL
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $build_dir/reports/${eco_to}_drc.rpt -verbose 1
foreach {net rule} $kept_rules {
  $net setNonDefaultRule $rule
}
global_connect
check_top_stage
save_stage $eco_to

extracted $eco_to "after the ECO, extracted"
lassign [clock_register_spread] count first low median high last
utl::info FLW 161 [format "after the ECO, extracted: %d top register clock pins, %.1f, 1%% %.1f, median %.1f, 99%% %.1f, max %.1f ps" \
  $count $first $low $median $high $last]
set_max_transition $slew_limit [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators -digits 4
set text [utl::teeStringEnd]
set_max_transition 320.0 [current_design]
utl::info FLW 162 "after the ECO, extracted: [llength [regexp -all -inline {VIOLATED} $text]] pins over $slew_limit ps of data slew."
