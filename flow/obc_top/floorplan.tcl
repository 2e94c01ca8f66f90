# obc_top floorplan: die sized from the tile and bank masters, macros, pins, taps and grid
source [file dirname [file normalize [info script]]]/../lib/setup.tcl
source $flow_lib/scan.tcl
load_netlist

# scan flops and clock gate test enables
scan_swap
scan_tie_clock_gates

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
routing_layers
repair_tie_fanout -separation 5 [lindex [get_lib_pins [join [lrange $tie_cells 2 3] /]] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins [join [lrange $tie_cells 0 1] /]] 0]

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

# The core reset synchronizer and internal reset register gate the ready and valid ports on the
# west edge and the fill port on the north edge, so they are fixed halfway between the two, at
# the top of the spine, where neither path outruns its budget. Each goes to the first free sites
# of its row.
proc free_at {west south east north} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isPlaced]} {
      set other [$inst getBBox]
      if {[$other xMin] < $east && [$other xMax] > $west && [$other yMin] < $north && [$other yMax] > $south} {
        return 0
      }
    }
  }
  return 1
}

set fill_center [expr {$column_x0 + 2 * $tile_width + 1.5 * $tile_gap}]
set reset_x [expr {$core_x + ($fill_center - $core_x) / 2}]
set reset_y [expr {$bank_y + $bank_height - 2.0}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reset_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_reset_sync\..*|rst_int_n)_reg$} [$inst getName]]} {
    lappend reset_cells $inst
  }
}
if {[llength $reset_cells] != 3} {
  utl::error FLW 44 "expected the reset synchronizer's two flops and rst_int_n_reg, found [lmap inst $reset_cells {$inst getName}]"
}
set reset_count 0
foreach inst $reset_cells {
  set y [expr {round(($core_y + round(($reset_y - $core_y) / $row_height + $reset_count) * $row_height) * $dbu)}]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      $inst setOrient [$row getOrient]
    }
  }
  set x [expr {round(($core_x + round(($reset_x - $core_x) / $site_width) * $site_width) * $dbu)}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  while {![free_at $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
    incr x [expr {round($site_width * $dbu)}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr reset_count
}

source $level_dir/pdn.tcl

save_stage 2_floorplan
