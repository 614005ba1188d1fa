yosys -import

# The front end of flow/synth/synth.tcl, up to the register names, so that
# two RTL versions can be compared before technology mapping, where an
# unchanged module keeps its structure.
set top fpr_engine
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist} {
  read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
setattr -mod -set keep 1 =RM_IHPSG13_*

read_slang --ignore-assertions --top $top -G LANES=16 {*}[lsort [glob $::env(RTL_DIR)/*.sv]]
hierarchy -check -top $top
synth -top $top -flatten -booth -nofsm -run :fine
synth -top $top -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
write_json $::env(JSON)
