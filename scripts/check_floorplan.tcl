# Holds a placed level and its flow settings to the floorplan and scan targets. Run in
# openroad with LEVEL and BUILD_DIR set, and optionally CHECK_DB (default: 3_1_place_gp.odb):
#   LEVEL=obc_tile BUILD_DIR=build/obc_tile openroad -no_init -exit scripts/check_floorplan.tcl

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/defaults.tcl
source $flow_dir/$::env(LEVEL)/setup.tcl
set build_dir $::env(BUILD_DIR)
set placed_db $build_dir/3_1_place_gp.odb
if {[info exists ::env(CHECK_DB)]} {
  set placed_db $::env(CHECK_DB)
}

# targets of the specification
set target_utilization 0.58
set utilization_tolerance 0.02
set target_top_layer M6
set target_chains 4
set pin_layers {M3 M5}
set slot_distance 1.0

set failures 0
proc verdict {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc is_physical {master} {
  return [expr {[string match TAPCELL* [$master getName]] || [$master getType] eq "CORE_WELLTAP"}]
}

# settings
verdict [expr {$utilization_target == $target_utilization}] \
  "utilization setting [format %.3f $utilization_target], target $target_utilization"
verdict [expr {$max_routing_layer eq $target_top_layer}] \
  "top routing layer setting $max_routing_layer, target $target_top_layer"
verdict [expr {$scan_chains == $target_chains}] "chain setting $scan_chains, target $target_chains"

# starting utilization, from the floorplan before placement
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $build_dir/2_floorplan.odb
set block [[$floorplan getChip] getBlock]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_physical $master]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  }
}
set start [expr {$cell_area / $core_area}]
verdict [expr {abs($start - $utilization_target) <= $utilization_tolerance}] \
  [format "starting utilization %.1f%% (%.0f of %.0f um2), setting %.0f%% +- %.0f" \
  [expr {100 * $start}] $cell_area $core_area [expr {100 * $utilization_target}] \
  [expr {100 * $utilization_tolerance}]]

# the placed database
read_db $placed_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]

# pins: signals on the south edge on the pin layers, supplies on the top layer's straps
set off_edge {}
set off_layer {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $max_routing_layer} {
          lappend off_layer "[$bterm getName] $layer"
        }
      } else {
        if {[$box yMin] != [$die yMin]} {
          lappend off_edge [$bterm getName]
        }
        if {$layer ni $pin_layers} {
          lappend off_layer "[$bterm getName] $layer"
        }
      }
    }
  }
}
verdict [expr {[llength $off_edge] == 0}] "signal pins on the south edge ([llength $off_edge] off: [lrange $off_edge 0 4])"
verdict [expr {[llength $off_layer] == 0}] "pins on $pin_layers and supplies on $max_routing_layer ([llength $off_layer] off: [lrange $off_layer 0 4])"

# nothing routed above the top layer
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
verdict [expr {$high == 0}] "no wire above $max_routing_layer ($high found)"

# macros: placed, inside the core, apart
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set misplaced 0
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr misplaced
  }
  foreach other $macros {
    if {$other ne $inst && [$box intersects [$other getBBox]] && [$box overlaps [$other getBBox]]} {
      incr misplaced
    }
  }
}
verdict [expr {$misplaced == 0}] "[llength $macros] macros, $misplaced misplaced"

# Scan chains, traced from each scan_in through SI pins, buffers and inverters to scan_out.
# Repair may have split a chain net with buffers, so each step searches every buffer path.
proc driven_through_buffers {net} {
  set nets [list $net]
  set seen [dict create $net 1]
  for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
    foreach term [[lindex $nets $index] getITerms] {
      if {![$term isInputSignal] || ![regexp {^(BUF|INV)} [[[$term getInst] getMaster] getName]]} {
        continue
      }
      foreach output [[$term getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $seen [$output getNet]]} {
          dict set seen [$output getNet] 1
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc next_flop {net} {
  foreach reached [driven_through_buffers $net] {
    foreach term [$reached getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] eq "SI" &&
          [string match SDFH* [[[$term getInst] getMaster] getName]]} {
        return [$term getInst]
      }
    }
  }
  return ""
}

proc reaches_port {net port} {
  foreach reached [driven_through_buffers $net] {
    foreach bterm [$reached getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
  }
  return 0
}

proc reaches_port_backward {net port} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set step ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [regexp {^(BUF|INV)} [[[$term getInst] getMaster] getName]]} {
        set step [$term getInst]
      }
    }
    if {$step eq ""} {
      return 0
    }
    foreach term [$step getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
      }
    }
  }
  return 0
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set complete 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {$net ne "NULL"} {
    set flop [next_flop $net]
    if {$flop eq "" || [dict get $scan_flops [$flop getName]] > 0} {
      break
    }
    dict incr scan_flops [$flop getName]
    incr length
    set last $flop
    set net [[$flop findITerm QN] getNet]
  }
  set ends [expr {$last ne "" && [reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]"]}]
  puts "      chain $chain: $length flops, [expr {$ends ? "ends at" : "does not reach"}] scan_out\[$chain\]"
  if {$ends} {
    incr complete
  }
}
set loose 0
dict for {name count} $scan_flops {
  if {$count != 1} {
    incr loose
  }
}
verdict [expr {$complete == $target_chains}] "$complete complete chains of $chain, target $target_chains"
verdict [expr {$loose == 0 && [dict size $scan_flops] > 0}] \
  "[dict size $scan_flops] scan flops, $loose not on a chain"

# scan enable reaches every scan flop and clock gate
set enable_pins 0
set enable_off 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name] || [string match ICG* $name]} {
    incr enable_pins
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![reaches_port_backward $net scan_en]} {
      incr enable_off
    }
  }
}
verdict [expr {$enable_off == 0}] "scan_en on $enable_pins SE pins, $enable_off elsewhere"

# slotted registers within reach of their slots
set slot_map $flow_dir/$::env(LEVEL)/slot_map.csv
if {[file exists $slot_map]} {
  set unit [$block getDbUnitsPerMicron]
  set handle [open $slot_map]
  set slots 0
  set far 0
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line ,] name x y
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    incr slots
    if {$inst eq "NULL"} {
      incr far
      continue
    }
    lassign [$inst getLocation] ix iy
    if {hypot($ix / double($unit) - $x, $iy / double($unit) - $y) > $slot_distance} {
      incr far
    }
  }
  close $handle
  verdict [expr {$far == 0 && $slots > 0}] "$slots slotted registers, $far beyond $slot_distance um of their slots"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
