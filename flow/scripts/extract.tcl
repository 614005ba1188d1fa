source flow/scripts/settings.tcl
set stage $::env(EXTRACT_STAGE)
read_lefs
read_db $build_dir/$stage.odb

# adjust_rc scales the nominal extraction, not the last adjusted one
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
foreach corner $corners {
  adjust_rc -res_factor 1.0 -cc_factor $rcx_cap_scale($corner) -gndc_factor $rcx_cap_scale($corner)
  write_spef $build_dir/${stage}_$corner.spef
}
