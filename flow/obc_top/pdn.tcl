# Power grid: rails and M5/M6 straps in the spine, M7 straps over everything that land on the
# tiles' M6 pins, and an M8/M9 mesh whose M9 straps are the supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails and spine straps, cut by the tiles' M5 and M6 obstructions
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# top straps and mesh
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0 -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 cuts at the default pitch stand 34 nm apart, and the deck wants 45.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# V8 arrays at the default pitch break the deck's spacing.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: their M6 supply pins meet the M7 straps
define_pdn_grid -name tile -voltage_domains CORE -macro -cells obc_tile -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: their M4 supply pins meet the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
