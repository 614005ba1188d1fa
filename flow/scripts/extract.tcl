source flow/scripts/settings.tcl
source flow/scripts/back_end.tcl
read_lefs
read_db $build_dir/$::env(EXTRACT_STAGE).odb
define_process_corner -ext_model_index 0 X
write_parasitics $::env(EXTRACT_STAGE)
