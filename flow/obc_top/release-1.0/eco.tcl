# obc_top clock and timing ECO on the routed database: balance the clock and repair on extracted
# parasitics, then route again. A round reads ECO_FROM (5_route) and writes ECO_TO (5_3_eco);
# the second round reads 5_3_eco and writes 5_4_eco, the third 5_4_eco and writes 5_5_eco.
#
# The round: extract, take the fill out, balance the clock tree's units against the tiles'
# registers (clock_eco_balance), bring outlying port registers to their mean, repair data slew,
# setup and hold, give the hold endpoints that repair leaves a delay cell each, legalize only the
# new and changed cells, then route. ECO_ROUTE = full takes
# every signal wire out and routes the top anew, globally and in detail (the first round).
# ECO_ROUTE = guided gives only the changed nets new guides, takes every wire out and routes in
# detail on the guides, so that the wires of the nets that the round leaves alone come back
# where they were (the second round). ECO_ROUTE = incremental keeps those wires as well; its
# detailed route met over a million violations on the second round (top-clock-eco-2).
source [file dirname [file normalize [info script]]]/../lib/setup.tcl
source $level_dir/checks.tcl
source $level_dir/clock.tcl
source $flow_lib/clock.tcl
source $level_dir/clock_eco.tcl
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_route"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_3_eco"}]
set eco_route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "full"}]
if {$eco_route ni {full incremental guided}} {
  utl::error FLW 86 "ECO_ROUTE is $eco_route: full, incremental or guided"
}
# A round runs in two sessions, so that a stop in its detailed route loses only that route:
# ECO_STOP=unrouted ends the round after it saves its unrouted database (${eco_to}_unrouted), and
# ECO_RESUME=1 starts from that database at the detailed route. The two give the same database
# as one session would, since the second reads what the first saved and goes on with the same
# commands.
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

set spef $build_dir/$eco_to.before.spef
if {!$eco_resume} {
# extracted parasitics, one SPEF for every corner (ASAP7 has one set of extraction rules)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
report_slack "routed, extracted"

# The clk pin of the floorplans before top-clock-eco-1 is 0.064 um wide on M7, which the rule
# deck's M7.W.3 refuses (an even multiple of the minimum width); it becomes 0.032 um wide at the
# same place, as pins.tcl now draws it, and its net is routed again.
set block [ord::get_db_block]
set clock_bterm [$block findBTerm clk]
set clock_pin_box [lindex [[lindex [$clock_bterm getBPins] 0] getBoxes] 0]
set clock_pin_width [expr {[$clock_pin_box xMax] - [$clock_pin_box xMin]}]
set clock_pin_nets {}
if {$clock_pin_width != round(0.032 * [$block getDbUnitsPerMicron])} {
  set x [expr {([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  place_pin -pin_name clk -layer M7 -location [list $x 0.0] -pin_size {0.032 0.32} -force_to_die_boundary
  lappend clock_pin_nets clk
  utl::info FLW 88 [format "clk pin at x = %.3f um narrowed from %d to 32 nm." $x $clock_pin_width]
}

# what every instance is before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The ECO's cells are routed with the rest in a new route of the whole top. An incremental
# route of only the changed nets was tried first (top-clock-eco-1): its detailed route met
# 446,407 violations in its first 20% and 499,781 in 30%, where the same router on the
# unchanged database met 82, and was stopped; its cause was not found. Fill placed again on
# the same gaps comes out the same, cell for cell.
remove_fillers
# Each net's guides as routed, for the incremental route: the router's own incremental mode
# marked every net dirty once the legalization below locks and frees the other cells, and gave
# them all new guides, under which their kept wires met 1,126,353 violations in 80% of the
# first pass of top-clock-eco-2's first try (and 446,407 in 20% of top-clock-eco-1's).
set saved_guides [dict create]
if {$eco_route ne "full"} {
  foreach net [$block getNets] {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
        [$box yMax] [$guide isCongested]]
    }
    dict set saved_guides [$net getName] $guides
  }
}

# Clock balance. The target is the tiles' registers' mean: the tiles' mean pin arrival plus the
# tile view's mean insertion delay; the SRAMs aim 22 ps ahead of it, as at the tree stage. A
# delay cell of the tree stage's chain is about 24 ps at SS on these wires (clock_delay_1 to 3
# on the west branch: 26.7, 23.9 and 24.3 ps). A unit moves to an earlier net only within 60 um, an SRAM's tap buffer within 120 um.
set clock_eco_step 24.0
set clock_eco_move_above 18.0
set clock_delay_buffer BUFx8_ASAP7_75t_L
set clock_macro_lead {default 22.0 obc_tile 0.0}
# ECO_CLOCK=0 leaves the clock tree as it is, and the round only repairs slew, setup and hold
# (the fourth round, after the third had met every clock limit at sign-off).
set eco_clock [expr {![info exists ::env(ECO_CLOCK)] || $::env(ECO_CLOCK) ne "0"}]
if {$eco_clock} {
set tiles {}
foreach inst [clock_macros] {
  if {[[$inst getMaster] getName] eq "obc_tile"} {
    lappend tiles [$inst getName]
  }
}
set pin_times [lmap name $tiles {clock_late_arrival $name/clk}]
set clock_target [expr {[clock_mean $pin_times] + [clock_insertion obc_tile]}]
utl::info FLW 96 [format "Tile pins at %.1f to %.1f ps, target %.1f ps." \
  [tcl::mathfunc::min {*}$pin_times] [tcl::mathfunc::max {*}$pin_times] $clock_target]
# The tiles' registers set the target, and the tiles' pins get no delay cells unless the top's
# own registers lie later as a whole: then every tile pin gets the same number of cells in
# front, so that the many top units need not move (top-clock-eco-1 left the top's register
# median about 30 ps after the tiles' registers, and a balance to the tiles moved 40 units,
# with new wires of up to 117 um whose routed delay is only estimated).
lassign [clock_register_spread] count first low median high last
set tile_cells [expr {int(floor(($median - $clock_target) / $clock_eco_step + 0.5))}]
utl::info FLW 76 [format "Top register median %.1f ps against the tiles' %.1f ps: %d delay cells in front of each tile pin." \
  $median $clock_target [expr {max(0, $tile_cells)}]]
if {$tile_cells > 0} {
  foreach name $tiles {
    set above [[sta::sta_to_db_pin [get_pins $name/clk]] getNet]
    clock_delay_in_front $name/clk $tile_cells $clock_delay_buffer clock_eco_tile_delay
    clock_eco_touch $above
    clock_eco_touch [[sta::sta_to_db_pin [get_pins $name/clk]] getNet]
  }
  set pin_times [lmap name $tiles {clock_late_arrival $name/clk}]
  set clock_target [expr {[clock_mean $pin_times] + [clock_insertion obc_tile]}]
  utl::info FLW 75 [format "Tile pins at %.1f to %.1f ps after the delay cells, target %.1f ps." \
    [tcl::mathfunc::min {*}$pin_times] [tcl::mathfunc::max {*}$pin_times] $clock_target]
}
file delete $build_dir/reports/$eco_to.clock.rpt
clock_report_arrivals $build_dir/reports/$eco_to.clock.rpt
set clock_eco_feed_above 30.0
set clock_eco_feed_cell BUFx12f_ASAP7_75t_SL
set clock_eco_feed_delay 18.0

# Clock slew first, so that the balance counts the split nets' buffers. Sign-off limits clock
# slew to 60 ps at TT; its own extraction read 116.6 ps at TT on the feeders' ray-copy registers
# of top-clock-route-1. The ECO has no typical corner, and stops at 45 ps at SS.
clock_report_slews 10
clock_eco_repair_slew 45.0 BUFx12f_ASAP7_75t_SL ICGx4_ASAP7_75t_SL
if {[catch {clock_eco_balance clk $clock_target 60.0} message]} {
  puts $::errorInfo
  utl::error FLW 77 "clock balance: $message"
}
# Port skew: sign-off read queue_ready_reg 53.5 ps after the port registers' mean at SS on
# top-clock-eco-1 (limit 44.45 ps); the outliers move, and stop at 30 ps.
clock_eco_late_registers clk [expr {$clock_target + 40.0}] [expr {$clock_target + 20.0}] 60.0
clock_eco_port_skew clk ss 30.0 40.0
clock_eco_port_skew_corner clk ff 35.0 30.0 40.0
utl::info FLW 109 "[clock_eco_drop_idle_buffers] buffers that drive nothing taken out."
} else {
  utl::info FLW 87 "ECO_CLOCK=0: the clock tree is left as it is."
}
lassign [clock_register_spread] count first low median high last
utl::info FLW 97 [format "%d top register clock pins after the balance, new wires unextracted: %.1f, 1%% %.1f, median %.1f, 99%% %.1f, max %.1f ps" \
  $count $first $low $median $high $last]
clock_report_latest 10
# ECO_CLOCK_ONLY=1 stops here, to judge a balance without routing it
if {[info exists ::env(ECO_CLOCK_ONLY)] && $::env(ECO_CLOCK_ONLY) eq "1"} {
  exit
}
# Clock gate enables with a far driver. Sign-off read -57.5 ps at SS on top-clock-eco-3 from
# fill_valid into clock gate _32510_'s enable: the enable's AND gate stands 130 um west of the
# clock gate, next to its other loads, and the routed wire back east reached the enable with
# 0.18 ns of slew. repair_timing cannot buffer that net (RSZ-0075), and for the nets that it
# changes it has no estimate beside the extracted ones (EST-0027): top-clock-eco-4 read the miss
# as -6.7 ps before its route and -53.9 ps after it. The driver gets a copy next to the clock
# gate, which then drives only the enable. Each input of the copy takes, from the input's net
# and the nets in front of it through single buffers, the one whose driver lies nearest the
# clock gate. Only endpoints under the setup margin, on the extracted parasitics, are taken.
proc eco_copy_enable_drivers {margin distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ends [find_timing_paths -path_delay max -slack_max [sta::time_ui_sta $margin] \
    -group_path_count 1000 -endpoint_path_count 1]
  # the names first: a timing query frees the path ends
  set names {}
  foreach end $ends {
    lappend names [get_full_name [$end pin]]
  }
  set copies 0
  foreach name $names {
    set pin [sta::sta_to_db_pin [get_pins $name]]
    set gate [$pin getInst]
    if {[[$pin getMTerm] getName] ne "ENA" || ![string match ICG* [[$gate getMaster] getName]]} continue
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {[clock_eco_load_count $net] < 2 || [[$source getMaster] isSequential]} continue
    lassign [$gate getLocation] gx gy
    lassign [$source getLocation] sx sy
    set away [expr {(abs($gx - $sx) + abs($gy - $sy)) / double($dbu)}]
    if {$away < $distance} continue
    incr copies
    while {[$block findInst eco_enable_copy_$copies] ne "NULL"} {
      incr copies
    }
    set copy [odb::dbInst_create $block [$source getMaster] eco_enable_copy_$copies]
    $copy setLocation $gx $gy
    $copy setPlacementStatus PLACED
    set taken {}
    foreach term [$source getITerms] {
      if {![$term isInputSignal]} continue
      set input [$term getNet]
      # the nearest net along single buffers in front of the input
      set best $input
      set best_away 1e30
      set here $input
      for {set depth 0} {$depth < 8} {incr depth} {
        set front [$here getFirstOutput]
        if {$front eq "NULL"} break
        set buffer [$front getInst]
        lassign [$buffer getLocation] bx by
        set buffer_away [expr {abs($gx - $bx) + abs($gy - $by)}]
        if {$buffer_away < $best_away} {
          set best $here
          set best_away $buffer_away
        }
        set master [[$buffer getMaster] getName]
        if {![string match BUF* $master] || [$buffer findITerm A] eq "NULL"} break
        set here [[$buffer findITerm A] getNet]
        if {$here eq "NULL"} break
      }
      [$copy findITerm [[$term getMTerm] getName]] connect $best
      clock_eco_touch $best
      lappend taken "[[$term getMTerm] getName]=[$best getName]"
    }
    set output [odb::dbNet_create $block eco_enable_copy_${copies}_net]
    $pin disconnect
    $pin connect $output
    [$copy findITerm [[$driver getMTerm] getName]] connect $output
    clock_eco_touch $net
    clock_eco_touch $output
    utl::info FLW 110 [format "enable %s: driver %s %.1f um away, copied as %s with %s." \
      $name [$source getName] $away [$copy getName] [join $taken {, }]]
  }
  return $copies
}
eco_copy_enable_drivers 15.0 40.0
report_slack "enable drivers copied"

# Data slew: sign-off read up to 0.486 ns at SS on routed wires of top-clock-route-1 (limit
# 0.32 ns), which the stages' estimates had not shown. On top-clock-eco-2 it read 0.450 ns on
# test_mode's loads and 0.364 ns on a 98-load net below it: repair_design leaves nets that case
# analysis holds constant alone, so the mode ports are free while it runs, and the margin is 20%
# for the wires that the route changes.
set mode_ports [get_ports {scan_en test_mode}]
unset_case_analysis $mode_ports
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 $mode_ports

# Long two-pin wires. repair_design reads nets without an estimate as wire load models
# (EST-0027), so it does not see the slew that a long routed wire makes at its load: sign-off
# read 0.367 ns at SS at output11261/A on top-clock-eco-4, at the end of a 129 um wire from a
# BUFx16f, and OpenSTA on the same extraction read up to 0.685 ns at the tiles' scan_in pins,
# whose views give no limit. Every load pin over the margin on the extracted parasitics, on a
# net with one driver and one load, gets repeaters spaced evenly along the driver-to-load path,
# one for every 70 um of it after the first, each outside the macros.
proc eco_repeat_long_wires {limit cell spacing} {
  set_max_transition $limit [current_design]
  utl::teeStringBegin
  report_check_types -max_slew -violators -digits 4
  set text [utl::teeStringEnd]
  set_max_transition 320.0 [current_design]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} [string trim $line] -> pin lim slew slack]} {
      lappend pins $pin $slew
    } elseif {[string match *VIOLATED* $line]} {
      utl::error FLW 112 "unread slew line: $line"
    }
  }
  set repeaters 0
  set left 0
  foreach {pin slew} $pins {
    # an input port's own slew comes from its driving cell, which no repeater changes
    if {[get_pins -quiet $pin] eq "" && [get_ports -quiet $pin] ne ""} {
      utl::info FLW 120 "slew $slew ps at port $pin left: it is set by the port's driving cell."
      incr left
      continue
    }
    # a driver's own slew rises with its load, and its load pins are listed on their own
    if {[get_property [get_pins $pin] direction] eq "output"} {
      utl::info FLW 121 "slew $slew ps at driver pin $pin left: its load pins are judged on their own."
      incr left
      continue
    }
    set net [get_nets -of_objects [get_pins $pin]]
    set members [get_pins -of_objects $net]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $members] != 2 || [llength $drivers] != 1 || [get_ports -quiet -of_objects $net] ne ""} {
      utl::info FLW 113 "slew $slew ps at $pin left: its net [get_full_name $net] is not one driver to one load."
      incr left
      continue
    }
    lassign [clock_pin_xy [get_full_name $drivers]] x0 y0
    lassign [clock_pin_xy $pin] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $spacing)) - 1)}]
    # the repeater nearest the load first, each then driving the one after it
    set load $pin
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
      incr repeaters
    }
    utl::info FLW 111 [format "slew %s ps at %s: %d repeaters on %.1f um from %s." $slew $pin $count $length \
      [get_full_name $drivers]]
  }
  utl::info FLW 114 "[expr {[llength $pins] / 2}] load pins over $limit ps: $repeaters repeaters added, $left left."
}
eco_repeat_long_wires 288.0 BUFx8_ASAP7_75t_R 70.0

# Setup keeps a margin: top-clock-eco-2's repair left no setup miss before its route, and its
# route then read -43.6 ps (fill_valid into clock gate _32510_'s enable, over a 0.18 ns wire).
set setup_margin 15.0
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 -verbose
set_dont_use $hold_cells
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose

# Hold endpoints that repair leaves (RSZ-0064: top-clock-eco-2 left fill_record[24] at -16.7 ps
# at SS, and its route left 59 of the queue SRAM's write data pins at -8.8 ps at FF) get a delay
# cell of their own in front of the pin, where setup has room for it.
proc eco_hold_cells {margin setup_room small_cell big_cell passes} {
  set added 0
  set skipped {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [find_timing_paths -path_delay min -slack_max [sta::time_ui_sta $margin] \
      -group_path_count 5000 -endpoint_path_count 1]
    # the names first: a timing query frees the path ends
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
      # the larger cell where one small cell would not do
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

# The first VDD rail above the lower tiles' halo, shared by the rows at 0.81 and 1.08 um over
# each tile's top edge, is fed weakly: sign-off's drop map of top-clock-route-1 read 0.6857 V
# there (2.04%, limit 2%) and at most 9 mV anywhere else. The cells on those two rows move off
# them, under a blockage that lasts for the legalization. The upper tiles' bottom edges have
# the mirrored band, the rows at 0.81 and 1.08 um below them: top-clock-eco-2's map read 2.47%
# (17.3 mV) at the delay cell in front of a tile's clock pin on the row at 1.08 um below.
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

# Only new and changed cells move in legalization: the rest are locked around it. A cell is
# unchanged only if its name, master and place are as before the repair: a new cell can take the
# name of one that the round took out (the delay cells' count starts again in each round), and
# locked at its unlegalized place it failed the placement check (DPL-0006, release run, second
# round, clock_eco_delay_9 and five more).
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

if {$eco_route eq "full"} {
  # Every signal wire goes, and the top is routed again as in the route stage.
  set wires 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wires
    }
  }
  utl::info FLW 91 "ECO: [llength $changed] cells new, resized or moved; $wires nets routed again."
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  global_route -congestion_report_file $build_dir/reports/${eco_to}_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_slack "ECO, global route"
} else {
  # Only the nets that the round changed lose their wires: every net of a new, resized or moved
  # cell, every clock net whose pins the balance changed, and the clk pin's net. A global route
  # of the whole top gives them guides; every other net then gets its saved guides back and
  # keeps its wires, so that the detailed route leaves it as it was.
  set nets [dict create]
  foreach name [lsort -unique [concat $clock_eco_nets $clock_pin_nets]] {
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
  # nets that the repair made, and nets that lost their wires in any other way, count as changed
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
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $nets [$net getName]]} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
    $net clearGuides
    foreach guide [dict get $saved_guides [$net getName]] {
      lassign $guide layer via_layer x0 y0 x1 y1 congested
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
    incr restored
  }
  utl::info FLW 74 "$restored unchanged nets keep their wires and guides ($unrouted of them with two pins or more had no wires, and are routed on their saved guides); [dict size $nets] changed nets have new guides."
  set unguided 0
  dict for {name net} $nets {
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unguided
    }
  }
  if {$unguided} {
    utl::error FLW 85 "$unguided changed nets have no guides after global route."
  }
  # ECO_ROUTE = guided: every wire goes, and the detailed route follows the kept guides.
  if {$eco_route eq "guided"} {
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
  }
}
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
  # the saved database, read again, before two hours of route
  check_top_stage
}
detailed_route -output_drc $build_dir/reports/${eco_to}_drc.rpt -verbose 1
global_connect
check_top_stage
save_stage $eco_to

# the result on fresh extraction, read back into timing (in top-clock-eco-1 this line still
# showed the global-route estimate, since extract_parasitics alone does not annotate)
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
