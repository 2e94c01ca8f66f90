# Worst paths of the spine's known risks, to reports/paths.rpt

proc pins_of {master_name pattern} {
  set cells [get_cells -hierarchical -filter "ref_name == $master_name" *]
  return [get_pins -of_objects $cells -filter "name =~ $pattern"]
}

set file $build_dir/reports/paths.rpt
set tile_rays [pins_of obc_tile in_ray*]
set tile_records [pins_of obc_tile in_box*]
set bank_reads [pins_of fakeram_256x128 rd_out*]
set tile_results [pins_of obc_tile out_*]

set handle [open $file w]
puts $handle "ray fan-out from the feeders to the tiles"
close $handle
report_checks -path_delay max -to $tile_rays -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $file

set handle [open $file a]
puts $handle "\nbank read data into the tiles"
close $handle
report_checks -path_delay max -from $bank_reads -to $tile_records -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $file

set handle [open $file a]
puts $handle "\nsort inputs, from the tiles' results through the receive registers"
close $handle
report_checks -path_delay max -from $tile_results -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $file
report_checks -path_delay max -through [get_pins -hierarchical u_sort*] -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $file
