# obc_top settings

set design obc_top
set rtl_dir rtl
if {[info exists ::env(RTL_DIR)] && $::env(RTL_DIR) ne ""} {
  set rtl_dir $::env(RTL_DIR)
}

# The tile is a hardened macro here, defined for synthesis by its Liberty view like the SRAMs.
set rtl_files [list $rtl_dir/obc_pkg.sv $rtl_dir/obc_top_pkg.sv]
foreach file [lsort [glob $rtl_dir/obc_*.sv]] {
  if {$file ni $rtl_files && ![string match obc_tile* [file tail $file]]} {
    lappend rtl_files $file
  }
}

# macros: the tile's abstract and timing views, written from its database, and the SRAMs
set tile_view_dir $::env(BUILD_DIR)/tile
if {[info exists ::env(TILE_VIEWS)] && $::env(TILE_VIEWS) ne ""} {
  set tile_view_dir $::env(TILE_VIEWS)
}
set sram_lef [list $platform_dir/lef/fakeram_256x128.lef $platform_dir/lef/fakeram7_64x256.lef]
set sram_liberty [list $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeram7_64x256.lib]
set macro_lef [concat $sram_lef [list $tile_view_dir/obc_tile.lef]]
set macro_liberty [dict create]
foreach {corner name} {ss SS tt TT ff FF} {
  dict set macro_liberty $corner [concat $sram_liberty [list $tile_view_dir/obc_tile_$name.lib]]
}

# synthesis
# The reset synchronizers clear asynchronously, so the top also maps to DFFASRHQNx1, which has
# no scan twin and stays out of the chains.
lappend flop_cells DFFASRHQNx1_ASAP7_75t_L
set dont_use_cells [lsearch -all -inline -not $dont_use_cells DFFASRHQN*]

# The feeders keep their own modules. Flat synthesis would merge the four columns' equal ray
# copies into one register set that drives all eight tiles.
set synth_keep_modules {obc_feeder$*}

# ABC aims below the 889 ps period by the register overhead at SS, as in the tile.
set abc_delay_target 700

# timing
set sdc_file constraints/obc_top.func.sdc
set thread_count 4
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
  set thread_count $::env(THREADS)
}

# floorplan and routing: tiles route to M6, the top to M7, M8 and M9 carry power
set max_routing_layer M7

# scan: the top's own four chains, none ending on a synchronizer's first stage
set scan_chains 4
set scan_not_last {*u_sync_*.meta_q*}

# asserted asynchronously, bounded by set_max_delay and released through their synchronizers
set asynchronous_inputs {rst_n presetn}
