# Port placement: request, result, APB, reset and test on the west edge, fill on the north, clk
# on the south

# The west groups share the spine's height, from north to south in this order, each with a
# share of the edge in proportion to its pin count. rst_n leads, as the west pin nearest the fill
# port, whose ready it gates.
set west_groups {
  reset {rst_n}
  request {req_valid req_ready req_data[*]}
  core {test_mode scan_en scan_in[*] scan_out[*]}
  result {res_valid res_ready res_data[*]}
  apb {pclk presetn psel penable pwrite paddr[*] pwdata[*] prdata[*] pready pslverr}
}

set west_total 0
foreach {name patterns} $west_groups {
  set count($name) [llength [get_ports $patterns]]
  incr west_total $count($name)
}
set west_margin 2.0
set west_length [expr {$spine_height - 2 * $west_margin}]
set top [expr {$spine_top - $west_margin}]
foreach {name patterns} $west_groups {
  set bottom [expr {$top - $west_length * $count($name) / $west_total}]
  set_io_pin_constraint -pin_names $patterns -region [format "left:%.3f-%.3f" $bottom $top]
  set top $bottom
}

# The fill port comes down the channel between the two middle upper tiles, on M5 and M7 so
# that its 141 pins fit the channel's width.
set channel_west [expr {$column_x0 + 2 * $tile_width + $tile_gap}]
set channel_east [expr {$channel_west + $tile_gap}]
set_io_pin_constraint -pin_names {fill_valid fill_ready fill_addr[*] fill_data[*]} \
  -region [format "top:%.3f-%.3f" [expr {$channel_west + 0.5}] [expr {$channel_east - 0.5}]]

# clk enters the middle of the south edge, below the channel between the second and third lower
# tiles, on M7 with the trunk's first vertical leg. Every column node is then about 300 um of
# wire from it.
set clock_x [expr {($channel_west + $channel_east) / 2.0}]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set m7_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M7]]
set best ""
foreach track [$m7_grid getGridX] {
  set x [expr {double($track) / $dbu}]
  if {$best eq "" || abs($x - $clock_x) < abs($best - $clock_x)} {
    set best $x
  }
}
set clock_x $best
# The pin is one M7 width wide: the rule deck's M7.W.3 refuses a horizontal extent of an even
# multiple of the minimum width (0.064 um failed it on top-clock-route-1).
place_pin -pin_name clk -layer M7 -location [list $clock_x 0.0] -pin_size {0.032 0.32} -force_to_die_boundary

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 0 -min_distance 2 -min_distance_in_tracks
