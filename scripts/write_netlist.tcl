source flow/scripts/settings.tcl
read_db $::env(ODB)
write_verilog -remove_cells $fill_masters $::env(NETLIST)
