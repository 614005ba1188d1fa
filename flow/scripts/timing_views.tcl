source flow/scripts/settings.tcl
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
set_thread_count $thread_count
set view_dir $build_dir/views
file mkdir $view_dir

# one corner a session, or the fast view takes the slow clock to output
read_liberty $cell_lib($corner)
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_corner($corner).lib
}
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final_$corner.spef

# The model must not hold the port driver that the constraints assume,
# because the chip times its own drivers into these ports.
rename set_driving_cell ""
proc set_driving_cell {args} {}
source $sdc_file
set_propagated_clock [all_clocks]

# write_timing_model counts source latency into the arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
