# Tiles, banks and the queue SRAM, found by master

# Move an instance to the site and row grid nearest (x, y), then step along the grid until the
# given pin lies on a routing track of its layer, so that mirrored copies stay on track.
proc place_on_grid {inst x y orient pin_name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x [microns [$core xMin]]
  set core_y [microns [$core yMin]]
  set x [expr {$core_x + round(($x - $core_x) / $::site_width) * $::site_width}]
  set y [expr {$core_y + round(($y - $core_y) / $::row_height) * $::row_height}]

  set iterm [$inst findITerm $pin_name]
  set layer [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry]
  set layer [[lindex $layer 0] getTechLayer]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set step [expr {$vertical ? $::site_width : $::row_height}]

  set dbu [[ord::get_db] getDbuPerMicron]
  foreach k {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set try_x [expr {$vertical ? $x + $k * $step : $x}]
    set try_y [expr {$vertical ? $y : $y + $k * $step}]
    $inst setOrient $orient
    $inst setLocation [expr {round($try_x * $dbu)}] [expr {round($try_y * $dbu)}]
    set box [$iterm getBBox]
    set center [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    if {$center in $tracks} {
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "no position near ($x, $y) puts [$inst getName]/$pin_name on a track"
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no instance of $master_name"
  }
  return $found
}

# the tile or bank number in an instance name (u_tile3, u_bank3.u_macro)
proc unit_number {inst prefix} {
  if {![regexp "${prefix}(\\d+)" [$inst getName] -> number]} {
    error "[$inst getName] has no $prefix number"
  }
  return $number
}

# Tiles: column c holds tile 2c in the upper row (R0, pins down) and 2c + 1 in the lower row
# (MX, pins up).
foreach inst [instances_of obc_tile] {
  set number [unit_number $inst u_tile]
  set x [expr {$column_x0 + ($number / 2) * ($tile_width + $tile_gap)}]
  if {$number % 2 == 0} {
    place_on_grid $inst $x $upper_row_y R0 {in_box[0]}
  } else {
    place_on_grid $inst $x $lower_row_y MX {in_box[0]}
  }
}

# Banks: the pair stands upright under its tiles' record pins, pins facing the feeder channel.
# The upper tile's bank is turned (R180) so that its read data leave at its top, next to the
# upper tile; the lower tile's bank keeps R0, read data at its bottom.
set bank_y [expr {$spine_y + ($spine_height - $bank_height) / 2}]
foreach inst [instances_of fakeram_256x128] {
  set number [unit_number $inst u_bank]
  set pair_x [expr {$column_x0 + ($number / 2) * ($tile_width + $tile_gap) + $pair_offset}]
  if {$number % 2 == 0} {
    place_on_grid $inst $pair_x $bank_y R180 {rd_out[0]}
  } else {
    place_on_grid $inst [expr {$pair_x + $bank_width + $feeder_width}] $bank_y R0 {rd_out[0]}
  }
}

# queue SRAM at the west end of the spine, pins toward the request and result ports
set queue_inst [instances_of fakeram7_64x256]
set queue_y [expr {$spine_y + ($spine_height - $queue_height) / 2}]
place_on_grid $queue_inst [expr {$core_x + $queue_channel}] $queue_y R0 {rd_out[0]}

foreach inst [concat [instances_of obc_tile] [instances_of fakeram_256x128] $queue_inst] {
  set box [$inst getBBox]
  puts [format "macro %-24s %10.3f %10.3f %s" [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
}
