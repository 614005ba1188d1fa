source flow/scripts/settings.tcl
source flow/scripts/back_end.tcl
set ::clock_tree_built 1
set_thread_count $thread_count
read_libraries
read_db $build_dir/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}
source $sdc_file
set_propagated_clock [all_clocks]
set mode [string map [list ${design}_ ""] [file rootname [file tail $sdc_file]]]

write_timing_report $report_dir/6_final_${mode}_timing.rpt
write_clock_report $report_dir/6_final_${mode}_clock.rpt
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 1 -fields {slew cap fanout} \
    > $report_dir/6_final_${mode}_${corner}_setup_paths.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 1 -fields {slew cap fanout} \
    > $report_dir/6_final_${mode}_${corner}_hold_paths.rpt
  report_clock_latency -scenes $corner > $report_dir/6_final_${mode}_${corner}_latency.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_${mode}_drv.rpt
