# obc_top timing ECO on the routed database: repair on extracted parasitics, then route again
# only what the repair touched. Reads 5_route.odb and writes 5_3_eco.odb.
#
# The round: extract, take the fill out, open an incremental global route, repair setup and
# hold, legalize only the new and resized cells, destroy the wires of every net whose pins were
# added, moved or resized, close the incremental route, route in detail, fill again.
source [file dirname [file normalize [info script]]]/../lib/setup.tcl
source $level_dir/checks.tcl
load_stage 5_route
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

proc report_slack {label} {
  utl::info FLW 90 [format "%s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

# extracted parasitics, one SPEF for every corner (ASAP7 has one set of extraction rules)
set spef $build_dir/5_3_eco.before.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
report_slack "routed, extracted"

# what every instance is before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 -verbose
set_dont_use $hold_cells
repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose

# Only new and changed cells move in legalization: the rest are locked around it.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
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

# every net on a changed cell is routed again
set nets [dict create]
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 91 "ECO: [llength $changed] cells new, resized or moved; [dict size $nets] nets routed again."
global_route -end_incremental -congestion_report_file $build_dir/reports/5_3_congestion_eco.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt -verbose 1
global_connect
check_top_stage
save_stage 5_3_eco
file delete $spef

# the result on fresh extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_slack "after the ECO, extracted"
