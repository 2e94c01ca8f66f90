# obc_top floorplan: die sized from the tile and bank masters, macros, pins, taps and grid
source [file dirname [file normalize [info script]]]/../lib/setup.tcl

read_verilog $build_dir/1_synth.v
link_design $design
read_sdc $sdc_file

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db] getDbuPerMicron]}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# least common multiple of two steps, in whole database units
proc common_step {a b} {
  set dbu [[ord::get_db] getDbuPerMicron]
  set x [expr {round($a * $dbu)}]
  set y [expr {round($b * $dbu)}]
  set product [expr {$x * $y}]
  while {$y} {
    lassign [list $y [expr {$x % $y}]] x y
  }
  return [expr {double($product / $x) / $dbu}]
}

# mean x of a master's pins whose names match a pattern, from the master's origin
proc pin_center_x {master pattern} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {![string match $pattern [$mterm getName]]} continue
    set box [$mterm getBBox]
    set sum [expr {$sum + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    incr count
  }
  if {$count == 0} {
    error "no pin of [$master getName] matches $pattern"
  }
  return [expr {$sum / $count}]
}

# grids
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set m5_pitch [microns [[[[ord::get_db] getTech] findLayer M5] getPitch]]
set column_step [common_step $site_width $m5_pitch]

# masters
set tile [master_of obc_tile]
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]
set bank [master_of fakeram_256x128]
set bank_width [microns [$bank getWidth]]
set bank_height [microns [$bank getHeight]]
set queue [master_of fakeram7_64x256]
set queue_width [microns [$queue getWidth]]
set queue_height [microns [$queue getHeight]]

# Tiles sit flush with the core's top and bottom. The spine between the rows holds the upright
# banks with 6 um above and below them for the wires into the tiles.
set die_margin [expr {8 * $row_height}]
set tile_gap [snap_down 9.5 $site_width]
set tile_rows_height [snap_up $tile_height $row_height]
set bank_clearance 6.0
set spine_height [snap_up [expr {$bank_height + 2 * $bank_clearance}] $row_height]
set core_height [expr {2 * $tile_rows_height + $spine_height}]

# Each column's bank pair is centered under its tiles' record pins, with the feeder channel
# between the two banks. The queue SRAM stands west of column 0's pair, with its pins facing the
# west edge across a channel of its own, and sets how far the tile rows start from the edge.
set feeder_width [expr {200 * $site_width}]
set queue_channel [expr {200 * $site_width}]
set queue_clearance [expr {40 * $site_width}]
set record_x [pin_center_x $tile {in_box*}]
set pair_offset [expr {$record_x - $bank_width - $feeder_width / 2}]
set west_strip [expr {max(0.0, $queue_channel + $queue_width + $queue_clearance - $pair_offset)}]
set west_strip [snap_up $west_strip $column_step]
set core_width [expr {$west_strip + 4 * $tile_width + 3 * $tile_gap}]
set core_width [snap_up $core_width $column_step]

set core_x [snap_up $die_margin $column_step]
set core_y $die_margin
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# layout of the rows, shared with the macro, pin and grid scripts
set column_x0 [expr {$core_x + $west_strip}]
set lower_row_y $core_y
set spine_y [expr {$core_y + $tile_rows_height}]
set spine_top [expr {$spine_y + $spine_height}]
set upper_row_y $spine_top
puts [format "floorplan: die %.3f x %.3f um, spine %.3f um, tile rows from x %.3f" \
  $die_width $die_height $spine_height $column_x0]

source $level_dir/macros.tcl
source $level_dir/pins.tcl

# The tile rows' channels and the strips between the banks and the tiles carry the tiles' pin
# wires, so the placer may fill only a fifth of them.
set channel_density 20
foreach row [list $upper_row_y $lower_row_y] {
  set edges {}
  foreach inst [instances_of obc_tile] {
    set box [$inst getBBox]
    if {abs([microns [$box yMin]] - $row) < $tile_height} {
      lappend edges [list [microns [$box xMin]] [microns [$box xMax]]]
    }
  }
  set edges [lsort -real -index 0 $edges]
  for {set i 1} {$i < [llength $edges]} {incr i} {
    set west [lindex $edges [expr {$i - 1}] 1]
    set east [lindex $edges $i 0]
    create_blockage -region [list $west $row $east [expr {$row + $tile_height}]] -max_density $channel_density
  }
}
set core_east [expr {$core_x + $core_width}]
create_blockage -region [list $column_x0 $spine_y $core_east $bank_y] -max_density $channel_density
create_blockage -region [list $column_x0 [expr {$bank_y + $bank_height}] $core_east $spine_top] \
  -max_density $channel_density

# taps, with no rows under the macros' halos
set tap_cell TAPCELL_ASAP7_75t_L
set macro_halo [expr {4 * $row_height}]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $level_dir/pdn.tcl

save_stage 2_floorplan
