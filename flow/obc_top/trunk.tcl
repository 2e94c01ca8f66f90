# obc_top clock trunk, routed ahead of every other net and then fixed
source [file dirname [file normalize [info script]]]/../lib/setup.tcl
source $level_dir/checks.tcl
load_stage 4_cts
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# trunk nets: from the clk port through the trunk's buffers, down to the tiles' clock pins and
# the branch roots' inputs
set trunk {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net in $trunk} continue
  lappend trunk $net
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[$inst isBlock] || [string match clock_branch_* [$inst getName]]} continue
    if {![string match BUF* [[$inst getMaster] getName]]} {
      utl::error FLW 120 "trunk net [$net getName] drives [$inst getName], neither a buffer, a tile nor a branch root"
    }
    lappend queue [[$inst getFirstOutput] getNet]
  }
}

# Every cell on the trunk stays where it is from here on, so that its wires stay connected.
set cells {}
foreach net $trunk {
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$inst isBlock] && $inst ni $cells} {
      $inst setPlacementStatus FIRM
      lappend cells $inst
    }
  }
}
utl::info FLW 121 "Clock trunk: [llength $trunk] nets, [llength $cells] cells held in place."

# the gcell grid, from a global route whose guides are thrown away
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route
foreach net [$block getNets] {
  $net clearGuides
}

# Guides: each pin's gcell on every layer, the driver's row on M6 across the pins, and a column
# on M7 from that row to each load, each three gcells wide to leave tracks between the supply
# straps. The trunk then runs straight on the plan's layers, whatever the congestion that other
# nets would bring.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
lappend grid_x [[$block getDieArea] xMax]
lappend grid_y [[$block getDieArea] yMax]

utl::info FLW 129 [format "gcells %.3f by %.3f um" \
  [expr {([lindex $grid_x 1] - [lindex $grid_x 0]) / double($dbu)}] [expr {([lindex $grid_y 1] - [lindex $grid_y 0]) / double($dbu)}]]

proc gcell_index {edges value} {
  set index 0
  while {$index + 2 < [llength $edges] && [lindex $edges [expr {$index + 1}]] <= $value} {
    incr index
  }
  return $index
}

proc trunk_guide {net layer_name i0 j0 i1 j1} {
  global grid_x grid_y tech
  set layer [$tech findLayer $layer_name]
  set last_x [expr {[llength $grid_x] - 2}]
  set last_y [expr {[llength $grid_y] - 2}]
  set i0 [expr {max(0, min($i0, $last_x))}]
  set i1 [expr {max(0, min($i1, $last_x))}]
  set j0 [expr {max(0, min($j0, $last_y))}]
  set j1 [expr {max(0, min($j1, $last_y))}]
  set box [odb::new_Rect [lindex $grid_x [expr {min($i0, $i1)}]] [lindex $grid_y [expr {min($j0, $j1)}]] \
    [lindex $grid_x [expr {max($i0, $i1) + 1}]] [lindex $grid_y [expr {max($j0, $j1) + 1}]]]
  odb::dbGuide_create $net $layer $layer $box 0
}

set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [[$tech findLayer $max_routing_layer] getRoutingLevel]} {
    lappend layers [$layer getName]
  }
}
foreach net $trunk {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set bterm [lindex [$net getBTerms] 0]
    set box [$bterm getBBox]
  } else {
    set box [$driver getBBox]
  }
  set row [gcell_index $grid_y [expr {([$box yMin] + [$box yMax]) / 2}]]
  set driver_column [gcell_index $grid_x [expr {([$box xMin] + [$box xMax]) / 2}]]
  set columns [list $driver_column]
  set pins [list [list $driver_column $row]]
  foreach term [$net getITerms] {
    if {$term eq $driver} continue
    set box [$term getBBox]
    set column [gcell_index $grid_x [expr {([$box xMin] + [$box xMax]) / 2}]]
    set load_row [gcell_index $grid_y [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend columns $column
    lappend pins [list $column $load_row]
    trunk_guide $net M7 [expr {$column - 1}] $row [expr {$column + 1}] $load_row
  }
  trunk_guide $net M6 [expr {[tcl::mathfunc::min {*}$columns] - 1}] [expr {$row - 1}] \
    [expr {[tcl::mathfunc::max {*}$columns] + 1}] [expr {$row + 1}]
  foreach pin $pins {
    lassign $pin column pin_row
    foreach layer $layers {
      trunk_guide $net $layer $column $pin_row $column $pin_row
    }
  }
}

# detailed route of the trunk alone: no other net has a guide
detailed_route -output_drc $build_dir/reports/4_2_trunk_drc.rpt -verbose 1
set markers 0
if {[file exists $build_dir/reports/4_2_trunk_drc.rpt]} {
  set handle [open $build_dir/reports/4_2_trunk_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
if {$markers > 0} {
  utl::error FLW 122 "$markers violations after the trunk's detailed route"
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && $net ni $trunk} {
    utl::error FLW 123 "[$net getName] has wires after the trunk's route"
  }
}

# Each trunk wire is written again as FIXED: the global router skips a net with wires, and the
# detailed router rips up no fixed net.
proc wire_ops {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set ops {}
  set types {}
  set rects 0
  while {[set op [$decoder next]] != 12} {
    switch $op {
      0 { lappend ops [list path [$decoder getLayer] NULL] }
      1 { lappend ops [list junction [$decoder getJunctionValue] NULL] }
      4 { lappend ops [list point {*}[$decoder getPoint]] }
      5 { lappend ops [list point {*}[$decoder getPoint_ext]] }
      6 { lappend ops [list via [$decoder getVia]] }
      7 { lappend ops [list tech_via [$decoder getTechVia]] }
      8 {
        # the decoder's rectangle offsets do not reach Tcl, so they come from the DEF
        set rect [lindex [dict get $::trunk_rects [$net getName]] $rects]
        if {$rect eq ""} {
          utl::error FLW 128 "[$net getName] has more patches than its DEF entry"
        }
        lappend ops [list rect {*}$rect]
        incr rects
      }
      9 { lappend ops [list iterm [$decoder getITerm]] }
      10 { lappend ops [list bterm [$decoder getBTerm]] }
      11 {
        # a path's non-default rule follows the path
        set index [expr {[llength $ops] - 1}]
        while {[lindex $ops $index 0] ni {path junction}} {
          incr index -1
        }
        lset ops $index 2 [$decoder getRule]
      }
      default { utl::error FLW 124 "wire op $op of [$net getName] not handled" }
    }
    if {$op in {0 1}} {
      lappend types [$decoder getWireType]
    }
  }
  return [list $ops [lsort -unique $types]]
}

proc fix_wire {net} {
  lassign [wire_ops $net] ops
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  foreach item $ops {
    set args [lassign $item op]
    switch $op {
      path - junction {
        lassign $args start rule
        if {$rule ne "NULL"} {
          $encoder newPath $start FIXED $rule
        } else {
          $encoder newPath $start FIXED
        }
      }
      point { $encoder addPoint {*}$args }
      via { $encoder addVia {*}$args }
      tech_via { $encoder addTechVia {*}$args }
      rect { $encoder addRect {*}$args }
      iterm { $encoder addITerm {*}$args }
      bterm { $encoder addBTerm {*}$args }
    }
  }
  $encoder end
  lassign [wire_ops $net] again types
  if {$again ne $ops || $types ne "FIXED"} {
    utl::error FLW 127 "[$net getName] changed when its wire was written as FIXED"
  }
}

# the patches of each trunk net, in the order of its wire
write_def $build_dir/4_2_trunk.def
set names [lmap net $trunk {$net getName}]
set ::trunk_rects [dict create]
foreach name $names {
  dict set ::trunk_rects $name {}
}
set handle [open $build_dir/4_2_trunk.def]
set current ""
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set current [expr {$name in $names ? $name : ""}]
  }
  if {$current ne ""} {
    foreach {all x0 y0 x1 y1} [regexp -all -inline {RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line] {
      dict lappend ::trunk_rects $current [list $x0 $y0 $x1 $y1]
    }
  }
}
close $handle
file delete $build_dir/4_2_trunk.def

set length 0
foreach net $trunk {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 125 "trunk net [$net getName] has no wire after its route"
  }
  fix_wire $net
  set length [expr {$length + [[$net getWire] getLength]}]
}
utl::info FLW 126 [format "Clock trunk routed and fixed: %.1f um of wire on %d nets." \
  [expr {double($length) / $dbu}] [llength $trunk]]

global_connect
check_top_stage
save_stage 4_2_trunk
