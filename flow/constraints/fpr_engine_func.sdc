create_clock -name core_clk -period 10.0 [get_ports core_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]

set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk hclk}]

# functional mode: the reset synchronizers are in use
set_case_analysis 0 [get_ports scan_mode]

# functional mode: scan flops take functional data and gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# afe interface, west
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -min 0.0 [get_ports afe_in_*]
set_input_delay {*}$core_outside -max 4.5 [get_ports afe_in_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports {afe_row_* afe_col_*}]
set_output_delay {*}$core_outside -max 4.5 [get_ports {afe_row_* afe_col_*}]

# pixel stream, east
set_output_delay {*}$core_outside -min 0.0 [get_ports pix_*]
set_output_delay {*}$core_outside -max 4.0 [get_ports pix_*]

# scan chains on core_clk. the chain ends carry no data in this mode, but
# their registers still switch, so they keep a small outside budget that
# the shift mode's 10 ns covers
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -max 2.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -max 2.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# ahb-lite host port, north
set host_outside [at_mean_arrival hclk]
set_input_delay {*}$host_outside -min 0.0 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$host_outside -max 10.0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$host_outside -min 0.0 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$host_outside -max 10.0 [get_ports -filter "direction == output" ahb_*]

# hresetn is released on hclk like an ahb input, so its release is timed
# as recovery and removal at the host port registers
set_input_delay {*}$host_outside -min 0.0 [get_ports hresetn]
set_input_delay {*}$host_outside -max 10.0 [get_ports hresetn]

# scan chain on hclk
set_input_delay {*}$host_outside -min 0.0 [get_ports {scan_in[4]}]
set_input_delay {*}$host_outside -max 2.0 [get_ports {scan_in[4]}]
set_output_delay {*}$host_outside -min 0.0 [get_ports {scan_out[4]}]
set_output_delay {*}$host_outside -max 2.0 [get_ports {scan_out[4]}]

# core_rst_n is asynchronous and reaches only the first stage of
# u_core_reset. one core_clk period bounds the path, and the synchronizer
# takes care of the release, so its hold check is removed.
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# the host handshake is the only crossing between the clocks: two toggles
# through two-flop synchronizers, with address, data and status held beside
# them. the bound is the shorter period, core_clk, so every held bit settles
# at least one receiving cycle before the synchronized toggle selects it, in
# both directions. hold between the unrelated clocks is removed.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
