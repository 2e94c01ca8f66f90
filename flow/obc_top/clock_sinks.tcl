# Clock arrivals of a saved top stage as the flat clock-tree check reads them: one session at
# the slow corner alone (with the fast corner also loaded, a pin's early arrival is the fast
# corner's), the stage's extraction, and no on-chip variation derates. Writes one line a sink:
#   sink PIN KIND EARLY LATE      KIND sram or register, times in ps
#   tile PIN EARLY LATE           a tile's earliest and latest register: its clock pin's early and
#                                 late arrivals plus the min and max clock-tree paths of its view
#   step COUNT EARLY              mean early delay of this stage's clock delay cells, input to
#                                 output, and how many were measured
# Run by the ECO stage's flat skew rule (eco_flat_skew.tcl) with CLOCK_SINKS_STAGE,
# CLOCK_SINKS_SPEF and CLOCK_SINKS_REPORT set.

set flow_lib [file normalize [file dirname [file normalize [info script]]]/../lib]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $flow_lib/platform.tcl
source $flow_lib/defaults.tcl
source [file dirname $flow_lib]/$level/setup.tcl
set_thread_count $thread_count
suppress_message STA 1212

read_db $build_dir/$::env(CLOCK_SINKS_STAGE).odb
foreach file [liberty_files ss] {
  read_liberty $file
}
foreach file [dict get $macro_liberty ss] {
  read_liberty $file
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SINKS_SPEF)
unset_timing_derate

proc arrival {pin side} {
  set time [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    utl::error FLW 196 "[get_full_name $pin] has no clk arrival"
  }
  return $time
}

# the min and max clock-tree paths of the tile's slow view (ps)
proc tile_tree_paths {} {
  set file [lindex [dict get $::macro_liberty ss] end]
  set handle [open $file]
  set text [read $handle]
  close $handle
  set paths {}
  foreach side {min max} {
    set pattern {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)}
    if {![regexp [string map [list SIDE $side] $pattern] $text -> value]} {
      utl::error FLW 197 "$file has no ${side}_clock_tree_path"
    }
    lappend paths $value
  }
  return $paths
}

set handle [open $::env(CLOCK_SINKS_REPORT) w]
set registers 0
set srams 0
set tiles 0
lassign [tile_tree_paths] tile_min tile_max
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_register_clock == 1"] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {$ref eq "obc_tile" || [string match fakeram* $ref]} continue
  puts $handle [format "sink %s register %.2f %.2f" [get_full_name $pin] [arrival $pin min] [arrival $pin max]]
  incr registers
}
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {[string match fakeram* $ref]} {
    set pin [get_pins [get_full_name $cell]/clk]
    puts $handle [format "sink %s sram %.2f %.2f" [get_full_name $pin] [arrival $pin min] [arrival $pin max]]
    incr srams
  } elseif {$ref eq "obc_tile"} {
    set pin [get_pins [get_full_name $cell]/clk]
    puts $handle [format "tile %s %.2f %.2f" [get_full_name $pin] [expr {[arrival $pin min] + $tile_min}] \
      [expr {[arrival $pin max] + $tile_max}]]
    incr tiles
  }
}
set delays {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clock_*delay_* [$inst getName]] && [[$inst getMaster] getName] eq "BUFx8_ASAP7_75t_L"} {
    set name [$inst getName]
    lappend delays [expr {[arrival [get_pins $name/Y] min] - [arrival [get_pins $name/A] min]}]
  }
}
if {[llength $delays] == 0} {
  utl::error FLW 198 "no clock delay cell to measure"
}
set sum 0.0
foreach delay $delays {
  set sum [expr {$sum + $delay}]
}
puts $handle [format "step %d %.2f" [llength $delays] [expr {$sum / [llength $delays]}]]
close $handle
if {$registers == 0 || $srams != 9 || $tiles != 8} {
  utl::error FLW 199 "expected registers, 9 SRAMs and 8 tiles; found $registers, $srams and $tiles"
}
utl::info FLW 195 "$registers register, $srams SRAM and $tiles tile clock pins written."
