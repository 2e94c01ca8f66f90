# obc_top scan shift mode (ps, fF)

# Both clock pins carry the tester's shift clock, in phase, so paths between the two domains
# are timed as ordinary single-cycle paths here.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Shift: scan flops take SI, clock gates are held open and the reset pins bypass their
# synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they get 10% at every corner.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The tester drives and samples every port on the shift clock, with a fifth of the period on
# each side of the chip.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# core and test
set core_inputs [get_ports {rst_n req_valid req_data[*] res_ready fill_valid fill_addr[*] fill_data[*] scan_in[*]}]
set core_outputs [get_ports {req_ready res_valid res_data[*] fill_ready scan_out[*]}]
set_input_delay {*}$core_clock -max 2000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# APB
set apb_inputs [get_ports {presetn psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_clock -max 2000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 2000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs
