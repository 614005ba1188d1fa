source flow/scripts/settings.tcl
source flow/scripts/back_end.tcl

# Port budgets follow the built tree, so the constraints are read with it.
# The scan enable is left free, so that the shift paths get hold repair with
# the functional ones.
set ::clock_tree_built 1
load_stage $build_dir/4_1_cts.odb
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
file mkdir $report_dir
write_timing_report $report_dir/4_cts_unrepaired.rpt

set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
set_placement_padding -global -left $pad_sites -right $pad_sites
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_timing_report $report_dir/4_cts_timing.rpt
write_clock_report $report_dir/4_cts_clock.rpt
set summary [open $report_dir/4_cts_cells.rpt w]
puts $summary "cells [llength [$block getInsts]]"
puts $summary "added_by_repair [expr {[llength [$block getInsts]] - $cells_before}]"
puts $summary "hold_cells [llength [get_cells -quiet hold*]]"
puts $summary "delay_cells [count_masters sg13g2_dlygate*]"
close $summary
report_design_area

write_db $build_dir/4_cts.odb
