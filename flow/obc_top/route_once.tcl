# obc_top detailed route of every net round the fixed trunk
source [file dirname [file normalize [info script]]]/../lib/setup.tcl
source $level_dir/checks.tcl
load_stage 5_1_repair
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

# every op of a wire, to tell whether the route changed it
proc wire_fingerprint {net} {
  set wire [$net getWire]
  set ops {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend ops [$wire getOpcode $index] [$wire getData $index]
  }
  return $ops
}

set block [ord::get_db_block]
set trunk [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set trunk [$net getName] [wire_fingerprint $net]
  }
}

# Fill goes in ahead of the route, so that the router sees the decap cells' metal.
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt -verbose 1

# ASAP7's technology LEF carries no antenna rules, and the library has no diode cell, so this
# finds nothing today.
set antennas [check_antennas -report_file $build_dir/reports/5_2_antenna.rpt]
utl::info FLW 71 "$antennas antenna violations after detailed route"
if {$antennas > 0} {
  utl::error FLW 72 "$antennas antenna violations, and the flow has no repair for them"
}

# the trunk as it was routed
set moved 0
dict for {name ops} $trunk {
  if {[wire_fingerprint [$block findNet $name]] ne $ops} {
    incr moved
    utl::warn FLW 144 "trunk net $name changed in the detailed route"
  }
}
utl::info FLW 145 "[dict size $trunk] trunk nets, $moved changed by the detailed route."
if {$moved > 0} {
  utl::error FLW 146 "the detailed route changed $moved trunk nets"
}

global_connect
check_top_stage
save_stage 5_2_route
