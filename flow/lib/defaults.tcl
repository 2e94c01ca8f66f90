# Defaults for the settings of a level; each level's setup.tcl sets its own after this

# synthesis
set synth_blackboxes {}
set synth_keep_modules {}
set macro_lef {}
set macro_liberty [dict create]
set clock_gate_min_flops 4
set abc_driver_cell BUFx2_ASAP7_75t_L
set abc_load 3.9
set feedthrough_buffer {BUFx2_ASAP7_75t_L A Y}

# timing
set corners {ss ff}
set thread_count 8

# floorplan and routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set tap_distance 25
set place_density 0.65

# clock tree and routing
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set hold_margin 10
set routing_adjustment 0.25

# scan
set scan_chains 0
set scan_exclude {}
set scan_not_last {}
set scan_enable_buffer BUFx6f_ASAP7_75t_L
