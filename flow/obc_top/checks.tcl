# Stage checks of the top. The asynchronous resets are bounded by set_max_delay alone and have
# no input delay, which check_setup would report; every other finding stops the stage.
proc check_top_stage {} {
  if {![check_setup -verbose -no_clock -multiple_clock -unconstrained_endpoints -loops \
    -generated_clocks -no_output_delay]} {
    utl::error FLW 41 "check_setup found unconstrained or unclocked paths"
  }

  utl::teeStringBegin
  check_setup -verbose -no_input_delay
  set lines [split [utl::teeStringEnd] \n]
  set missing {}
  foreach line $lines {
    set name [string trim $line]
    if {[string match "  *" $line] && [get_ports -quiet $name] ne "" && $name ni $::asynchronous_inputs} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    utl::error FLW 42 "inputs without set_input_delay: $missing"
  }

  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 43 "$open supply pins are not connected"
  }
}
