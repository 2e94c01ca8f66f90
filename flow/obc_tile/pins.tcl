# obc_tile pins, all on the south edge facing the spine, in the order of the stage columns

set die_width [lindex $die_area 2]

proc port_range {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Spreads the pins evenly between west and east, in the given order, alternately on M3 and M5
# tracks, at the pin sizes that the pin placer uses. A taken track moves a pin one track east.
set used_tracks {}

proc place_south {names west east} {
  set step [expr {($east - $west) / [llength $names]}]
  set index 0
  foreach name $names {
    set x [expr {$west + ($index + 0.5) * $step}]
    if {$index % 2 == 0} {
      lassign {M3 0.009 0.036 0.018 0.037} layer offset pitch width length
    } else {
      lassign {M5 0.012 0.048 0.024 0.084} layer offset pitch width length
    }
    set track [expr {round(($x - $offset) / $pitch)}]
    while {[dict exists $::used_tracks $layer,$track]} {
      incr track
    }
    dict set ::used_tracks $layer,$track $name
    set x [expr {$offset + $pitch * $track}]
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$length / 2}]] \
      -pin_size [list $width $length]
    incr index
  }
}

# quaternion components, under the quaternion column
place_south [port_range in_box 72 111] 1.0 [expr {0.16 * $die_width}]

# Origin and center bits of an axis alternate, since each pair meets in the offset
# subtractor, and the axis's direction follows.
set rotation_pins {}
for {set axis 0} {$axis < 3} {incr axis} {
  for {set bit 0} {$bit < 18} {incr bit} {
    lappend rotation_pins "in_ray\[[expr {18 * $axis + $bit}]\]"
    if {$bit < 14} {
      lappend rotation_pins "in_box\[[expr {14 * $axis + $bit}]\]"
    }
  }
  lappend rotation_pins {*}[port_range in_ray [expr {54 + 16 * $axis}] [expr {69 + 16 * $axis}]]
}
place_south $rotation_pins [expr {0.17 * $die_width}] [expr {0.46 * $die_width}]

# clock at the middle with the gate request, valid and reset beside it, results after it
set middle [expr {0.5 * $die_width}]
place_south clk [expr {$middle - 0.1}] [expr {$middle + 0.1}]
place_south {rst_n in_valid clk_en scan_en} [expr {$middle - 3.0}] [expr {$middle - 0.5}]
place_south [concat out_valid out_hit [port_range out_entry 0 15]] [expr {$middle + 0.5}] [expr {$middle + 9.0}]

# extents and the ray's distance limits, under the slab and reduction columns
place_south [concat [port_range in_box 42 71] [port_range in_ray 102 133]] \
  [expr {0.58 * $die_width}] [expr {0.97 * $die_width}]

# Each chain runs in its own quarter of the die, in at the quarter's west end, out at its east.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set west [expr {$chain * $die_width / $scan_chains}]
  set east [expr {($chain + 1) * $die_width / $scan_chains}]
  place_south [list "scan_in\[$chain\]"] [expr {$west + 0.2}] [expr {$west + 0.6}]
  place_south [list "scan_out\[$chain\]"] [expr {$east - 0.6}] [expr {$east - 0.2}]
}
