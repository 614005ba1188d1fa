source flow/scripts/settings.tcl
source flow/scripts/back_end.tcl
set ::clock_tree_built 1
load_stage $build_dir/4_cts.odb
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable_port]
file mkdir $report_dir

# Metal2 is kept lightly loaded, because the pin access of the dense rows
# needs it and a crowded Metal2 slows detailed routing.
foreach layer [dict keys $route_adjustment] {
  set_global_routing_layer_adjustment $layer [dict get $route_adjustment $layer]
}

pin_access
file delete $report_dir/5_grt_congestion.rpt $report_dir/5_grt_congestion_repair.rpt
global_route -congestion_report_file $report_dir/5_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
write_timing_report $report_dir/5_grt_unrepaired.rpt

# Repair on global route parasitics. At the slow corner extraction reads
# about a fifth more capacitance than these estimates on long nets, and up to
# twice as much on nets that detour around a macro, so slew and capacitance
# are repaired with a margin.
set cells_before [llength [$block getInsts]]
repair_design -match_cell_footprint -slew_margin $drv_margin -cap_margin $drv_margin
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
set_placement_padding -global -left $pad_sites -right $pad_sites
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_grt_congestion_repair.rpt
if {[file exists $report_dir/5_grt_congestion_repair.rpt]} {
  utl::error FLW 30 "global routing overflows after repair, see $report_dir/5_grt_congestion_repair.rpt"
}

# antennas
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas -report_file $report_dir/5_grt_antennas.rpt

estimate_parasitics -global_routing
write_timing_report $report_dir/5_grt_timing.rpt
write_clock_report $report_dir/5_grt_clock.rpt
set summary [open $report_dir/5_grt_cells.rpt w]
puts $summary "cells [llength [$block getInsts]]"
puts $summary "added_by_repair [expr {[llength [$block getInsts]] - $cells_before}]"
puts $summary "antenna_diodes [count_masters $antenna_diode]"
close $summary
report_design_area

write_db $build_dir/5_1_grt.odb
