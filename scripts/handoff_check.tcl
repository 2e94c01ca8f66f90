# A level's hand-off read back in openroad: abstract, timing views, netlist, parasitics and the
# SDC of one mode

source [file dirname [file normalize [info script]]]/checks/common.tcl

set handoff_dir [require_env HANDOFF_DIR]
set level [require_env LEVEL]
set mode [require_env MODE]
set view_dir $handoff_dir/$level
set tile_dir $handoff_dir/obc_tile
set view_corners {ss SS tt TT ff FF}

# the level's settings, for the SRAM views and the asynchronous inputs
if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) ""
}
set asynchronous_inputs {}
source $project_dir/flow/lib/defaults.tcl
source $project_dir/flow/$level/setup.tcl

# files
set files {}
foreach suffix {.gds .lef _SS.lib _TT.lib _FF.lib .v .spef .func.sdc .shift.sdc} {
  lappend files $view_dir/$level$suffix
}
if {$level eq "obc_top"} {
  foreach suffix {.lef _SS.lib _TT.lib _FF.lib} {
    lappend files $tile_dir/obc_tile$suffix
  }
}
set missing {}
foreach file $files {
  if {![file isfile $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
verdict [expr {[llength $missing] == 0}] [string trim "$level: [llength $files] hand-off files, [llength $missing] missing or empty $missing"]
if {[llength $missing] > 0} {
  finish "hand-off $level $mode"
}

# Each hand-off file is read with its messages captured: a warning or an error fails the file.
# The platform's own files are read outside, since their known warnings are no fault of ours.
proc read_view {label command} {
  utl::teeStringBegin
  set failed [catch {uplevel #0 $command} result]
  set messages [utl::teeStringEnd]
  set found [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR}]
  if {$failed} {
    lappend found "Tcl error: [lindex [split $result \n] 0]"
  }
  verdict [expr {[llength $found] == 0}] [string trim "$label: [llength $found] warnings or errors [lrange $found 0 2]"]
}

# platform
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
read_lef $tech_lef
foreach vt $vt_tags {
  read_lef [cell_lef $vt]
}
if {$level eq "obc_top"} {
  foreach file $sram_lef {
    read_lef $file
  }
}
define_corners {*}[dict keys $view_corners]
dict for {corner name} $view_corners {
  foreach file [liberty_files $corner] {
    read_liberty -corner $corner $file
  }
  if {$level eq "obc_top"} {
    foreach file $sram_liberty {
      read_liberty -corner $corner $file
    }
  }
}
unsuppress_message STA 1111
unsuppress_message STA 1140
unsuppress_message STA 1212
elapsed "platform read"

# abstracts and timing views: the tile's under the top, then the level's own
if {$level eq "obc_top"} {
  read_view obc_tile.lef [list read_lef $tile_dir/obc_tile.lef]
  dict for {corner name} $view_corners {
    read_view obc_tile_$name.lib [list read_liberty -corner $corner $tile_dir/obc_tile_$name.lib]
  }
}
read_view $level.lef [list read_lef $view_dir/$level.lef]
dict for {corner name} $view_corners {
  read_view ${level}_$name.lib [list read_liberty -corner $corner $view_dir/${level}_$name.lib]
}

# netlist
read_view $level.v [list read_verilog $view_dir/$level.v]
read_view "link_design $level" [list link_design $level]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  check_fail "$level.v did not link"
}

# The abstract, the timing views and the netlist must show the same signal pins, bit by bit.
proc signal_pins {names} {
  set names [lsearch -all -inline -not -regexp $names {^(VDD|VSS)$}]
  set buses [lsort -unique [lmap name $names {regsub {\[\d+\]$} $name ""}]]
  return [lsort -unique [lmap name $names {expr {$name in $buses && "$name\[0\]" in $names ? [continue] : $name}}]]
}
proc compare_pins {label pins} {
  set extra [lmap pin $pins {expr {$pin in $::netlist_pins ? [continue] : $pin}}]
  set lacking [lmap pin $::netlist_pins {expr {$pin in $pins ? [continue] : $pin}}]
  set text "$label: [llength $pins] signal pins for the netlist's [llength $::netlist_pins] ports"
  if {[llength $extra] > 0} {
    append text ", [llength $extra] extra such as [lrange $extra 0 2]"
  }
  if {[llength $lacking] > 0} {
    append text ", [llength $lacking] lacking such as [lrange $lacking 0 2]"
  }
  verdict [expr {[llength $extra] + [llength $lacking] == 0}] $text
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  check_fail "$level.lef holds no macro $level"
}
set netlist_pins [signal_pins [lmap term [$block getBTerms] {$term getName}]]
compare_pins $level.lef [signal_pins [lmap term [$master getMTerms] {$term getName}]]
dict for {corner name} $view_corners {
  compare_pins ${level}_$name.lib [signal_pins [lmap pin [get_lib_pins -quiet ${level}_$name/$level/*] {get_name $pin}]]
}

# The timing views must come from their own corners: nominal voltage rising and the slowest
# clock to output falling from SS to FF.
set previous {}
dict for {corner name} $view_corners {
  set handle [open $view_dir/${level}_$name.lib]
  set text [read $handle]
  close $handle
  if {![regexp {library\s*\(\s*(\S+?)\s*\)} $text -> library] || ![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
    check_fail "${level}_$name.lib: no library name or nominal voltage"
  }
  set slowest 0.0
  foreach {-> arc} [regexp -all -inline {timing_type : rising_edge;\s*cell_rise\(\w+\) \{[^\}]*values\("([^"]*)"\)} $text] {
    foreach value [split $arc ,] {
      set slowest [expr {max($slowest, $value)}]
    }
  }
  set ordered [expr {$library eq "${level}_$name" && $slowest > 0}]
  if {$previous ne ""} {
    lassign $previous last_voltage last_slowest
    set ordered [expr {$ordered && $voltage > $last_voltage && $slowest < $last_slowest}]
  }
  verdict $ordered [format "%s: library %s at %s V, slowest clock to output %.1f ps" \
    ${level}_$name.lib $library $voltage $slowest]
  set previous [list $voltage $slowest]
}
elapsed "views read"

# Parasitics are the same in every mode, so only the func session reads them.
if {$mode eq "func"} {
  read_view $level.spef [list read_spef $view_dir/$level.spef]
  elapsed "parasitics read"
}

# the mode's SDC
set ::clock_tree_built 1
read_view $level.$mode.sdc [list read_sdc $view_dir/$level.$mode.sdc]
if {[llength [all_clocks]] == 0} {
  check_fail "$level.$mode.sdc defines no clock"
}

# Every port and register constrained, in both modes. The asynchronous resets have no input
# delay, since set_max_delay bounds them.
set checks {-no_clock -multiple_clock -loops -generated_clocks -no_output_delay -unconstrained_endpoints}
read_view "check_setup $level $mode" [list apply {{checks} {
  if {![check_setup -verbose {*}$checks]} {
    error "check_setup found unconstrained or unclocked paths"
  }
}} $checks]
utl::teeStringBegin
check_setup -verbose -no_input_delay
set lines [split [utl::teeStringEnd] \n]
set unset {}
foreach line $lines {
  set name [string trim $line]
  if {[string match "  *" $line] && [get_ports -quiet $name] ne "" && $name ni $asynchronous_inputs} {
    lappend unset $name
  }
}
set text "$level.$mode.sdc: [llength $unset] inputs without an input delay"
if {[llength $unset] > 0} {
  append text " such as [lrange $unset 0 4]"
}
if {[llength $asynchronous_inputs] > 0} {
  append text ", the asynchronous [join $asynchronous_inputs { and }] left out"
}
verdict [expr {[llength $unset] == 0}] $text
elapsed "$level.$mode.sdc read and checked"

finish "hand-off $level $mode"
