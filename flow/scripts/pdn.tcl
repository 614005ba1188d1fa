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

# Sizing. A rail fed from both ends at strap pitch P drops i r P^2 / 8,
# with r = 0.135 / 0.44 ohm/um, so the TopMetal1 pitch sets the drop. The
# vectorless analysis at placement (inputs toggling at 0.1, 71.5 mW at the
# slow corner) found 36 mV on a VSS rail between straps 100.8 um apart,
# under a cluster of xor cells drawing a few mA. At 50.4 um the worst rail
# drops 17.5 mV on VDD and 12.4 mV on VSS, 1.6% and 1.2% of 1.08 V.
# Narrow straps keep the rail stacks, which cut Metal2 to Metal5 under
# every strap, to 12% of those layers. A calibration macro read in every
# cycle draws 7.7 mA over the 15 straps that cross it, so 0.5 mA runs at
# most 25 um along a 2.2 um Metal5 strap, 0.6 mV. Metal5 over the macros
# has a VDD strap every 30 um, because VDD! covers only the 38.8 um of the
# macro next to its pins.
set rail_width 0.44
set top_width 3.0
set top_pitch 50.4
set top_offset 12.6

# Core straps run midway between two rails: the rail to TopMetal1 stacks
# pass through Metal5, and a strap above a rail blocks them.
set strap_width 2.2
set strap_pitch [expr {22 * $row_height}]
set strap_offset [expr {9.5 * $row_height}]
set macro_strap_pitch 30.0
set macro_strap_offset 7.5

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
