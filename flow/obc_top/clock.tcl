# Macro clock pins around the tree build, the clock ports' buffers and the balance of the sinks

proc clock_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "obc_tile" || [string match fakeram* $master]} {
      lappend found $inst
    }
  }
  return $found
}

# Each macro clock pin leaves its net; returns a list of {instance net}.
proc clock_detach_macros {} {
  set pins {}
  foreach inst [clock_macros] {
    set term [$inst findITerm clk]
    set net [$term getNet]
    if {$net eq "NULL"} {
      utl::error FLW 60 "[$inst getName]/clk is not connected"
    }
    lappend pins [list $inst $net]
    $term disconnect
  }
  utl::info FLW 61 "Took [llength $pins] macro clock pins off their nets for the tree."
  return $pins
}

# the clock-tree path of a macro's clock pin in its slow Liberty view, midway between the
# earliest and the latest of its registers; 0 for a macro without one
proc clock_insertion {master} {
  foreach file [dict get $::macro_liberty ss] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp "cell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text]} continue
    set values {}
    foreach side {min max} {
      set pattern {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)}
      if {[regexp [string map [list SIDE $side] $pattern] $text -> value]} {
        lappend values $value
      }
    }
    if {![regexp {time_unit\s*:\s*"1ps"} $text] && [llength $values]} {
      utl::error FLW 64 "$file is not in ps"
    }
    if {[llength $values] == 2} {
      return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
    }
    return 0.0
  }
  return 0.0
}

# how far ahead of the registers a macro's own sinks are clocked
proc clock_lead {master} {
  if {[dict exists $::clock_macro_lead $master]} {
    return [dict get $::clock_macro_lead $master]
  }
  return [dict get $::clock_macro_lead default]
}

proc clock_term_center {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# The port's driver would otherwise drive the wire to the tree's root, far inside the die.
proc clock_port_buffer {port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  set x [expr {[$core xMin] / double($dbu) + 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set loads [get_pins -of_objects [get_nets $port] -filter "direction == input"]
  set cell $::clock_root_buffer
  if {[info exists ::clock_port_cell]} {
    set cell $::clock_port_cell
  }
  insert_buffer -buffer_cell $cell -net $port -load_pins $loads -location [list $x $y] \
    -buffer_name ${port}_root_buffer -net_name ${port}_root_net
  # insert_buffer numbers the net's name: the new net is the one on the loads now
  return [sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]]
}

# The nets of the ungated tree below a root net, through its buffers, as {net driver-pin}.
proc clock_tree_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend found [list $net [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $found
}

# a high percentile of the late arrivals at the registers of a clock
proc clock_target {clock percentile} {
  set times {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock == 1"] {
    lappend times [get_property $pin arrival_max_rise]
  }
  set times [lsort -real $times]
  return [lindex $times [expr {int($percentile * ([llength $times] - 1))}]]
}

# Each macro joins a net of the ungated tree that is early enough for it: the target less the
# macro's lead and own insertion delay, its tap buffer and about 0.3 ps a micron of wire. Of those, it takes the one that
# needs the fewest delay buffers and the least wire, a buffer (25 ps) counted as 20 um. A tap
# buffer next to the clock pin drives the pin alone, so that the delay chain in front of it
# never drives the long wire.
proc clock_attach_macros {pins target} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  estimate_parasitics -placement
  set candidates {}
  set taps {}
  foreach entry $pins {
    lassign $entry inst root
    if {![dict exists $candidates $root]} {
      set nets {}
      foreach pair [clock_tree_nets $root] {
        lassign $pair net driver
        lappend nets [list $net [clock_term_center [$net getFirstOutput]] [clock_late_arrival $driver]]
      }
      dict set candidates $root $nets
    }
    set term [$inst findITerm clk]
    lassign [clock_term_center $term] x y
    set wanted [expr {$target - [clock_lead [[$inst getMaster] getName]] - [clock_insertion [[$inst getMaster] getName]]}]
    set best ""
    foreach candidate [dict get $candidates $root] {
      lassign $candidate net center arrival
      lassign $center cx cy
      set distance [expr {double(abs($cx - $x) + abs($cy - $y)) / $dbu}]
      set slack [expr {$wanted - $::clock_tap_delay - $arrival - 0.3 * $distance}]
      if {$slack < 0} continue
      set cost [expr {$slack / 25.0 + $distance / 20.0}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_distance $distance
        set best_arrival $arrival
      }
    }
    if {$best eq ""} {
      utl::warn FLW 65 "no net of the tree is early enough for [$inst getName], which goes on its root"
      set best $root
      set best_distance 0.0
      set best_arrival 0.0
    }
    $term connect $best
    lappend taps [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    utl::info FLW 62 [format "%s/clk wants %.1f ps, on %s at %.1f ps, %.1f um away" [$inst getName] $wanted \
      [$best getName] $best_arrival $best_distance]
  }

  estimate_parasitics -placement
  foreach tap $taps {
    lassign $tap inst x y
    set pin [get_pins [$inst getName]/clk]
    insert_buffer -buffer_cell $::clock_tap_buffer -net [get_full_name [get_nets -of_objects $pin]] \
      -load_pins $pin -location [list $x $y] -buffer_name clock_tap_buffer -net_name clock_tap_net
  }
}

# The unit that a register clock pin hangs below: the nearest clock gate above it, whose clock
# pin takes the delay, or else the register's own net, whose registers move behind the delay.
proc clock_unit_of {term} {
  set net [$term getNet]
  set leaf $net
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate [$inst getName]/CLK]
    }
    if {![regexp {^(BUF|HB)} $master]} break
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} break
  }
  return [list net [$leaf getName]]
}

# Each clock gate, each net of ungated registers and each macro is a unit. A unit whose mean
# arrival lies more than a buffer's delay before its target gets a chain of buffers in front of
# its pins, so that the gated branches, which the builder balances only coarsely, and the
# macros meet the rest. A macro's target is earlier by its lead and its own insertion delay. The tree can
# only be slowed, so the target is a high percentile of the register arrivals.
proc clock_balance {clock target {rounds 3}} {
  set step_cell $::clock_delay_buffer
  set step 25.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set loads {}
    set arrivals {}
    set targets {}
    set macro_names {}
    foreach inst [clock_macros] {
      dict set macro_names [$inst getName] 1
    }
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock == 1"] {
      # The tiles' and SRAMs' Liberty views make them registers too: they are balanced below.
      set db_pin [sta::sta_to_db_pin $pin]
      if {[dict exists $macro_names [[$db_pin getInst] getName]]} continue
      set unit [clock_unit_of $db_pin]
      dict lappend arrivals $unit [get_property $pin arrival_max_rise]
      dict set targets $unit $target
      if {[lindex $unit 0] eq "gate"} {
        dict set loads $unit [list [lindex $unit 1]]
      } else {
        dict lappend loads $unit [get_full_name $pin]
      }
    }
    foreach inst [clock_macros] {
      set pin [$inst getName]/clk
      set unit [list macro $pin]
      dict set arrivals $unit [list [clock_late_arrival $pin]]
      dict set targets $unit [expr {$target - [clock_lead [[$inst getMaster] getName]] - [clock_insertion [[$inst getMaster] getName]]}]
      dict set loads $unit [list $pin]
    }

    set count 0
    dict for {unit values} $arrivals {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set buffers [expr {int(floor(([dict get $targets $unit] - $mean) / $step))}]
      if {$buffers < 1} continue
      set pins [get_pins [dict get $loads $unit]]
      set sx 0
      set sy 0
      foreach pin $pins {
        lassign [clock_term_center [sta::sta_to_db_pin $pin]] x y
        incr sx $x
        incr sy $y
      }
      set location [list [expr {double($sx) / [llength $pins] / $dbu}] [expr {double($sy) / [llength $pins] / $dbu}]]
      for {set k 0} {$k < $buffers} {incr k} {
        set net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
        insert_buffer -buffer_cell $step_cell -net $net -load_pins $pins -location $location \
          -buffer_name clock_delay_buffer -net_name clock_delay_net
        incr count
      }
    }
    utl::info FLW 63 [format "Clock balance round %d: target %.1f ps, %d delay buffers." $round $target $count]
    incr added $count
    if {$count == 0} break
    detailed_placement
  }
  return $added
}

# late arrival at the macro clock pins, and the spread over the registers of each clock
proc clock_report_arrivals {file} {
  set handle [open $file a]
  puts $handle "clock arrivals, late, slow corner (ps)"
  foreach inst [clock_macros] {
    puts $handle [format "  %-28s %8.1f" [$inst getName]/clk [clock_late_arrival [$inst getName]/clk]]
  }
  foreach clock {clk pclk} {
    set times {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock == 1"] {
      lappend times [get_property $pin arrival_max_rise]
    }
    set times [lsort -real $times]
    set count [llength $times]
    if {$count} {
      puts $handle [format "  %-4s registers %5d: min %6.1f, 1%% %6.1f, median %6.1f, 99%% %6.1f, max %6.1f" \
        $clock $count [lindex $times 0] [lindex $times [expr {$count / 100}]] [lindex $times [expr {$count / 2}]] \
        [lindex $times [expr {$count * 99 / 100}]] [lindex $times end]]
    }
  }
  close $handle
}

# ---------------------------------------------------------------------------------------------
# The top's own trunk. The builder, given the whole clock net, ran it from the west port through
# its own balance buffers and reached the tile pins at 296 to 337 ps at the slow corner, which
# with the tile's own 249 to 316 ps put the tiles' registers past the insertion limit. The trunk
# runs from the port's buffer along the spine's centre line to the middle of the columns, then
# splits evenly into one node for each column of tiles, so that every tile pin sees the same
# path. Each column node drives a tap buffer at each of its two tile pins and a column root,
# from which the builder makes the tree of that column's registers and clock gates.

proc clock_new_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 66 "no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  # the cell's centre on the point, on a row
  set ox [expr {round($x * $dbu - [$cell getWidth] / 2.0)}]
  set oy [expr {round($y * $dbu - [$cell getHeight] / 2.0)}]
  $inst setLocation $ox $oy
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# a point moved east or west out of any macro, with a margin, for a buffer
proc clock_free_point {x y {margin 2.0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set pass 0} {$pass < 10} {incr pass} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![$inst isBlock]} continue
      set box [$inst getBBox]
      set x0 [expr {double([$box xMin]) / $dbu - $margin}]
      set x1 [expr {double([$box xMax]) / $dbu + $margin}]
      set y0 [expr {double([$box yMin]) / $dbu - $margin}]
      set y1 [expr {double([$box yMax]) / $dbu + $margin}]
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set x [expr {($x - $x0 < $x1 - $x) ? $x0 : $x1}]
        set moved 1
      }
    }
    if {!$moved} {
      return [list $x $y]
    }
  }
  utl::error FLW 67 "no free point for a clock buffer near $x $y"
}

# Builds the trunk from the net that the port's buffer drives. Tiles' clock pins go on their tap
# buffers; every other sink on the root net moves to its column's root. Returns the column
# roots' nets.
proc clock_build_trunk {root tiles} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master $::clock_trunk_buffer
  set step $::clock_trunk_step

  # columns from the tile pins
  set columns {}
  set ys {}
  foreach inst $tiles {
    lassign [clock_term_center [$inst findITerm clk]] x y
    dict lappend columns $x $inst
    lappend ys [expr {double($y) / $dbu}]
  }
  set xs [lsort -integer [dict keys $columns]]
  set spine_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  # the start: the root net's driver
  lassign [clock_term_center [$root getFirstOutput]] sx sy
  set sx [expr {double($sx) / $dbu}]

  # a binary tree over the columns; its top node is where the trunk from the port ends
  set level {}
  foreach x $xs {
    lappend level [list [expr {double($x) / $dbu}] [list column $x]]
  }
  set tree $level
  while {[llength $level] > 1} {
    set next {}
    foreach {a b} $level {
      if {$b eq ""} {
        lappend next $a
        continue
      }
      lappend next [list [expr {([lindex $a 0] + [lindex $b 0]) / 2.0}] [list branch $a $b]]
    }
    set level $next
  }
  set top [lindex $level 0]
  set centre_x [lindex $top 0]
  set levels [expr {int(ceil(log([llength $xs]) / log(2)))}]

  # the chain from the port's buffer to the centre, in even steps of at most one step. With
  # inverters, every sink must lie behind an even number of them: the chain's count - 1
  # stages, the branch levels, the column node and the tap or column root.
  set length [expr {$centre_x - $sx}]
  set count [expr {int(ceil($length / $step))}]
  if {[string match INV* $master] && ($count - 1 + $levels + 2) % 2} {
    incr count
  }
  set net $root
  for {set k 1} {$k < $count} {incr k} {
    lassign [clock_free_point [expr {$sx + $length * $k / $count}] $spine_y] x y
    set net [clock_new_buffer clock_trunk_$k $master $x $y $net]
  }
  set ::clock_column_roots {}
  clock_build_node $top $net $spine_y $columns
  utl::info FLW 68 [format "Clock trunk: %d buffers from x %.1f to the centre at %.1f um, %d columns." \
    [expr {$count - 1}] $sx $centre_x [llength $xs]]

  # every other sink on the root net goes to the nearest column's root
  set moved 0
  foreach term [$root getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[string match clock_trunk_* [$inst getName]]} continue
    lassign [clock_term_center $term] x y
    set best ""
    foreach {column_x net} $::clock_column_roots {
      set distance [expr {abs($column_x - $x)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $term disconnect
    $term connect $best
    incr moved
  }
  utl::info FLW 69 "Moved $moved clock sinks to the column roots."
  return [dict values $::clock_column_roots]
}

proc clock_build_node {node input y columns} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $node x body
  set kind [lindex $body 0]
  set tag [format "%d" [expr {round($x)}]]
  if {$kind eq "branch"} {
    lassign [clock_free_point $x $y] bx by
    set net [clock_new_buffer clock_trunk_branch_$tag $::clock_trunk_buffer $bx $by $input]
    clock_build_node [lindex $body 1] $net $y $columns
    clock_build_node [lindex $body 2] $net $y $columns
    return
  }
  # a column node beside the tile pins, then a tap at each pin and the column's root
  set column_x [lindex $body 1]
  lassign [clock_free_point [expr {$x + 3.0}] $y] nx ny
  set net [clock_new_buffer clock_trunk_column_$tag $::clock_trunk_buffer $nx $ny $input]
  foreach inst [dict get $columns $column_x] {
    set term [$inst findITerm clk]
    lassign [clock_term_center $term] px py
    set px [expr {double($px) / $dbu}]
    set py [expr {double($py) / $dbu}]
    # just inside the spine, off the tile's edge
    set ty [expr {$py > $y ? $py - 3.0 : $py + 3.0}]
    if {$::clock_trunk_tap eq ""} {
      $term connect $net
    } else {
      set tap [clock_new_buffer clock_tile_tap_[$inst getName] $::clock_trunk_tap $px $ty $net]
      $term connect $tap
    }
  }
  lassign [clock_free_point [expr {$x + 6.0}] $y] rx ry
  set root [clock_new_buffer clock_column_root_$tag $::clock_trunk_buffer $rx $ry $net]
  lappend ::clock_column_roots $column_x $root
}

# Each column root gets a shared chain of buffers in front of it, so that the median of the
# column's registers comes within one step of the target; the units are balanced after it.
proc clock_column_delay {clock target} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock == 1"] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {[[$db_pin getInst] isBlock]} continue
    lassign [clock_term_center $db_pin] x y
    set best ""
    foreach {column_x net} $::clock_column_roots {
      set distance [expr {abs($column_x - $x)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    dict lappend arrivals [$best getName] [get_property $pin arrival_max_rise]
  }
  set added 0
  foreach {column_x net} $::clock_column_roots {
    set times [lsort -real [dict get $arrivals [$net getName]]]
    set median [lindex $times [expr {[llength $times] / 2}]]
    set buffers [expr {int(floor(($target - $median) / 25.0))}]
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set input [get_pins [$driver getName]/A]
    for {set k 0} {$k < $buffers} {incr k} {
      insert_buffer -buffer_cell $::clock_delay_buffer -net [get_full_name [get_nets -of_objects $input]] \
        -load_pins $input -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_column_delay -net_name clock_column_delay_net
      incr added
    }
    utl::info FLW 73 [format "Column at %.1f um: median %.1f ps, %d shared delay buffers." \
      [expr {double($column_x) / $dbu}] $median $buffers]
  }
  return $added
}
