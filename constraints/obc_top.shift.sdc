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
# synchronizers. The scan_en constant goes on the scan flops' SE pins, not on the port, because
# OpenSTA passes no clock edge through an ICG whose SE pin is held at 1 and the registers behind
# the gates would go unclocked. The gates' SE pins stay free and get clock gating checks from
# the port's budget. The synthesized netlist has no scan flops yet, and then nothing is held.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*" *]
if {[llength $scan_flops] > 0} {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}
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
# Chain 3 holds the pclk flops, so its pair goes with the APB ports.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30] scan_in[31] scan_in[32] scan_in[33] scan_in[34] scan_in[35]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29] scan_out[30] scan_out[31] scan_out[32] scan_out[33] scan_out[34] scan_out[35]}]
set core_inputs [concat [get_ports {req_valid req_data[*] res_ready fill_valid fill_addr[*] fill_data[*] scan_en rst_n}] $core_scan_inputs]
set core_outputs [concat [get_ports {req_ready res_valid res_data[*] fill_ready}] $core_scan_outputs]
set_input_delay {*}$core_clock -max 2000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# APB
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] presetn scan_in[3]}]
set apb_outputs [get_ports {prdata[*] pready pslverr scan_out[3]}]
set_input_delay {*}$apb_clock -max 2000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 2000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Exceptions of shift
# The paths between clk and pclk end at the synchronizers' first stages and at u_apb.copy_q, all
# scan flops, and scan_en = 1 makes each of them take SI, so their D pins capture nothing in
# shift. Chain 3 holds the pclk flops and no other, so no scan path crosses between the two
# clocks. Hold between them is therefore not timed in shift; setup stays timed.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# In shift, test_mode bypasses both reset synchronizers, and the tester holds rst_n and presetn
# high throughout. Each is bounded by one shift period, and its release is not timed for hold
# against the shift clock. Through the bypass, each is the only path into the D pin of the
# register after its synchronizer (rst_int_n_reg, prst_int_n_reg), so each also has the shift
# budget of the other inputs above: without an input delay those two D pins are unconstrained
# endpoints in OpenSTA.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}]
