# Tile views for the top, from the tile's database: its abstract, and one timing view a session
# (run once for each of SS, TT and FF, with CORNER set)
source [file dirname [file normalize [info script]]]/../lib/platform.tcl
set_thread_count 4

set tile_db $::env(TILE_DB)
set view_dir $::env(VIEW_DIR)
set corner $::env(CORNER)
file mkdir $view_dir

read_db $tile_db
foreach file [liberty_files [string tolower $corner]] {
  read_liberty $file
}
source $platform_dir/setRC.tcl

# The views come from the tile's own SDC, less its driving cells: write_timing_model would
# otherwise count the clock port's driver into every arc, and the top drives the tile itself.
rename set_driving_cell tile_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/obc_tile.func.sdc
rename set_driving_cell {}
rename tile_set_driving_cell set_driving_cell

set clock_built [expr {[info exists ::env(TILE_CLOCK_BUILT)] && $::env(TILE_CLOCK_BUILT)}]
if {$clock_built} {
  set_propagated_clock [get_clocks clk]
}

estimate_parasitics -placement
set view $view_dir/obc_tile_$corner.lib
write_timing_model -library_name obc_tile_$corner -cell_name obc_tile $view

# A tile without its clock tree has no insertion delay to give: the model's clock-tree arcs,
# which then measure the unbuffered gated clock nets, are dropped, so that the top times the
# tile's registers on the ideal clock like its own.
if {!$clock_built} {
  set handle [open $view]
  set text [read $handle]
  close $handle
  set arc {\s*timing\(\) \{\s*timing_sense : positive_unate;\s*timing_type : (min|max)_clock_tree_path;[^{}]*(\{[^{}]*\}[^{}]*)*\}}
  set count [regsub -all $arc $text {} text]
  if {$count != 2} {
    error "expected two clock-tree arcs in $view, found $count"
  }
  set handle [open $view w]
  puts -nonewline $handle $text
  close $handle
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/obc_tile.lef
}
