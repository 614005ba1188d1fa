yosys read_liberty -ignore_miss_func $::env(CELL_LIB)
yosys write_verilog -noattr $::env(CELL_MODELS)
