yosys -import

# The release 1.2 netlist in the form that synthesis writes, without the
# spares, for the cone finder. The spares' outputs are open, so they take
# no part in any function.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist} {
  read_liberty -lib $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_verilog $::env(LAYOUT_NETLIST)
hierarchy -top fpr_engine
delete c:spare_*
write_verilog -noattr -noexpr -nohex -nodec $::env(NETLIST_OUT)
