source flow/scripts/settings.tcl
load_stage $build_dir/4_2_stitch.odb

# one tie cell for each load, beside it
repair_tie_fanout -separation 4 sg13g2_tielo/L_LO
repair_tie_fanout -separation 4 sg13g2_tiehi/L_HI

estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]

# The functional constraints hold scan_en low, and the resizer leaves a
# constant net alone. Released here, its 6,000 loads get a buffer tree.
unset_case_analysis [get_ports $scan_enable_port]

buffer_ports
repair_design -match_cell_footprint
global_connect

# The legalizer takes a partial blockage for a hard one and would empty the
# channels, so the caps become soft once global placement has used them.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setSoft
  }
}

set_placement_padding -global -left $pad_sites -right $pad_sites
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/4_place.odb
