source flow/scripts/settings.tcl
load_stage $build_dir/3_scan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width $strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $build_dir/3_pdn.odb
