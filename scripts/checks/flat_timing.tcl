# Setup and hold of the flat block in one mode, in sta

source [file dirname [file normalize [info script]]]/flat.tcl

set mode [require_env MODE]
set out_dir [require_env OUT_DIR]
set sdc [require_env SDC]
require_file $sdc
file mkdir $out_dir

load_flat {ss ff} $sdc

foreach {check corner} {setup ss hold ss hold ff} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set scene [get_scenes $corner]
  set worst [sta::worst_slack_scene $scene $side]
  set total [sta::total_negative_slack_scene_cmd $scene $side]
  set name "$mode $check [string toupper $corner]"
  if {abs($worst) > 1e-3} {
    verdict 0 "$name: no timed paths"
    continue
  }
  set worst_ps [expr {$worst * 1e12}]
  set total_ps [expr {$total * 1e12}]
  verdict [expr {$worst_ps >= 0}] [format "%s: WNS %.1f ps, TNS %.1f ps, limit WNS >= 0" $name $worst_ps $total_ps]
  report_checks -path_delay $side -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $out_dir/${mode}_${check}_$corner.rpt
}
elapsed "timed"

finish "flat timing, $mode"
