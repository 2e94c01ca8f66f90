# obc_tile scan shift mode (ps, fF)

# core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan enable is held high while shifting: scan flops take SI and every clock gate is open.
# The constant goes on the scan flops' SE pins, not on the port, because OpenSTA passes no clock
# edge through an ICG whose SE pin is held at 1 and the registers behind the gates would go
# unclocked. The gates' SE pins stay free and get clock gating checks from the port's budget.
# The synthesized netlist has no scan flops yet, and then nothing is held.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*" *]
if {[llength $scan_flops] > 0} {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Functional ports keep their functional budgets. The scan ports run from and to the top's
# test ports at the west edge, up to about 500 um of buffered wire (300 ps at SS), and get a
# quarter of the period on each side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# feeder inputs
set feeder_inputs [get_ports {in_ray[*] in_valid clk_en rst_n}]
set_input_delay {*}$outside -max 250 $feeder_inputs
set_input_delay {*}$outside -min 20 $feeder_inputs

# bank read data
set bank_inputs [get_ports {in_box[*]}]
set_input_delay {*}$outside -max 300 $bank_inputs
set_input_delay {*}$outside -min 190 $bank_inputs

# results
set result_outputs [get_ports {out_valid out_hit out_entry[*]}]
set_output_delay {*}$outside -max 300 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# scan chains and enable
set_input_delay {*}$outside -max 2500 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 20 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
