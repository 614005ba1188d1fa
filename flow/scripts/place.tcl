source flow/scripts/settings.tcl
load_stage $build_dir/3_pdn.odb

# buffers that synthesis put on feedthroughs
remove_buffers

global_placement -routability_driven -timing_driven -density $place_density \
  -pad_left $pad_sites -pad_right $pad_sites

write_db $build_dir/4_1_global.odb
