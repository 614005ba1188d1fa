yosys -import

# kit cells and memories stay as instances
read_liberty -lib $::env(CELL_LIB)
foreach lib $::env(SRAM_LIBS) {
  read_liberty -lib $lib
}
setattr -mod -set keep 1 =RM_IHPSG13_*

read_slang --ignore-assertions --top $::env(TOP) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(TOP)

# generic gates, simulated from simcells.v. Unused names are kept (no
# -purge), since the testbench watches the link gate clock by name.
synth -top $::env(TOP) -flatten
opt_clean
check -assert

write_json $::env(NETLIST_JSON)
tee -q -o $::env(STAT) stat
