# Worst paths of the spine's known risks, to reports/paths.rpt

proc pins_of {master_name pattern} {
  set cells [get_cells -hierarchical -filter "ref_name == $master_name" *]
  return [get_pins -of_objects $cells -filter "name =~ $pattern"]
}

proc heading {file text mode} {
  set handle [open $file $mode]
  puts $handle "\n$text"
  close $handle
}

set file $build_dir/reports/paths.rpt
set fields {fanout cap slew}

heading $file "ray fan-out from the feeders to the tiles" w
report_checks -path_delay max -to [pins_of obc_tile in_ray*] -group_path_count 3 -fields $fields -digits 1 >> $file

heading $file "bank read data into the tiles" a
report_checks -path_delay max -from [pins_of fakeram_256x128 rd_out*] -to [pins_of obc_tile in_box*] \
  -group_path_count 3 -fields $fields -digits 1 >> $file

heading $file "tile results into the receive registers" a
report_checks -path_delay max -from [pins_of obc_tile out_*] -group_path_count 3 -fields $fields -digits 1 >> $file

heading $file "sort inputs, from the receive registers" a
report_checks -path_delay max -through [get_pins -hierarchical u_sort*] -group_path_count 3 -fields $fields \
  -digits 1 >> $file
