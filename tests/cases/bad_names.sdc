source flow/constraints/fpr_engine_func.sdc
set_output_delay 1.0 -clock core_clk [get_ports pix_ready]
