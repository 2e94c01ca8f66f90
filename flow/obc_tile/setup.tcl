# obc_tile settings

set design obc_tile
set rtl_dir rtl
if {[info exists ::env(RTL_DIR)] && $::env(RTL_DIR) ne ""} {
  set rtl_dir $::env(RTL_DIR)
}
set rtl_files [concat $rtl_dir/obc_pkg.sv $rtl_dir/obc_clock_gate.sv [lsort [glob $rtl_dir/obc_tile*.sv]]]

# synthesis
# The groups keep their own modules, so that their registers keep their names and the
# multiplier trees are mapped one group at a time.
set synth_keep_modules {obc_tile_quat obc_tile_rotate obc_tile_recip obc_tile_slab obc_tile_reduce}

# ABC aims below the 889 ps period by the register overhead at SS: about 90 ps clock to
# output, 25 ps setup, 27 ps uncertainty and 5% derate.
set abc_delay_target 600

# floorplan
# The core is sized for 58% of the scan-inserted netlist's cells (4,705 um2), at the planned
# aspect of about 2.6 to 1: 207 rows of 2,688 sites. The die adds two rows below the core, for
# the pins, and one row or ten sites on the other sides, so that no rail lies on its edge.
set die_area {0 0 146.232 57.51}
set core_area {0.54 1.08 145.692 56.97}
set utilization_target 0.58

# timing
set sdc_file constraints/obc_tile.func.sdc

# scan
set scan_chains 4
