# obc_top clock tree, then setup and hold repair against the propagated clock
source [file dirname [file normalize [info script]]]/../lib/setup.tcl
source $level_dir/checks.tcl
source $level_dir/clock.tcl
load_stage 3_place

# the macros' own tap buffers, and the step of the chains that balance the branches
set clock_tap_buffer BUFx8_ASAP7_75t_L
set clock_tap_delay 20.0
set clock_delay_buffer BUFx8_ASAP7_75t_L

# The SRAMs want 50 ps of hold on every input, so they are clocked 40 ps ahead of the
# registers. Hold on their inputs then needs few buffers, and their outputs gain the same on
# setup. The tiles' registers are centred on the top's own, since the skew limit of 100 ps
# covers every sink of both levels and the tile's registers already spread over about 70 ps.
set clock_macro_lead {default 40.0 obc_tile 0.0}

# The platform's clock wire estimate (51 ohm/um) is for thin layers; the tree runs on M5.
set_wire_rc -clock -layer M5

# The trunk: the project's own buffers from the port along the spine, split evenly to one node
# for each column of tiles (clock_build_trunk), which drives its two tile pins directly. The
# tile pins must arrive early, since the tile adds 249 to 316 ps of its own at the slow corner.
# Placement estimates on M5 wires (scratch runs on the placed top) put the pins at 398 ps with
# LVT buffers and tap buffers, 345 ps with SLVT buffers, and 327 ps with SLVT buffers and no
# taps; steps of 60 and 120 um were no faster than 80. The trunk is about 35 cells, so SLVT
# here costs little of the SLVT share.
set clock_port_cell BUFx16f_ASAP7_75t_SL
set clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set clock_trunk_tap ""
set clock_trunk_step 80.0

# The builder put the SRAMs and tiles on a macro tree with the clock gates, where its delay
# buffers left the tiles up to 120 ps after the registers and the SRAMs before them. Their clock
# pins are taken off for the build. The tiles go on the trunk's taps, and the SRAMs join the
# ungated tree after it, each at a point early enough for its lead.
set macro_pins [clock_detach_macros]
set tiles {}
set sram_pins {}
foreach entry $macro_pins {
  set inst [lindex $entry 0]
  if {[[$inst getMaster] getName] eq "obc_tile"} {
    lappend tiles $inst
  } else {
    lappend sram_pins $entry
  }
}

repair_clock_inverters
set clock_root_net [clock_port_buffer clk]
set column_roots [clock_build_trunk $clock_root_net $tiles]

# The builder makes the trees below the column roots and below every clock gate, and the whole
# pclk tree; the trunk above them stays as built.
set tree_nets [lmap net $column_roots {$net getName}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets pclk
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -clk_nets $tree_nets
set_propagated_clock [all_clocks]
clock_port_buffer pclk

# Port budgets count from the tree's mean arrival, so the SDC is read again now.
set ::clock_tree_built 1
read_constraints

estimate_parasitics -placement
repair_clock_nets
detailed_placement

# The target of the top's sinks is the tiles' mean pin arrival plus the tile's own mean
# insertion delay, so that both levels' registers centre on one time.
estimate_parasitics -placement
set pin_times [lmap inst $tiles {clock_late_arrival [$inst getName]/clk}]
set clock_target [expr {[tcl::mathop::+ {*}$pin_times] / [llength $pin_times] + [clock_insertion obc_tile]}]
utl::info FLW 74 [format "Tile pins at %.1f to %.1f ps, target %.1f ps." \
  [tcl::mathfunc::min {*}$pin_times] [tcl::mathfunc::max {*}$pin_times] $clock_target]
clock_column_delay clk $clock_target
detailed_placement

# SRAMs on the tree, and the gated branches and macros balanced to the target
clock_attach_macros $sram_pins $clock_target
estimate_parasitics -placement
repair_clock_nets
detailed_placement
clock_balance clk $clock_target
global_connect
save_stage 4_1_cts
file delete $build_dir/reports/4_cts.clock.rpt
clock_report_arrivals $build_dir/reports/4_cts.clock.rpt

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

# Hold repair may use the platform's delay cells, which its fractional-drive ban keeps out:
# with plain buffers alone the scan and SRAM holds took over 12,000 of them.
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 -verbose
set_dont_use $hold_cells

# The delay cells drive weakly, and a few land in front of long wires, which only
# repair_design sees; setup is repaired again after it.
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -verbose
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

report_stage 4_cts
report_clock_skew
report_worst_slack -min -digits 1
report_tns -min -digits 1
clock_report_arrivals $build_dir/reports/4_cts.clock.rpt
check_top_stage
save_stage 4_cts
