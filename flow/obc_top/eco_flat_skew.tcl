# The ECO stage's flat skew rule (ECO_FLAT_SKEW = 1): the clock sinks read as the flat clock-tree
# check reads them, at SS alone and without derates, on the stage's routed extraction.
#
# The stage's other clock rules read late, derated arrivals with both corners loaded, while the
# check takes the latest late arrival against the earliest early one. On top-1.2-2 the SRAM rule
# found every SRAM within half a step of its target (FLW-0192, 0 delayed) and the check read
# 108.6 ps of skew at SS: u_bank0's clock pin at 354.8 ps early against u_sort.key1_q[75]_reg at
# 463.4 ps late, where the stage read u_bank0 at about 380 ps late, derated.
#
# Every SRAM clock pin and top register clock pin whose early arrival lies more than the aim
# before the latest late sink gets delay cells, as many as bring it past that point at the
# measured early step of a delay cell; registers go by leaf net, each net's early ones behind one
# chain. The aim is the check's limit less 5 ps for the new wires and 5 ps for the gap between
# this reading, with the tiles' views, and the check's flat one. A port register is left where
# the delay would take it past the port rule's limit after its ports' mean (late, derated, as the
# port rule reads it). Tile registers are reported, not moved: a tile's pin carries 2,384
# registers and the tile's boundary paths.

proc eco_flat_skew {stage spef limit cell} {
  global build_dir level_dir thread_count
  set report $build_dir/reports/$stage.clock_sinks.rpt
  set ::env(CLOCK_SINKS_STAGE) $stage
  set ::env(CLOCK_SINKS_SPEF) $spef
  set ::env(CLOCK_SINKS_REPORT) $report
  file delete $report
  exec openroad -no_init -exit -threads $thread_count $level_dir/clock_sinks.tcl >@ stdout 2>@ stderr
  set sinks {}
  set tiles {}
  set step ""
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {$line eq ""} continue
    if {[regexp {^sink (\S+) (sram|register) ([-0-9.]+) ([-0-9.]+)$} $line -> pin kind early late]} {
      lappend sinks [list $pin $kind $early $late]
    } elseif {[regexp {^tile (\S+) ([-0-9.]+) ([-0-9.]+)$} $line -> pin early late]} {
      lappend tiles [list $pin $early $late]
    } elseif {[regexp {^step (\d+) ([-0-9.]+)$} $line -> count value]} {
      set step $value
    } else {
      utl::error FLW 200 "$report: unparsed line: $line"
    }
  }
  close $handle
  if {[llength $sinks] == 0 || [llength $tiles] != 8 || $step eq "" || $step <= 0.0} {
    utl::error FLW 201 "$report: [llength $sinks] sinks, [llength $tiles] tiles, step '$step'"
  }

  set latest -1e30
  set earliest 1e30
  foreach entry [concat $sinks $tiles] {
    set early [lindex $entry end-1]
    set late [lindex $entry end]
    if {$late > $latest} {
      set latest $late
      set latest_pin [lindex $entry 0]
    }
    if {$early < $earliest} {
      set earliest $early
      set earliest_pin [lindex $entry 0]
    }
  }
  set aim [expr {$limit - 10.0}]
  set floor [expr {$latest - $aim}]
  utl::info FLW 202 [format "flat reading at SS: %.1f ps early (%s) to %.1f ps late (%s), skew %.1f ps; aim %.1f ps, floor %.1f ps, early step %.1f ps" \
    $earliest $earliest_pin $latest $latest_pin [expr {$latest - $earliest}] $aim $floor $step]
  foreach entry $tiles {
    lassign $entry pin early late
    if {$early < $floor} {
      utl::warn FLW 203 [format "tile %s: earliest register at %.1f ps, under the floor; left" $pin $early]
    }
  }

  # port registers and their mean, as the port rule reads them
  set ports [clock_eco_port_registers clk ss]
  set port_limit 27.0
  set port_mean [clock_mean [clock_eco_port_arrivals $ports]]
  set derated_step [lindex [clock_eco_measure_step] 0]

  set by_net [dict create]
  set delayed_srams 0
  set left 0
  foreach entry $sinks {
    lassign $entry pin kind early late
    if {$early >= $floor} continue
    set cells [expr {int(ceil(($floor - $early) / $step))}]
    if {$kind eq "sram"} {
      set term [clock_eco_unit_term $pin]
      clock_eco_touch [$term getNet]
      clock_delay_in_front [[$term getInst] getName]/[[$term getMTerm] getName] $cells $cell clock_eco_skew_delay
      clock_eco_touch [$term getNet]
      incr delayed_srams
      utl::info FLW 204 [format "SRAM clock %s at %.1f ps early: %d delay cells in front of %s" $pin $early $cells \
        [[$term getInst] getName]]
      continue
    }
    if {[lsearch -exact $ports $pin] >= 0} {
      set time [clock_late_arrival $pin]
      if {$time + $cells * $derated_step > $port_mean + $port_limit} {
        utl::info FLW 205 [format "port register %s at %.1f ps early left: %d cells would take it %.1f ps past its ports' mean" \
          $pin $early $cells [expr {$time + $cells * $derated_step - $port_mean}]]
        incr left
        continue
      }
    }
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    dict lappend by_net [list [$net getName] $cells] $pin
  }
  set registers 0
  dict for {key pins} $by_net {
    lassign $key net_name cells
    clock_eco_touch [[ord::get_db_block] findNet $net_name]
    clock_delay_in_front $pins $cells $cell clock_eco_skew_delay
    clock_eco_touch [[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getNet]
    incr registers [llength $pins]
    utl::info FLW 206 [format "%d early registers of %s (first %s) behind %d delay cells." [llength $pins] \
      $net_name [lindex $pins 0] $cells]
  }
  utl::info FLW 207 [format "flat skew rule: %d SRAM clocks and %d registers on %d leaf nets delayed, %d port registers left" \
    $delayed_srams $registers [dict size $by_net] $left]
}
