# obc_top functional mode (ps, fF)

# core clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Scan is off in functional mode: scan flops take D, clock gates follow ENA and the reset
# synchronizers drive the core.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Budgets count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# request
set_input_delay {*}$core_clock -max 360 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core_clock -max 360 [get_ports req_ready]
set_output_delay {*}$core_clock -min 0 [get_ports req_ready]

# result
set_input_delay {*}$core_clock -max 400 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0 [get_ports res_ready]
set_output_delay {*}$core_clock -max 400 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {res_valid res_data[*]}]

# fill, from the L1 across the core
set_input_delay {*}$core_clock -max 480 [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_output_delay {*}$core_clock -max 480 [get_ports fill_ready]
set_output_delay {*}$core_clock -min 0 [get_ports fill_ready]

# APB, half the pclk period each way
set_input_delay {*}$apb_clock -max 2500 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_output_delay {*}$apb_clock -max 2500 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb_clock -min 0 [get_ports {prdata[*] pready pslverr}]

# Scan ports carry no data in this mode; the tester shifts them only in the shift mode. They get
# 100 ps outside the chip, so that the farthest tile's chain, 600 um from the west edge, keeps
# most of the cycle.
set_input_delay {*}$core_clock -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# resets
# The reset-to-port arcs run through the synchronizers' asynchronous clear, which OpenSTA
# leaves out of paths unless told.
set sta_preset_clear_arcs_enabled 1

# rst_n is asserted asynchronously and released through its synchronizer, so only the
# assertion needs a bound: one core period to the synchronizer, the internal reset register and
# the logic behind the port gates, without hold.
set_max_delay -ignore_clock_latency 889 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn likewise, within one pclk period.
set_max_delay -ignore_clock_latency 5000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# The ready and valid ports fall with the synchronizer output as soon as reset is asserted, so
# that no handshake completes in reset. Each port falls within one core period of rst_n,
# measured at the port; OpenSTA counts the port's output budget into the bound, so it is added.
set_max_delay -ignore_clock_latency [expr {889 + 360}] -from [get_ports rst_n] -to [get_ports req_ready]
set_max_delay -ignore_clock_latency [expr {889 + 400}] -from [get_ports rst_n] -to [get_ports res_valid]
set_max_delay -ignore_clock_latency [expr {889 + 480}] -from [get_ports rst_n] -to [get_ports fill_ready]

# pready and pslverr fall with the APB synchronizer output, within one pclk period of presetn
# at the port, their output budget added likewise.
set_max_delay -ignore_clock_latency [expr {5000 + 2500}] -from [get_ports presetn] -to [get_ports {pready pslverr}]

# clock crossings
# clk and pclk are asynchronous. Control bits cross through two-flop synchronizers, and the
# snapshot word is stable for at least one core cycle and two pclk cycles before the APB side
# copies it. One core period bounds both directions, without hold.
set_max_delay -ignore_clock_latency 889 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 889 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
