source flow/scripts/settings.tcl
set ::clock_tree_built 1
set_thread_count $thread_count
set view_dir $build_dir/views
file mkdir $view_dir

# The port budgets refer to the register nearest the mean clock arrival,
# which is found on the extracted parasitics, as in the final timing.
read_libraries
read_db $build_dir/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}
source $sdc_file
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $view_dir/[file tail $sdc_file]
