# obc_tile functional mode (ps, fF)

# core clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan enable is held low in functional mode: scan flops take D and the clock gates follow ENA.
set_case_analysis 0 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the tile's registers. The top's side of each
# path, at SS:
#   ray, valid, clock request and reset come from the feeder's column registers, about 90 ps
#   clock to output, 110 ps of buffered wire over up to 110 um, 30 ps of skew: 230, given 250.
#   Box words come straight from the bank, 218 ps typical clock to output and 10% derate (240),
#   about 20 ps of unbuffered wire and 30 ps of skew: 290, given 300.
#   Results go to the feeder's receive registers, 110 ps of wire, 25 ps setup, 30 ps skew: 165.
#   The tile's side is a register and its output buffer, about 150 ps, so the top gets 300.
#   Minimum arrivals are the fastest register (20 ps at FF) and the bank's 218 ps less 10%.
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

# scan ports, wired straight to the top's test ports
set_input_delay {*}$outside -max 250 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 20 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
