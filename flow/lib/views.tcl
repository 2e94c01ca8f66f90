# Hand-off views of a finished level: its abstract, and one timing view a session
# (run once for each of SS, TT and FF, with CORNER set)

set flow_lib [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

source $flow_lib/platform.tcl
source $flow_lib/defaults.tcl
source [file dirname $flow_lib]/$level/setup.tcl
set_thread_count $thread_count
# The top's settings loop over the corners in a variable of the same name, which left every
# session of the top on FF: the corner is read again after them.
set corner $::env(CORNER)

# one corner only: with several loaded, every view gets the slow clock to output
read_db $build_dir/6_final.odb
set lower [string tolower $corner]
foreach file [liberty_files $lower] {
  read_liberty $file
}
if {[dict exists $macro_liberty $lower]} {
  foreach file [dict get $macro_liberty $lower] {
    read_liberty $file
  }
}

# The views come from the level's SDC less its driving cells: write_timing_model would
# otherwise count the clock port's driver into every arc, and the parent drives the block.
rename set_driving_cell level_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc_file
rename set_driving_cell {}
rename level_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

# A copy keeps its source's time, which make would then read as older than the views' stamp
# and build every view again at each call, so each copy is dated now.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  foreach suffix {v spef sdc} {
    file copy -force $build_dir/6_final.$suffix $view_dir/$design.$suffix
    file mtime $view_dir/$design.$suffix [clock seconds]
  }
}
