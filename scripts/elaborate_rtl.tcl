# The kit's cells and memories stay as instances, simulated from the kit's
# own models.
yosys read_liberty -lib $::env(CELL_LIB)
foreach lib $::env(SRAM_LIBS) {
  yosys read_liberty -lib $lib
}
yosys read_slang {*}$::env(RTL_FILES) --top $::env(TOP)
yosys hierarchy -top $::env(TOP)
yosys write_verilog -noattr $::env(ELABORATED)
