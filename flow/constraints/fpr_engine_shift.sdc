create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk hclk}]

# scan shift: the reset pins drive every register directly
set_case_analysis 1 [get_ports scan_mode]

# scan shift: every clock gate is open and the scan flops take scan_in
set_case_analysis 1 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# core_clk ports and chains
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {afe_in_* core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {afe_row_* afe_col_* pix_* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs

# hclk ports and chain
set host_outside [at_mean_arrival hclk]
set host_inputs [get_ports -filter "direction == input" {ahb_* hresetn scan_in[4]}]
set host_outputs [get_ports -filter "direction == output" {ahb_* scan_out[4]}]
set_input_delay {*}$host_outside -min 0.0 $host_inputs
set_input_delay {*}$host_outside -max 10.0 $host_inputs
set_output_delay {*}$host_outside -min 0.0 $host_outputs
set_output_delay {*}$host_outside -max 10.0 $host_outputs

# the host handshake keeps its functional bound of one core_clk period,
# because the same wires carry it. hold between the unrelated clocks is
# removed.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# both resets reach the registers of the other clock too, through the test
# bypass of the reset synchronizers and the clock gates that open in reset.
# the tester holds them inactive while it shifts and changes them only with
# the clocks stopped, so each path keeps a bound of half the shift period and
# no hold or removal check.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {core_rst_n hresetn}]
set_false_path -hold -from [get_ports {core_rst_n hresetn}]
