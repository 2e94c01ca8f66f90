# Rotation and slab pipeline registers on their slots from the slot map, fixed before global
# placement. A missing register means a stale map: run make tile-slot-map.

set slot_map $level_dir/slot_map.csv
set slotted_registers {
  u_rotate/g_unit*.sum_q* u_rotate/g_unit*.carry_q* u_rotate/direction_q* u_rotate/offset_q*
  u_slab/plus_q* u_slab/minus_q* u_slab/g_unit*.sum_q* u_slab/g_unit*.carry_q*
  u_slab/g_unit*.scaled_q* u_slab/g_unit*.reduced_q* u_slab/near_q* u_slab/far_q*
}

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# rows by their lower edge, and the sites already taken in each
set row_at {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set row_at $y $row
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set handle [open $slot_map]
set placed {}
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line ,] name x_um y_um orient
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 40 "$name in the slot map is not in the netlist"
  }
  set x [expr {round($x_um * $unit)}]
  set y [expr {round($y_um * $unit)}]
  if {![dict exists $row_at $y]} {
    utl::error FLW 41 "$name: $y_um is not the lower edge of a row"
  }
  set row [dict get $row_at $y]
  lassign [$row getOrigin] row_x row_y
  if {($x - $row_x) % [$row getSpacing] != 0 || [$row getOrient] ne $orient} {
    utl::error FLW 42 "$name: $x_um $orient is not a site of [$row getName]"
  }
  set width [[$inst getMaster] getWidth]
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span west east
      if {$x < $east && $x + $width > $west} {
        utl::error FLW 43 "$name at $x_um $y_um overlaps a placed cell"
      }
    }
  }
  dict lappend taken $y [list $x [expr {$x + $width}]]
  $inst setOrient $orient
  $inst setLocation $x $y
  # FIRM is the database's name for FIXED
  $inst setPlacementStatus FIRM
  dict set placed $name 1
}
close $handle

foreach inst [$block getInsts] {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  foreach pattern $slotted_registers {
    if {[string match $pattern $name] && ![dict exists $placed $name]} {
      utl::error FLW 44 "$name has no slot"
    }
  }
}
utl::info FLW 45 "Placed [dict size $placed] registers on their slots."
