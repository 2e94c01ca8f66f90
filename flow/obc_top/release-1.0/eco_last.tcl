# obc_top sixth ECO round, on the fifth round's routed database (5_7_eco, written as 5_8_eco).
#
# The rounds of eco.tcl repair data slew only on nets with one driver and one load, and the
# release run's fifth round left two nets over the data slew limit at sign-off (0.32 ns):
# net7653, a placement buffer driving 2 loads next to it and 18 loads 63 um east (up to
# 0.345 ns), and a scan_en bin net that a register copy of a clock gate joined 255 um away from
# the bin (0.370 ns at its SE pin). The project's clock tree check read 108.2 ps of skew at SS
# on the same database (limit 100 ps): the queue's registers on three leaf nets came about 20 ps
# before the next top registers, and two of feeder 1's tile_ray registers about 8 ps after the
# latest tile register, behind a split buffer that an earlier round added.
#
# This round, on extracted parasitics: names with a '/' outside the module instances take '_'
# (as the final stage does, so that this round's own SPEF keeps their parasitics); the earliest
# top registers get a delay cell in front, leaf by leaf; the latest move to an earlier net of
# their own unit; every load pin over the slew margin gets a buffer, or a chain of repeaters,
# whatever its net's fanout; then setup and hold repair, hold cells, a legalization of only the
# new and changed cells, and a detailed route on the kept guides, as in the rounds of eco.tcl
# with ECO_ROUTE = guided. ECO_STOP and ECO_RESUME split it in two sessions in the same way.
source [file dirname [file normalize [info script]]]/../lib/setup.tcl
source $level_dir/checks.tcl
source $level_dir/clock.tcl
source $flow_lib/clock.tcl
source $level_dir/clock_eco.tcl
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_7_eco"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_8_eco"}]
set eco_stop [expr {[info exists ::env(ECO_STOP)] ? $::env(ECO_STOP) : ""}]
if {$eco_stop ni {"" unrouted}} {
  utl::error FLW 116 "ECO_STOP is $eco_stop: unrouted, or not set"
}
set eco_resume [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME) eq "1"}]
if {$eco_resume && $eco_stop ne ""} {
  utl::error FLW 117 "ECO_RESUME=1 and ECO_STOP=$eco_stop together would do nothing"
}
if {$eco_resume} {
  load_stage ${eco_to}_unrouted
} else {
  load_stage $eco_from
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

proc report_slack {label} {
  utl::info FLW 90 [format "%s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

set block [ord::get_db_block]
set spef $build_dir/$eco_to.before.spef
if {!$eco_resume} {
# A cell that the resizer copied inside a feeder's module has a top-level name with a '/' in it
# (clone_1_u_feeder3/_504_). A SPEF reader takes the '/' as the hierarchy divider, so the rounds
# of eco.tcl read that cell's nets without parasitics (STA-1648), and saw no slew at its pins.
set module_names [lmap module [$block getModInsts] {$module getName}]
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {![regexp {^((?:[^/\\]|\\.)*)/} $name -> first] || $first in $module_names} continue
  $object rename [regsub -all {(^|[^\\])/} $name {\1_}]
  incr renamed
}
utl::info FLW 115 "$renamed cell and net names with a '/' outside the module instances renamed."

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
report_slack "routed, extracted"

# what every instance is before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
# every net's guides as routed: unchanged nets get them back after the global route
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

# The clock target of the rounds of eco.tcl: the tiles' registers' mean.
set tiles {}
foreach inst [clock_macros] {
  if {[[$inst getMaster] getName] eq "obc_tile"} {
    lappend tiles [$inst getName]
  }
}
set pin_times [lmap name $tiles {clock_late_arrival $name/clk}]
set clock_target [expr {[clock_mean $pin_times] + [clock_insertion obc_tile]}]
lassign [clock_register_spread] count first low median high last
utl::info FLW 123 [format "Target %.1f ps; %d top register clock pins: %.1f, 1%% %.1f, median %.1f, 99%% %.1f, max %.1f ps" \
  $clock_target $count $first $low $median $high $last]

# Late registers. On the release run's fifth round the project's flat check read feeder 1's
# tile_ray[3] and [9] at 488.6 ps (SS, late), 9 ps after the latest tile register, and this
# flow read them at 513 ps against a target of 457.9 ps: both hang below clock_eco_split_buffer
# of an earlier round's slew repair. Registers over target + 48 ps move to an earlier net of
# their own unit within 60 um (clock_eco_late_registers, as in the rounds of eco.tcl). The five
# registers next to those two, which this flow read at 504.3 ps and the flat check at 480.3 ps
# (1.1 ps after the latest tile register), stay: a move of 57 um each would gain no more than
# that.
clock_eco_late_registers clk [expr {$clock_target + 48.0}] [expr {$clock_target + 22.0}] 60.0

# Early registers. The flat check read the queue's pending_addr_q[0,1,3] (leaf 13) and
# pending_q[143..146] (leaf 15) at 380.5 to 381.7 ps (SS, early), and the next 16 registers at
# 384.8 to 385.7 ps, against the latest register at 488.6 ps. This flow read them at 419.9 to
# 425.2 ps. Top registers under target - 28 ps that are not port registers (whose spread
# sign-off judges on its own, and the rounds of eco.tcl balance) get one delay cell in front,
# one cell for the early pins of each leaf net. A BUFx8 delay cell of the tree stage's chain is
# about 24 ps at SS. On the release run's fifth round this flow's arrivals lay 30.6 to 47.6 ps
# after the flat check's early ones (median 45.5 ps), and the check's SRAM sinks begin at
# 389.1 ps: the registers under target - 28 ps are those that the check read before about
# 388 ps.
proc eco_delay_early_registers {clock floor cell} {
  set ports [clock_eco_port_registers $clock ss]
  set by_net [dict create]
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock == 1"] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$ref eq "obc_tile" || [string match fakeram* $ref]} continue
    set name [get_full_name $pin]
    set time [clock_late_arrival $name]
    if {$time >= $floor} continue
    if {[lsearch -exact $ports $name] >= 0} {
      utl::info FLW 124 [format "early register %s at %.1f ps left: a port register." $name $time]
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend by_net [$net getName] $name
    incr count
  }
  dict for {net_name pins} $by_net {
    set net [[ord::get_db_block] findNet $net_name]
    clock_eco_touch $net
    clock_delay_in_front $pins 1 $cell clock_eco_early_delay
    clock_eco_touch [[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getNet]
    utl::info FLW 125 [format "%d early registers of %s (first %s) behind a delay cell." [llength $pins] \
      $net_name [lindex $pins 0]]
  }
  utl::info FLW 126 "Early registers of $clock: $count under $floor ps, on [dict size $by_net] leaf nets."
}
eco_delay_early_registers clk [expr {$clock_target - 28.0}] BUFx8_ASAP7_75t_L
utl::info FLW 109 "[clock_eco_drop_idle_buffers] buffers that drive nothing taken out."
lassign [clock_register_spread] count first low median high last
utl::info FLW 97 [format "%d top register clock pins after the clock edits, new wires unextracted: %.1f, 1%% %.1f, median %.1f, 99%% %.1f, max %.1f ps" \
  $count $first $low $median $high $last]
clock_report_latest 10

# Load pins over the margin on the extracted parasitics, on any net that a cell drives. The
# pins over it on one net are split by place into groups no wider than 40 um; each group gets a
# buffer at its centre that drives only that group, and the wire from the net's driver to that
# buffer gets repeaters spaced evenly, one for every spacing um of it after the first, each
# outside the macros. A net with one load is the same case with a group of one pin, and gets
# its repeaters only.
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

# repeaters on the wire from (x0, y0) to the input pin load, the one nearest the load first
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
      if {[get_pins -quiet $pin] eq "" && [get_ports -quiet $pin] ne ""} {
        utl::info FLW 120 "slew $slew ps at port $pin left: it is set by the port's driving cell."
        incr left
        continue
      }
      if {[get_property [get_pins $pin] direction] eq "output"} {
        utl::info FLW 121 "slew $slew ps at driver pin $pin left: its load pins are judged on their own."
        incr left
        continue
      }
      set net [get_nets -of_objects [get_pins $pin]]
      set drivers [get_pins -of_objects $net -filter "direction == output"]
      if {[llength $drivers] != 1 || [get_ports -quiet -of_objects $net] ne ""} {
        utl::info FLW 127 "slew $slew ps at $pin left: its net [get_full_name $net] has no single cell driver."
        incr left
        continue
      }
      dict lappend by_net [get_full_name $net] $pin
    } elseif {[string match *VIOLATED* $line]} {
      utl::error FLW 112 "unread slew line: $line"
    }
  }
  set buffers 0
  set repeaters 0
  dict for {net_name pins} $by_net {
    # a pin can stand once for each corner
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
      utl::info FLW 128 [format "net %s (%d pins): %d load pins over %s ps, first %s, %s %d repeaters on %.1f um from %s." \
        $net_name $members [llength $group] $limit [lindex $group 0] \
        [expr {$members == 2 ? "no group buffer," : "a group buffer and"}] $count $length $driver]
    }
  }
  utl::info FLW 129 "$total pins over $limit ps: $buffers group buffers and $repeaters repeaters added, $left left."
}
# Sign-off judges slew in every mode, and the SE pin of the register copy above was over the
# limit in all of them: the mode ports are free while the pins are read. These pins are read
# before repair_design runs: a net that it buffers has no extracted parasitics any more, and
# reads as a wire load model (EST-0027). On a trial of this round, repair_design put two BUFx2
# on the copy's scan_en net, the second driving a 133 um wire, and the pin then read as met.
set mode_ports [get_ports {scan_en test_mode}]
unset_case_analysis $mode_ports
eco_repair_load_slew 288.0 BUFx8_ASAP7_75t_R 70.0 40.0
report_slack "slew repaired"

# Data slew, as in the rounds of eco.tcl: repair_design on the extracted parasitics, with the
# mode ports free and a margin of 20% for the wires that the route changes.
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 $mode_ports

# Setup and hold, as in the rounds of eco.tcl.
set setup_margin 15.0
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 -verbose
set_dont_use $hold_cells
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose

# Hold endpoints that repair leaves get a delay cell of their own in front of the pin, where
# setup has room for it (eco_hold_cells of eco.tcl).
proc eco_hold_cells {margin setup_room small_cell big_cell passes} {
  set added 0
  set skipped {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [find_timing_paths -path_delay min -slack_max [sta::time_ui_sta $margin] \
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
      set cell [expr {$slack < $margin - 12.0 ? $big_cell : $small_cell}]
      insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins $pin -location [list $x $y] \
        -buffer_name eco_hold -net_name eco_hold_net
      incr done
    }
    incr added $done
    utl::info FLW 102 "hold cells, pass $pass: [llength $names] endpoints under $margin ps, $done cells added."
    if {$done == 0} break
  }
  dict for {name setup} $skipped {
    utl::info FLW 103 [format "hold endpoint %s left: setup slack %s ps" $name $setup]
  }
  utl::info FLW 104 "$added hold cells added, [dict size $skipped] endpoints left for setup."
}
unset_dont_use $hold_cells
eco_hold_cells $hold_margin 40.0 HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R 4
set_dont_use $hold_cells
report_slack "after repair, before the route"

# The weak rail bands next to the tiles' edges stay free of cells, as in eco.tcl.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set rail_bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "obc_tile"} continue
  set box [$inst getBBox]
  if {[$box yMin] + [$box yMax] > [$core yMin] + [$core yMax]} {
    lappend rail_bands [list [expr {[$box yMin] - round(1.35 * $dbu)}] [expr {[$box yMin] - round(0.81 * $dbu)}]]
  } else {
    lappend rail_bands [list [expr {[$box yMax] + round(0.81 * $dbu)}] [expr {[$box yMax] + round(1.35 * $dbu)}]]
  }
}
set rail_bands [lsort -unique $rail_bands]
set rail_blockages {}
foreach band $rail_bands {
  lappend rail_blockages [odb::dbBlockage_create $block [$core xMin] [lindex $band 0] [$core xMax] [lindex $band 1]]
}
proc on_rail_band {inst} {
  set box [$inst getBBox]
  foreach band $::rail_bands {
    if {[$box yMin] < [lindex $band 1] && [$box yMax] > [lindex $band 0]} {
      return 1
    }
  }
  return 0
}

# Only new and changed cells move in legalization, as in eco.tcl.
set changed {}
set off_rail 0
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
    lappend changed $inst
    incr renamed
  } elseif {[$inst getPlacementStatus] eq "PLACED" && [on_rail_band $inst]} {
    incr off_rail
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
utl::info FLW 89 "[llength $rail_bands] weak rail bands, $off_rail cells moved off them."
utl::info FLW 122 "$renamed cells with an earlier cell's name and master at a new place are legalized as new."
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
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
    if {$inst ni $changed} {
      lappend changed $inst
    }
  }
}

# Changed nets get new guides from a global route of the whole top; every other net gets its
# saved guides back; then every wire goes, and the detailed route follows the guides
# (ECO_ROUTE = guided of eco.tcl).
set nets [dict create]
foreach name [lsort -unique $clock_eco_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set nets $name $net
  }
}
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $saved_guides [$net getName]]} {
    dict set nets [$net getName] $net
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
utl::info FLW 91 "ECO: [llength $changed] cells new, resized or moved; [dict size $nets] nets changed, $wires of them lose their wires."
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $build_dir/reports/${eco_to}_congestion.rpt
set restored 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $nets [$net getName]]} continue
  $net clearGuides
  foreach guide [dict get $saved_guides [$net getName]] {
    lassign $guide layer via_layer x0 y0 x1 y1 congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
  }
  incr restored
}
utl::info FLW 74 "$restored unchanged nets keep their guides; [dict size $nets] changed nets have new guides."
set unguided 0
dict for {name net} $nets {
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
  }
}
if {$unguided} {
  utl::error FLW 85 "$unguided changed nets have no guides after global route."
}
set wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
utl::info FLW 72 "$wires more nets lose their wires and are routed again on their kept guides."
global_connect
check_placement -verbose
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage ${eco_to}_unrouted
if {$eco_stop eq "unrouted"} {
  utl::info FLW 118 "ECO_STOP=unrouted: ${eco_to}_unrouted saved; the detailed route follows with ECO_RESUME=1."
  exit
}
} else {
  utl::info FLW 119 "ECO_RESUME=1: detailed route of ${eco_to}_unrouted as saved."
  global_connect
  check_top_stage
}
detailed_route -output_drc $build_dir/reports/${eco_to}_drc.rpt -verbose 1
global_connect
check_top_stage
save_stage $eco_to

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
file delete $spef
report_slack "after the ECO, extracted"
clock_report_arrivals $build_dir/reports/$eco_to.clock.rpt
clock_report_slews 10
clock_report_latest 10
lassign [clock_register_spread] count first low median high last
utl::info FLW 98 [format "%d top register clock pins after the ECO, extracted: %.1f, 1%% %.1f, median %.1f, 99%% %.1f, max %.1f ps" \
  $count $first $low $median $high $last]
set_max_transition 288.0 [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators -digits 4
set text [utl::teeStringEnd]
set_max_transition 320.0 [current_design]
utl::info FLW 130 "after the ECO, extracted: [llength [regexp -all -inline {VIOLATED} $text]] pins over 288 ps of data slew."
