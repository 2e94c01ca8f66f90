# Clock balance of the top on extracted parasitics, for the balance (balance.tcl) and the ECO
# stage (eco_fix.tcl). It needs the procedures of clock.tcl and of flow/lib/clock.tcl.
#
# The tree stage balances on placement estimates, and on the first routed top (top-clock-route-1) those were off by -50 to
# +60 ps from branch to branch: the top's gated units came at 382 to 515 ps at SS, their mean
# against the tiles' registers at 408 ps. Here each unit of clock_unit_of, and each SRAM, is
# measured again and moved towards the target: a late unit first loses delay cells of the tree
# stage's chain in front of it, then moves its clock input to an earlier net of the ungated
# tree within reach; an early unit gets delay cells in front. Every net whose pins change is
# recorded in ::clock_eco_nets for the router.

set ::clock_eco_nets {}

proc clock_eco_touch {net} {
  if {$net ne "NULL"} {
    lappend ::clock_eco_nets [$net getName]
  }
}

proc clock_eco_load_count {net} {
  set count 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr count
    }
  }
  return $count
}

# the tree stage's delay cells directly in front of an input, nearest first: each drives only
# the next. The ECO's own cells are named clock_eco_delay_*, so that no new cell takes the name
# of one that was taken out.
proc clock_eco_chain_above {term} {
  set chain {}
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$term getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match clock_delay_* [$inst getName]] || [clock_eco_load_count $net] != 1} break
    lappend chain $inst
    set term [$inst findITerm A]
  }
  return $chain
}

# A buffer leaves the tree: its loads go to its input's net.
proc clock_eco_remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach term [$output getITerms] {
    if {[$term isInputSignal]} {
      $term disconnect
      $term connect $input
    }
  }
  clock_eco_touch $input
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Buffers whose output drives nothing leave the design, again until none is left: a leaf net
# whose registers all moved to other nets keeps only its driver, a pin that the router cannot
# reach (top-clock-eco-3's first try stopped in detailed route with DRT-0222 on
# clock_eco_split_buffer16698/Y).
proc clock_eco_drop_idle_buffers {} {
  set dropped 0
  while {1} {
    set idle {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL"} continue
      set net [$output getNet]
      # the tree builder's dummy loads (clkload*) have no output net by design, and stay
      if {$net eq "NULL"} continue
      set loads [llength [$net getBTerms]]
      foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        lappend idle $inst
      }
    }
    if {[llength $idle] == 0} break
    foreach inst $idle {
      set output [[$inst findITerm Y] getNet]
      set input [[$inst findITerm A] getNet]
      utl::info FLW 108 "[$inst getName] drives nothing and is taken out."
      if {$input ne "NULL"} {
        clock_eco_touch $input
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr dropped
    }
  }
  return $dropped
}

# the input that a unit is moved by: a clock gate's CLK, a root buffer's A, or for an SRAM the
# input of the tap buffer that drives its clock pin alone
proc clock_eco_unit_term {pin_name} {
  set term [sta::sta_to_db_pin [get_pins $pin_name]]
  set master [[[$term getInst] getMaster] getName]
  if {[string match fakeram* $master]} {
    set net [$term getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match clock_tap_buffer* [[$driver getInst] getName]]
        && [clock_eco_load_count $net] == 1} {
      return [[$driver getInst] findITerm A]
    }
  }
  return $term
}

# Nets of the ungated tree that a unit may move to: driven by a tree buffer, no net that drives a
# tile or an SRAM, no delay chain's net. Trunk nets count: a clock gate's pin adds about 1 fF.
# Each entry: net name, driver centre x y in um, late arrival at the driver's output.
proc clock_eco_candidates {root} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set found {}
  foreach pair [clock_tree_nets $root] {
    lassign $pair net driver
    set name [[[$net getFirstOutput] getInst] getName]
    if {[string match clock_delay_* $name] || [string match clock_eco_delay_* $name]
        || [string match clock_tap_buffer* $name]} continue
    # a stage that keeps some nets' wires names them in ::clock_eco_exclude
    if {[info exists ::clock_eco_exclude] && [dict exists $::clock_eco_exclude [$net getName]]} continue
    set macro 0
    foreach term [$net getITerms] {
      set master [[[$term getInst] getMaster] getName]
      if {$master eq "obc_tile" || [string match fakeram* $master]} {
        set macro 1
      }
    }
    if {$macro} continue
    lassign [clock_term_center [$net getFirstOutput]] x y
    lappend found [list [$net getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [clock_late_arrival $driver]]
  }
  return $found
}

# a buffer at x y (um) on a net of the tree; returns its output net
proc clock_eco_feed_buffer {net x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::clock_eco_feed_cell]
  incr ::clock_eco_feed_count
  # a second round finds the first round's names taken
  while {[$block findInst clock_eco_feed_$::clock_eco_feed_count] ne "NULL"
         || [$block findNet clock_eco_feed_${::clock_eco_feed_count}_net] ne "NULL"} {
    incr ::clock_eco_feed_count
  }
  set name clock_eco_feed_$::clock_eco_feed_count
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  return $output
}
set ::clock_eco_feed_count 0

# Clock slew on extracted parasitics: drivers of slow register or gate clock pins are sized up,
# and a leaf net still slow is split in two by position, as at the tree stage but without new
# estimates, which would replace the extracted parasitics.
proc clock_eco_repair_slew {limit buffer gate} {
  set names [clock_slow_leaf_drivers $limit]
  set resized 0
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master] && $master ne $buffer} {
      $inst swapMaster [[ord::get_db] findMaster $buffer]
      incr resized
    } elseif {[string match ICG* $master] && $master ne $gate} {
      $inst swapMaster [[ord::get_db] findMaster $gate]
      incr resized
    }
  }
  set split 0
  foreach name [clock_slow_leaf_drivers $limit] {
    set output [[[ord::get_db_block] findInst $name] getFirstOutput]
    clock_eco_touch [$output getNet]
    set loads {}
    foreach term [[$output getNet] getITerms] {
      if {![$term isInputSignal]} continue
      set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
      lassign [clock_pin_xy $pin] x y
      lappend loads [list $x $y [get_full_name $pin]]
    }
    if {[llength $loads] < 2} continue
    set loads [lsort -real -index 0 $loads]
    set half [expr {[llength $loads] / 2}]
    foreach part [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
      set sx 0.0
      set sy 0.0
      foreach load $part {
        set sx [expr {$sx + [lindex $load 0]}]
        set sy [expr {$sy + [lindex $load 1]}]
      }
      set pins [get_pins [lmap load $part {lindex $load 2}]]
      insert_buffer -buffer_cell $buffer -net [get_full_name [get_nets -of_objects [lindex $pins 0]]] \
        -load_pins $pins -location [list [expr {$sx / [llength $part]}] [expr {$sy / [llength $part]}]] \
        -buffer_name clock_eco_split_buffer -net_name clock_eco_split_net
    }
    incr split
  }
  utl::info FLW 93 "[llength $names] clock leaf drivers over $limit ps of slew on extracted parasitics, $resized sized up, $split split."
}

# the worst clock pin slews of clk, to the log
proc clock_report_slews {count} {
  set slews {}
  set pins [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_register_clock == 1"]
  foreach pin $pins {
    set slew [get_property $pin slew_max_rise]
    if {[string is double -strict $slew]} {
      lappend slews [list $slew [get_full_name $pin]]
    }
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 [expr {$count - 1}]] {
    utl::info FLW 92 [format "clock pin slew %.1f ps at %s" [lindex $entry 0] [lindex $entry 1]]
  }
}

# mean late arrival of each unit's sinks, and its target
proc clock_eco_units {clock target kinds} {
  set units {}
  set macro_names {}
  foreach inst [clock_macros] {
    dict set macro_names [$inst getName] 1
  }
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock == 1"] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {[dict exists $macro_names [[$db_pin getInst] getName]]} continue
    set unit [clock_unit_of $db_pin]
    if {$unit eq "" || [lindex $unit 0] ni $kinds} continue
    dict lappend units [lindex $unit 1] [get_property $pin arrival_max_rise]
  }
  set result {}
  dict for {pin values} $units {
    lappend result [list $pin [clock_mean $values] $target [llength $values]]
  }
  if {"macro" in $kinds} {
    foreach inst [clock_macros] {
      set master [[$inst getMaster] getName]
      if {$master eq "obc_tile"} continue
      lappend result [list [$inst getName]/clk [clock_late_arrival [$inst getName]/clk] \
        [expr {$target - [clock_lead $master] - [clock_insertion $master]}] 1]
    }
  }
  return $result
}

# Delay from a leaf driver's output to a pin distance um away. The ECO rounds take 0.3 ps a
# micron and a square term for the wire's own resistance; a stage that fits the wire figures
# on its own leaf nets sets ::clock_wire_fit to {offset slope square}.
proc clock_eco_wire_delay {distance} {
  lassign [expr {[info exists ::clock_wire_fit] ? $::clock_wire_fit : {3.0 0.3 0.002}}] offset slope square
  return [expr {$offset + $slope * $distance + $square * $distance * $distance}]
}

# Moves one unit by about -error ps; returns what was done.
proc clock_eco_move {pin_name error candidates reach} {
  set step $::clock_eco_step
  set term [clock_eco_unit_term $pin_name]
  set term_name [[$term getInst] getName]/[[$term getMTerm] getName]
  set done {}
  if {$error >= $step / 2.0} {
    set chain [clock_eco_chain_above $term]
    set cells [expr {min([llength $chain], int(floor($error / $step + 0.5)))}]
    foreach inst [lrange $chain 0 [expr {$cells - 1}]] {
      clock_eco_remove_buffer $inst
    }
    if {$cells > 0} {
      lappend done "$cells delay cells out"
    }
    set error [expr {$error - $cells * $step}]
  }
  if {$error > $::clock_eco_move_above} {
    # an earlier net within reach: 0.3 ps a micron of wire from its driver, and a square term
    # for the wire's own resistance
    set arrival [clock_late_arrival $term_name]
    set wanted [expr {$arrival - $error}]
    lassign [clock_pin_xy $term_name] x y
    set below {}
    if {[regexp {^(BUF|HB)} [[[$term getInst] getMaster] getName]]} {
      foreach pair [clock_tree_nets [[[$term getInst] findITerm Y] getNet]] {
        dict set below [[lindex $pair 0] getName] 1
      }
    }
    # Candidates go by name, since an earlier move may have taken a candidate's buffer and net
    # out: the release run's first try joined an SRAM's feed buffer to such a net, whose pin then
    # had no driver once the database was read again.
    set block [ord::get_db_block]
    set best ""
    foreach candidate $candidates {
      lassign $candidate net_name cx cy driver_arrival
      set net [$block findNet $net_name]
      if {$net eq "NULL"} continue
      if {$net eq [$term getNet] || [dict exists $below [$net getName]]} continue
      if {[dict exists $::clock_eco_added [$net getName]] && [dict get $::clock_eco_added [$net getName]] >= 2} continue
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance > $reach} continue
      set estimate [expr {$driver_arrival + [clock_eco_wire_delay $distance]}]
      if {$distance > $::clock_eco_feed_above} {
        set estimate [expr {$estimate + $::clock_eco_feed_delay}]
      }
      if {$estimate > $wanted + 5.0} continue
      set cost [expr {($wanted - $estimate) / $step + $distance / 40.0}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_estimate $estimate
        set best_distance $distance
        set best_xy [list $cx $cy]
      }
    }
    if {$best ne ""} {
      clock_eco_touch [$term getNet]
      set old [$term getNet]
      $term disconnect
      dict incr ::clock_eco_added [$best getName]
      set target_name [$best getName]
      if {$best_distance > $::clock_eco_feed_above} {
        # a long move gets a buffer of its own next to the new net's driver, which drives the
        # long wire alone
        set best [clock_eco_feed_buffer $best {*}$best_xy]
        set target_name "[$best getName] from $target_name"
      }
      $term connect $best
      clock_eco_touch $best
      lappend done [format "moved from %s to %s (%.1f um, about %.1f ps at the input, was %.1f)" \
        [$old getName] $target_name $best_distance $best_estimate $arrival]
      set error [expr {$error - ($arrival - $best_estimate)}]
      # a buffer left without loads leaves the tree too
      while {[clock_eco_load_count $old] == 0} {
        set driver [$old getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
        set upstream [[$inst findITerm A] getNet]
        set name [$inst getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        clock_eco_touch $upstream
        lappend done "$name out"
        set old $upstream
      }
    } else {
      lappend done "no earlier net within $reach um"
    }
  }
  if {$error <= -$step / 2.0} {
    set cells [expr {int(floor(-$error / $step + 0.5))}]
    clock_delay_in_front $term_name $cells $::clock_delay_buffer clock_eco_delay
    clock_eco_touch [$term getNet]
    lappend done "$cells delay cells in"
  }
  return $done
}

proc clock_eco_balance {clock target reach} {
  set ::clock_eco_added {}
  set root_net [[[ord::get_db_block] findBTerm $clock] getNet]
  foreach kinds {{root} {gate macro}} {
    set candidates [clock_eco_candidates $root_net]
    set moved 0
    foreach unit [clock_eco_units $clock $target $kinds] {
      lassign $unit pin mean unit_target count
      set error [expr {$mean - $unit_target}]
      if {abs($error) < $::clock_eco_step / 2.0 && $error <= $::clock_eco_move_above} continue
      set unit_reach $reach
      if {[string match fakeram* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]} {
        set unit_reach [expr {2.0 * $reach}]
      }
      # a unit a delay cell and a half late or more may reach twice as far, behind a feed buffer
      # (top-clock-eco-2: _32522_ at 495.2 ps for 434.8 found no earlier net within 60 um)
      if {$error >= 1.5 * $::clock_eco_step} {
        set unit_reach [expr {2.0 * $reach}]
      }
      set done [clock_eco_move $pin $error $candidates $unit_reach]
      if {[llength $done]} {
        incr moved
        utl::info FLW 94 [format "%s, %d sinks at %.1f ps for %.1f: %s" $pin $count $mean $unit_target [join $done "; "]]
      }
    }
    utl::info FLW 95 "Clock balance on extracted parasitics, [join $kinds { and }]: $moved units moved."
  }
}

# Moves a late register's clock pin to an earlier net of its own unit (the same clock gate or
# branch root), driven by a buffer within reach, whose estimated arrival at the pin is nearest
# to wanted and at most accept; returns what was done.
proc clock_eco_register_earlier {pin time wanted accept reach} {
  set term [sta::sta_to_db_pin [get_pins $pin]]
  set done {}
  set unit [clock_unit_of $term]
  if {$unit eq ""} {
    return [list "no unit"]
  }
  set unit_term [sta::sta_to_db_pin [get_pins [lindex $unit 1]]]
  set unit_output [[[$unit_term getInst] getFirstOutput] getNet]
  lassign [clock_pin_xy $pin] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach pair [clock_tree_nets $unit_output] {
    lassign $pair net driver
    if {$net eq [$term getNet]} continue
    set driver_inst [[$net getFirstOutput] getInst]
    if {![regexp {^(BUF|HB)} [[$driver_inst getMaster] getName]]} continue
    if {[info exists ::clock_eco_leaf_limit] && ![clock_eco_leaf_room $net]} continue
    lassign [clock_term_center [$net getFirstOutput]] cx cy
    set distance [expr {abs($cx / double($dbu) - $x) + abs($cy / double($dbu) - $y)}]
    if {$distance > $reach} continue
    set estimate [expr {[clock_late_arrival $driver] + [clock_eco_wire_delay $distance]}]
    if {$estimate > $accept} continue
    if {$best eq "" || abs($estimate - $wanted) < abs($best_estimate - $wanted)} {
      set best $net
      set best_estimate $estimate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    return [list "no earlier net of [lindex $unit 1] within $reach um"]
  }
  clock_eco_touch [$term getNet]
  set old [$term getNet]
  $term disconnect
  $term connect $best
  clock_eco_touch $best
  if {[info exists ::clock_eco_leaf_limit]} {
    dict incr ::clock_eco_added [$best getName]
  }
  return [list [format "moved from %s to %s (%.1f um, about %.1f ps)" [$old getName] [$best getName] $best_distance $best_estimate]]
}

# With ::clock_eco_leaf_limit set, a register moves only to a leaf net, whose loads are all
# registers, that has taken fewer than that many moved pins: an estimate counts no other move's
# load, and a pin on an upper net slows every sink below it.
proc clock_eco_leaf_room {net} {
  if {[dict exists $::clock_eco_added [$net getName]] && [dict get $::clock_eco_added [$net getName]] >= $::clock_eco_leaf_limit} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && ![[[$term getInst] getMaster] isSequential]} {
      return 0
    }
  }
  return 1
}

# Leaf nets whose registers lie late as a group, such as the sinks below a split buffer of the
# slew repair: each such net's driver moves by the group's error, as a unit does.
proc clock_eco_late_leaves {clock ceiling target reach} {
  set by_net [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock == 1"] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$ref eq "obc_tile" || [string match fakeram* $ref]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend by_net [$net getName] [get_property $pin arrival_max_rise]
  }
  set ungated [clock_eco_candidates [[[ord::get_db_block] findBTerm $clock] getNet]]
  set moved 0
  dict for {name times} $by_net {
    set mean [clock_mean $times]
    if {$mean <= $ceiling} continue
    set driver [[[ord::get_db_block] findNet $name] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} continue
    # A leaf below a clock gate stays where it is: on top-1.1-1 such leaves went to nets of the
    # ungated tree, and 42 registers lost their gate (sign-off's equivalence check read their
    # next states as different). Moved to nets below their own gate instead, they loaded the
    # gate's few nets with long wires, and the 99th percentile of the top registers went from
    # 454 to 482 ps (top-1.1-balance-2). The unit balance moves the gate as a whole.
    set unit [clock_unit_of [[$driver getInst] findITerm A]]
    if {[lindex $unit 0] eq "gate"} {
      utl::info FLW 165 [format "late leaf %s, %d registers at %.1f ps for %.1f: left, below clock gate %s" \
        $name [llength $times] $mean $target [lindex $unit 1]]
      continue
    }
    set done [clock_eco_move [[$driver getInst] getName]/A [expr {$mean - $target}] $ungated $reach]
    if {[llength $done]} {
      incr moved
    }
    utl::info FLW 165 [format "late leaf %s, %d registers at %.1f ps for %.1f: %s" $name [llength $times] $mean $target [join $done "; "]]
  }
  utl::info FLW 166 "Late leaf nets of $clock: $moved moved."
}

# The latest top registers. The unit balance moves a unit's mean, but single leaves of a unit
# can lie well after it: on top-clock-eco-2 the project's skew check read u_feeder0/tile_ray[4]
# 24 ps after the latest tile register at SS. Each top register later than ceiling moves its
# clock pin to an earlier net of its own unit within reach, aiming at wanted, and taking any net
# whose estimate is at least 5 ps under the ceiling.
proc clock_eco_late_registers {clock ceiling wanted reach} {
  set moved 0
  set late 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock == 1"] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {$ref eq "obc_tile" || [string match fakeram* $ref]} continue
    set time [clock_late_arrival [get_full_name $pin]]
    if {$time <= $ceiling} continue
    incr late
    set done [clock_eco_register_earlier [get_full_name $pin] $time $wanted [expr {$ceiling - 5.0}] $reach]
    if {[string match moved* [lindex $done 0]]} {
      incr moved
    }
    utl::info FLW 101 [format "late register %s at %.1f ps, ceiling %.1f: %s" [get_full_name $pin] $time $ceiling [join $done "; "]]
  }
  utl::info FLW 100 "Late registers of $clock: $late over $ceiling ps, $moved moved."
}

# The earliest top registers: each leaf net's registers under floor, port registers aside, go
# behind one delay cell of their own.
proc clock_eco_early_registers {clock floor cell} {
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
      utl::info FLW 141 [format "early register %s at %.1f ps left: a port register." $name $time]
      continue
    }
    dict lappend by_net [[[sta::sta_to_db_pin $pin] getNet] getName] $name
    incr count
  }
  dict for {net_name pins} $by_net {
    clock_eco_touch [[ord::get_db_block] findNet $net_name]
    clock_delay_in_front $pins 1 $cell clock_eco_early_delay
    clock_eco_touch [[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getNet]
    utl::info FLW 142 [format "%d early registers of %s (first %s) behind a delay cell." [llength $pins] \
      $net_name [lindex $pins 0]]
  }
  utl::info FLW 143 "Early registers of $clock: $count under $floor ps, on [dict size $by_net] leaf nets."
}

# the latest register clock pins of clk, to the log
proc clock_report_latest {count} {
  set times {}
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_register_clock == 1"] {
    lappend times [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $times] 0 [expr {$count - 1}]] {
    utl::info FLW 99 [format "late clock pin %s at %.1f ps" [lindex $entry 1] [lindex $entry 0]]
  }
}

# The port registers of a clock: every register of the clock that a timed path from a data input
# port ends on, or that a timed path to an output port starts from, at the slow corner. The port
# budgets count from their clock arrivals, and sign-off limits their spread about their mean.
proc clock_eco_port_registers {clock corner} {
  set registers [dict create]
  set clock_pins [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock == 1"] {
    if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} continue
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
  }
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in {clk pclk}} continue
    foreach path_end [find_timing_paths -from $port -path_delay max -corner $corner \
        -group_path_count 5000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set cell [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
      if {[dict exists $clock_pins $cell]} {
        dict set registers $cell [dict get $clock_pins $cell]
      }
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    foreach path_end [find_timing_paths -to $port -path_delay max -corner $corner \
        -group_path_count 5000 -endpoint_path_count 5000] {
      set cell [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]
      if {[dict exists $clock_pins $cell]} {
        dict set registers $cell [dict get $clock_pins $cell]
      }
    }
  }
  return [dict values $registers]
}

# Port registers more than limit ps from their mean. A leaf net whose port registers lie early
# on average gets delay cells in front of its driver, so that one cell serves all its sinks; then
# a register still late moves its clock pin to an earlier net of its own unit (the same clock gate
# or branch root) within reach, and one still early gets a delay cell of its own.
proc clock_eco_port_arrivals {pins} {
  set times {}
  foreach pin $pins {
    lappend times [clock_late_arrival $pin]
  }
  return $times
}

proc clock_eco_port_skew {clock corner limit reach} {
  set pins [clock_eco_port_registers $clock $corner]
  if {[llength $pins] == 0} {
    utl::error FLW 82 "no port registers of $clock found"
  }
  set times [clock_eco_port_arrivals $pins]
  set mean [clock_mean $times]
  utl::info FLW 81 [format "%d port registers of %s, clock at %.1f to %.1f ps, mean %.1f ps" \
    [llength $pins] $clock [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
  # leaf nets first
  set by_net [dict create]
  foreach pin $pins time $times {
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    dict lappend by_net [$net getName] [expr {$time - $mean}]
  }
  set delayed 0
  dict for {name errors} $by_net {
    set error [clock_mean $errors]
    if {$error >= -$limit} continue
    set net [[ord::get_db_block] findNet $name]
    set driver [$net getFirstOutput]
    set cells [expr {max(1, int(floor(-$error / $::clock_eco_step + 0.5)))}]
    set input [[$driver getInst] getName]/[expr {[string match ICG* [[[$driver getInst] getMaster] getName]] ? "CLK" : "A"}]
    clock_delay_in_front $input $cells $::clock_delay_buffer clock_eco_delay
    clock_eco_touch [[sta::sta_to_db_pin [get_pins $input]] getNet]
    incr delayed
    utl::info FLW 79 [format "port registers on %s, %d of them, %.1f ps early on average: %d delay cells in front of %s" \
      $name [llength $errors] [expr {-$error}] $cells $input]
  }
  # then single registers, measured again
  set times [clock_eco_port_arrivals $pins]
  set mean [clock_mean $times]
  set moved 0
  foreach pin $pins time $times {
    set error [expr {$time - $mean}]
    if {abs($error) <= $limit} continue
    set term [sta::sta_to_db_pin [get_pins $pin]]
    set done {}
    if {$error > 0} {
      set done [clock_eco_register_earlier $pin $time [expr {$time - $error}] [expr {$time - $error + 10.0}] $reach]
    } else {
      set cells [expr {max(1, int(floor(-$error / $::clock_eco_step + 0.5)))}]
      clock_delay_in_front $pin $cells $::clock_delay_buffer clock_eco_delay
      clock_eco_touch [$term getNet]
      lappend done "$cells delay cells in"
    }
    incr moved
    utl::info FLW 79 [format "port register %s at %.1f ps, mean %.1f: %s" $pin $time $mean [join $done "; "]]
  }
  utl::info FLW 78 "Port registers of $clock: $delayed leaf nets delayed, then $moved single registers beyond $limit ps of their mean."
}

# A balance step: the mean delay at SS of the tree stage's delay cells (clock_delay_*) as they
# stand in this session.
proc clock_eco_measure_step {} {
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_delay_* [$inst getName]]} {
      lappend delays [expr {[clock_late_arrival [$inst getName]/Y] - [clock_late_arrival [$inst getName]/A]}]
    }
  }
  if {[llength $delays] == 0} {
    utl::error FLW 134 "no delay cell of the tree stage to measure a balance step on"
  }
  return [list [clock_mean $delays] [llength $delays]]
}

# Port registers earlier than limit ps before their mean at SS each get delay cells of their own,
# as many steps as bring them nearest the mean, where that keeps them within the limit. Late ones
# are reported and left: moving a clock pin to another net needs a new route of that net.
proc clock_eco_early_port_registers {clock limit step cell} {
  set pins [clock_eco_port_registers $clock ss]
  if {[llength $pins] == 0} {
    utl::error FLW 82 "no port registers of $clock found"
  }
  set times [clock_eco_port_arrivals $pins]
  set mean [clock_mean $times]
  utl::info FLW 174 [format "%d port registers of %s, clock at %.1f to %.1f ps, mean %.1f ps, limit %.1f ps" \
    [llength $pins] $clock [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean $limit]
  set delayed 0
  set left 0
  foreach pin $pins time $times {
    set error [expr {$time - $mean}]
    if {abs($error) <= $limit} continue
    if {$error > 0} {
      utl::info FLW 175 [format "port register %s at %.1f ps, %.1f ps after the mean: left" $pin $time $error]
      incr left
      continue
    }
    set cells [expr {max(1, int(floor(-$error / $step + 0.5)))}]
    while {$cells > 1 && $time + $cells * $step > $mean + $limit} {
      incr cells -1
    }
    if {$time + $cells * $step > $mean + $limit} {
      utl::info FLW 175 [format "port register %s at %.1f ps, %.1f ps before the mean: left, one step would pass the limit" \
        $pin $time [expr {-$error}]]
      incr left
      continue
    }
    clock_delay_in_front $pin $cells $cell clock_eco_delay
    incr delayed
    utl::info FLW 176 [format "port register %s at %.1f ps, %.1f ps before the mean: %d delay cells in front" \
      $pin $time [expr {-$error}] $cells]
  }
  utl::info FLW 177 "Port registers of $clock: $delayed delayed, $left left beyond $limit ps of their mean."
}

# Clock gate enables with a far driver. Sign-off read -57.5 ps at SS on top-clock-eco-3 from
# fill_valid into clock gate _32510_'s enable: the enable's AND gate stands 130 um west of the
# clock gate, next to its other loads, and the routed wire back east reached the enable with
# 0.18 ns of slew. repair_timing cannot buffer that net (RSZ-0075), and for the nets that it
# changes it has no estimate beside the extracted ones (EST-0027): top-clock-eco-4 read the miss
# as -6.7 ps before its route and -53.9 ps after it. The driver gets a copy next to the clock
# gate, which then drives only the enable. Each input of the copy takes, from the input's net
# and the nets in front of it through single buffers, the one whose driver lies nearest the
# clock gate. Only endpoints under the setup margin, given in the session's time unit (ps), are
# taken. The driver is found behind the buffers that repair_design puts on the enable's wire:
# on top-1.2-1 the fill register's gate enable came from an AND gate 150 um west of the gate
# through two of them, the enable net had one load, and the gate read -80.1 ps after repair.
# Buffers that drive nothing once the copy takes the enable are taken out.
proc eco_copy_enable_drivers {margin distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ends [find_timing_paths -path_delay max -slack_max $margin \
    -group_path_count 1000 -endpoint_path_count 1]
  # the names first: a timing query frees the path ends
  set names {}
  foreach end $ends {
    lappend names [get_full_name [$end pin]]
  }
  set copies 0
  foreach name $names {
    # an output port's endpoint is no pin of a cell
    if {[llength [get_pins -quiet $name]] == 0} continue
    set pin [sta::sta_to_db_pin [get_pins $name]]
    set gate [$pin getInst]
    if {[[$pin getMTerm] getName] ne "ENA" || ![string match ICG* [[$gate getMaster] getName]]} continue
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    set chain {}
    while {[string match BUF* [[$source getMaster] getName]] && [$source findITerm A] ne "NULL"} {
      set front [[$source findITerm A] getNet]
      if {$front eq "NULL" || [$front getFirstOutput] eq "NULL"} break
      lappend chain $source
      set driver [$front getFirstOutput]
      set source [$driver getInst]
    }
    if {[[$source getMaster] isSequential] || [string match BUF* [[$source getMaster] getName]]} continue
    if {[llength $chain] == 0 && [clock_eco_load_count $net] < 2} continue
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
    clock_eco_touch $output
    set dropped {}
    foreach buffer $chain {
      set idle [[$buffer findITerm Y] getNet]
      if {[clock_eco_load_count $idle] > 0 || [llength [$idle getBTerms]] > 0} {
        clock_eco_touch $idle
        break
      }
      set front [[$buffer findITerm A] getNet]
      lappend dropped [$buffer getName]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $idle
      clock_eco_touch $front
    }
    if {[llength $chain] == 0} {
      clock_eco_touch $net
    }
    utl::info FLW 110 [format "enable %s: driver %s %.1f um away behind %d buffers, copied as %s with %s%s." \
      $name [$source getName] $away [llength $chain] [$copy getName] [join $taken {, }] \
      [expr {[llength $dropped] ? ", [join $dropped {, }] taken out" : ""}]]
  }
  return $copies
}

# Each register's clock gate: the first clock gate above its clock pin through buffers, or none.
# No balance or ECO move may take a register out from under its gate or put it under another,
# since that changes what the register stores; a stage compares the map before and after.
proc clock_eco_register_gates {} {
  set gates [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] || ![[$inst getMaster] isSequential]} continue
    set clock_term [$inst findITerm CLK]
    if {$clock_term eq "NULL"} continue
    set gate none
    set net [$clock_term getNet]
    for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set master [[[$driver getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        set gate [[$driver getInst] getName]
        break
      }
      if {![regexp {^(BUF|HB)} $master]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
    dict set gates [$inst getName] $gate
  }
  return $gates
}

proc clock_eco_check_gates {before label} {
  set after [clock_eco_register_gates]
  set changed {}
  dict for {name gate} $before {
    if {[dict exists $after $name] && [dict get $after $name] ne $gate} {
      lappend changed "$name ($gate to [dict get $after $name])"
    }
  }
  utl::info FLW 186 "$label: [llength $changed] of [dict size $before] registers under another clock gate than before."
  if {[llength $changed]} {
    utl::error FLW 187 "$label: registers moved across clock gates: [join [lrange $changed 0 4] {, }]"
  }
}

