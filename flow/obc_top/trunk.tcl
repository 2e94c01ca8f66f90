# obc_top clock trunk, routed ahead of every other net and then fixed
source [file dirname [file normalize [info script]]]/../lib/setup.tcl
source $level_dir/checks.tcl
source $level_dir/clock.tcl
load_stage 4_cts
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# A cell that the resizer copied inside a feeder's module has a top-level name with a '/' in it
# (clone_1_u_feeder3/_504_), which a SPEF reader takes for a hierarchy divider. Such names take
# '_' here, ahead of every extraction and merged SPEF of the later stages.
set module_names [lmap module [$block getModInsts] {$module getName}]
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {![regexp {^((?:[^/\\]|\\.)*)/} $name -> first] || $first in $module_names} continue
  $object rename [regsub -all {(^|[^\\])/} $name {\1_}]
  incr renamed
}
utl::info FLW 115 "$renamed cell and net names with a '/' outside the module instances renamed."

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

# The trunk's cells leave the weak supply rows first, since they stay where they are from here
# on. Every other cell on those rows leaves them too in the same legalization.
source $level_dir/rails.tcl
set bands [rail_bands $block]
set on_band {}
foreach net $trunk {
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$inst isBlock] && [on_rail_band $inst $bands] && [$inst getName] ni $on_band} {
      lappend on_band [$inst getName]
    }
  }
}
set band_cells 0
foreach inst [$block getInsts] {
  if {![$inst isBlock] && [$inst getPlacementStatus] eq "PLACED" && [on_rail_band $inst $bands]} {
    incr band_cells
  }
}
set blockages [rail_blockages $block $bands]
detailed_placement
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
utl::info FLW 171 "[llength $bands] weak rail bands: $band_cells cells moved off them, [llength $on_band] of them on the trunk ([join $on_band {, }])."
foreach name $on_band {
  if {[on_rail_band [$block findInst $name] $bands]} {
    utl::error FLW 172 "trunk cell $name is still on a weak rail band"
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

# A guide on a layer over gcells i0..i1, j0..j1. A guide whose via layer is the next layer up
# marks the via to it, as the global router's own guides do.
proc trunk_guide {net layer via i0 j0 i1 j1 {term 0}} {
  global grid_x grid_y tech
  set last_x [expr {[llength $grid_x] - 2}]
  set last_y [expr {[llength $grid_y] - 2}]
  set i0 [expr {max(0, min($i0, $last_x))}]
  set i1 [expr {max(0, min($i1, $last_x))}]
  set j0 [expr {max(0, min($j0, $last_y))}]
  set j1 [expr {max(0, min($j1, $last_y))}]
  set box [odb::new_Rect [lindex $grid_x [expr {min($i0, $i1)}]] [lindex $grid_y [expr {min($j0, $j1)}]] \
    [lindex $grid_x [expr {max($i0, $i1) + 1}]] [lindex $grid_y [expr {max($j0, $j1) + 1}]]]
  set guide [odb::dbGuide_create $net [$tech findRoutingLayer $layer] [$tech findRoutingLayer $via] $box 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}

# the lowest routing level of a pin
proc pin_level {term} {
  set level 99
  if {[string match *dbBTerm* $term]} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set level [expr {min($level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  } else {
    foreach pin [[$term getMTerm] getMPins] {
      foreach box [$pin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          set level [expr {min($level, [$layer getRoutingLevel])}]
        }
      }
    }
  }
  return $level
}

# Vias from a pin's layer up to a level: M2 and M3 in the pin's gcell, higher layers over the
# row's reach, so that a stack under the centre line's supply straps can step aside.
proc trunk_stack {net term column row top} {
  set level [pin_level $term]
  for {set step $level} {$step < $top} {incr step} {
    set reach [expr {$step >= 4 ? $::row_reach : 0}]
    trunk_guide $net $step [expr {$step + 1}] [expr {$column - min($reach, 1)}] [expr {$row - $reach}] \
      [expr {$column + min($reach, 1)}] [expr {$row + $reach}] [expr {$step == $level}]
  }
  if {$level >= $top} {
    trunk_guide $net $level $level $column $row $column $row 1
  }
}

proc gcell_of {term} {
  set box [$term getBBox]
  return [list [gcell_index $::grid_x [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [gcell_index $::grid_y [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The driver's row runs on M6 across every pin's column. It reaches 2.3 um above and below the
# driver, since the centre line lies on a pair of M6 supply straps (0.288 um wide, 5.4 um
# pitch): with one gcell either side the router took three legs down to M2 instead. A load off that row rises to M7 and its column runs on M7,
# three gcells wide, back to the row. The trunk then runs straight on the plan's layers,
# whatever the congestion that other nets would bring.
set row_level [[$tech findLayer M6] getRoutingLevel]
set row_reach [expr {int(ceil(2.3 * $dbu / ([lindex $grid_y 1] - [lindex $grid_y 0])))}]
set column_level [[$tech findLayer M7] getRoutingLevel]
set rows {}
foreach net $trunk {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set driver [lindex [$net getBTerms] 0]
  }
  lassign [gcell_of $driver] driver_column row
  trunk_stack $net $driver $driver_column $row $row_level
  set columns [list $driver_column]
  foreach term [$net getITerms] {
    if {$term eq $driver} continue
    lassign [gcell_of $term] column load_row
    lappend columns $column
    if {abs($load_row - $row) <= 1} {
      trunk_stack $net $term $column $load_row $row_level
    } else {
      trunk_stack $net $term $column $load_row $column_level
      trunk_guide $net $column_level $column_level [expr {$column - 1}] $row [expr {$column + 1}] $load_row
      trunk_guide $net $row_level $column_level $column $row $column $row
    }
  }
  trunk_guide $net $row_level $row_level [expr {[tcl::mathfunc::min {*}$columns] - 1}] [expr {$row - $row_reach}] \
    [expr {[tcl::mathfunc::max {*}$columns] + 1}] [expr {$row + $row_reach}]
  lappend rows [list [lindex $grid_x [expr {[tcl::mathfunc::min {*}$columns]}]] [lindex $grid_y [expr {max(0, $row - $row_reach)}]] \
    [lindex $grid_x [expr {[tcl::mathfunc::max {*}$columns] + 1}]] [lindex $grid_y [expr {$row + $row_reach + 1}]]]
}

# The horizontal layers below M6 are blocked along each row for the route, but for 1.5 um round
# every trunk pin. Otherwise the router, which counts a via as dearer than the same length of
# wire, took three legs next to the supply straps' via stacks on M2, outside their guides.
set pins {}
foreach net $trunk {
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    lassign [clock_term_center $term] x y
    lappend pins [list $x $y]
  }
}
set clearance [expr {round(1.5 * $dbu)}]
set blockages {}
foreach row $rows {
  lassign $row x0 y0 x1 y1
  set cuts {}
  foreach pin $pins {
    lassign $pin x y
    if {$y >= $y0 - $clearance && $y <= $y1 + $clearance && $x >= $x0 - $clearance && $x <= $x1 + $clearance} {
      lappend cuts [list [expr {$x - $clearance}] [expr {$x + $clearance}]]
    }
  }
  set start $x0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut left right
    if {$left > $start} {
      foreach layer {M2 M3 M4} {
        lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] $start $y0 $left $y1]
      }
    }
    set start [expr {max($start, $right)}]
  }
  if {$start < $x1} {
    foreach layer {M2 M3 M4} {
      lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] $start $y0 $x1 $y1]
    }
  }
}
utl::info FLW 164 "[llength $blockages] routing blockages on M2 to M4 along the trunk's rows."

# detailed route of the trunk alone: no other net has a guide
detailed_route -output_drc $build_dir/reports/4_2_trunk_drc.rpt -verbose 1
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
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

# wire length a layer from the decoded points
proc ops_layer_lengths {ops} {
  set lengths [dict create]
  set last {}
  set layer ""
  foreach item $ops {
    set args [lassign $item op]
    switch $op {
      path {
        set layer [[lindex $args 0] getName]
        set last {}
      }
      junction {
        set last {}
      }
      tech_via {
        set via [lindex $args 0]
        set layer [expr {$layer eq [[$via getBottomLayer] getName] ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
      }
      via {
        set via [lindex $args 0]
        set layer [expr {$layer eq [[$via getBottomLayer] getName] ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
      }
      point {
        lassign $args x y
        if {[llength $last]} {
          dict incr lengths $layer [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        }
        set last [list $x $y]
      }
    }
  }
  return $lengths
}

# wire length from the decoded points, vias aside
proc ops_length {ops} {
  set length 0
  set last {}
  foreach item $ops {
    set args [lassign $item op]
    if {$op in {path junction}} {
      set last {}
    } elseif {$op eq "point"} {
      lassign $args x y
      if {[llength $last]} {
        set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y]
    }
  }
  return $length
}

set length 0
foreach net $trunk {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 125 "trunk net [$net getName] has no wire after its route"
  }
  fix_wire $net
  set ops [lindex [wire_ops $net] 0]
  set length [expr {$length + [ops_length $ops]}]
  # Only pin access may use the layers below M5, within the clearance either side of each pin.
  set low 0
  dict for {layer part} [ops_layer_lengths $ops] {
    if {$layer in {M1 M2 M3 M4}} {
      incr low $part
    }
  }
  set pin_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$low > 2 * $clearance * $pin_count} {
    utl::error FLW 147 [format "trunk net %s has %.1f um of wire below M5" [$net getName] [expr {double($low) / $dbu}]]
  }
  utl::info FLW 148 "trunk net [$net getName]: [dict map {layer part} [ops_layer_lengths $ops] {format %.1f [expr {double($part) / $dbu}]}]"
}
utl::info FLW 126 [format "Clock trunk routed and fixed: %.1f um of wire on %d nets." \
  [expr {double($length) / $dbu}] [llength $trunk]]

global_connect
check_top_stage
save_stage 4_2_trunk
